# Ungated registers delayed to the clock-gate branches

# Built with -no_insertion_delay, the tree ends at the clock gates and the ungated registers alike,
# so each gated register comes one gate and its own small tree later. The ungated registers on each
# leaf net get a chain of buffers that brings them near the median arrival of the gated ones.
set balance_buffer BUFx4_ASAP7_75t_SL
set balance_step 22.0
set block [ord::get_db_block]

proc behind_gate {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Sort the gpu_clk registers into gated ones and leaf nets of ungated ones
sta::worst_slack_cmd max
set gated {}
set leaves {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $clocks gpu_clk slow]} {
    continue
  }
  set arrival [sta::time_sta_ui [dict get $clocks gpu_clk slow]]
  set net [$iterm getNet]
  if {[behind_gate $net]} {
    lappend gated $arrival
  } else {
    dict lappend leaves $net [list $pin $arrival]
  }
}
set gated [lsort -real $gated]
set target [lindex $gated [expr {[llength $gated] / 2}]]

# Insert the chains, one leaf net at a time
set inserted 0
dict for {net loads} $leaves {
  set pins {}
  set sum 0.0
  foreach load $loads {
    lassign $load pin arrival
    lappend pins $pin
    set sum [expr {$sum + $arrival}]
  }
  set count [expr {round(($target - $sum / [llength $loads]) / $balance_step)}]
  for {set step 0} {$step < $count} {incr step} {
    set name "balance_${inserted}"
    insert_buffer -buffer_cell $balance_buffer -load_pins $pins -buffer_name $name -net_name ${name}_net
    incr inserted
  }
}
puts [format "Clock tree: gated registers' median arrival %.1f ps, %d leaf nets of ungated registers, %d buffers" \
  $target [dict size $leaves] $inserted]
