# ECO clock leaf report

set side $::env(ECO_CLOCK_SIDE)
set work $::env(ECO_CLOCK_WORK)
file mkdir $work
set report [open $work/$side.txt w]
set figures [open $work/$side.tsv w]

proc say {line} {
  puts "eco_clock $::side: $line"
  puts $::report $line
  flush $::report
}

proc fail {message} {
  say "FAIL $message"
  close $::report
  close $::figures
  exit 1
}

proc figure {args} {
  puts $::figures [join $args "\t"]
  flush $::figures
}

# Check the inputs
set plan_file $::env(ECO_CLOCK_PLAN)
set sdc_file $::env(ECO_CLOCK_SDC)
set inputs [list $plan_file $sdc_file]
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
  lappend inputs $::env(RESULTS_DIR)/$name
}
if {$side eq "after"} {
  set before_figures $work/before.tsv
  lappend inputs $before_figures
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
say "$side: database $::env(RESULTS_DIR)/6_final.odb"
say "$side: parasitics $::env(RESULTS_DIR)/6_final.spef at slow and fast"
say "$side: constraints $sdc_file"
say "$side: plan $plan_file"

# Read the plan
# Each edit has a fixed number of tab-separated fields, and any other line stops the report.
set field_count {net 2 inst 5 disconnect 3 connect 4 move 4 port 3 remove 2 dirty 2 drop 2}
set new_flops {}
set clocked {}
set leaves {}
set removed {}
set number 0
set file [open $plan_file]
while {[gets $file line] >= 0} {
  incr number
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  if {![dict exists $field_count $kind] || [llength $fields] != [dict get $field_count $kind] || "" in $fields} {
    close $file
    fail "plan line $number is not understood: $line"
  }
  switch $kind {
    inst {
      lassign $fields kind name master x y
      if {![string is integer -strict $x] || ![string is integer -strict $y]} {
        close $file
        fail "plan line $number has no integer location: $line"
      }
      if {[string match SDF* $master]} {
        dict set new_flops $name $master
      }
    }
    connect -
    move {
      lassign $fields kind name pin net
      if {$pin eq "CLK"} {
        dict set clocked $name $net
        dict lappend leaves $net $name
      }
    }
    remove {
      dict set removed [lindex $fields 1] 1
    }
  }
}
close $file
if {[dict size $leaves] == 0} {
  fail "the plan connects no clock pin"
}
dict for {name master} $new_flops {
  if {![dict exists $clocked $name]} {
    fail "new flop $name has no clock connection in the plan"
  }
}
say [format "plan: %d new scan flops, %d clock connections on %d leaf nets" \
  [dict size $new_flops] [dict size $clocked] [dict size $leaves]]

# Load the final layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Find the leaves
foreach leaf [lsort -dictionary [dict keys $leaves]] {
  if {[$block findNet $leaf] eq "NULL"} {
    fail "leaf net $leaf is not in the database"
  }
}

# Read the parasitics and the sign-off functional constraints
# The parasitics are read again after the constraints, because their set_load is timed wrongly
# until then. The port budgets take their reference register from the routed tree.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Find the clocked cells
set sequential {}
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] 1
}
proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[dict exists $::sequential [$inst getName]] || [$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin [$iterm getName /]]
      if {$pin ne "" && $pin ne "NULL" && [get_property $pin is_register_clock]} {
        return $iterm
      }
    }
  }
  return NULL
}

# Leave out the clock sources and the ports that the mode holds constant
set quiet_ports {}
foreach port [all_inputs] {
  set pin [sta::find_pin [get_full_name $port]]
  if {[sta::is_clock_src $pin]} {
    dict set quiet_ports [get_full_name $port] "clock source"
  } elseif {[sta::pin_case_logic_value $pin] ne "X"} {
    dict set quiet_ports [get_full_name $port] "held at [sta::pin_case_logic_value $pin] in this mode"
  }
}
dict for {port reason} $quiet_ports {
  say "ports: $port left out of the port-facing search ($reason)"
}

# Trace a flop's data inputs back and its outputs forward through combinational cells
proc facing_ports {inst} {
  set ports {}
  set visited {}
  set queue {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend queue [list back $net]
    } elseif {[$iterm isOutputSignal]} {
      lappend queue [list forward $net]
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] direction net
    if {[dict exists $visited $direction,[$net getName]]} {
      continue
    }
    dict set visited $direction,[$net getName] 1
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {[dict exists $::quiet_ports $port]} {
        continue
      }
      if {($direction eq "back" && [$bterm getIoType] eq "INPUT") || ($direction eq "forward" && [$bterm getIoType] eq "OUTPUT")} {
        dict set ports $port 1
      }
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$direction eq "back" && ![$iterm isOutputSignal]} {
        continue
      }
      if {$direction eq "forward" && ![$iterm isInputSignal]} {
        continue
      }
      if {[is_sequential $cell]} {
        continue
      }
      foreach next [$cell getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {($direction eq "back" && [$next isInputSignal]) || ($direction eq "forward" && [$next isOutputSignal])} {
          lappend queue [list $direction $next_net]
        }
      }
    }
  }
  return [lsort -dictionary [dict keys $ports]]
}

proc port_list {ports} {
  if {[llength $ports] > 6} {
    return "[join [lrange $ports 0 5] {, }] and [expr {[llength $ports] - 6}] more"
  }
  return [join $ports ", "]
}

# Measure the latest rising gpu_clk arrival at a pin at the slow corner, in ps
proc slow_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ gpu_clk \^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# Report the paths into the warp valid outputs
# Slack is taken with the constraints' derates, as sign-off takes it.
set misses {}
foreach port {warp0_valid warp1_valid} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "output $port or its net is not in the database"
  }
  set paths [find_timing_paths -to [get_ports $port] -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no timed setup path ends at $port"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  say [format "%s: worst setup slack %.1f ps at slow, from %s" $port $slack $start]
  figure slack $port [format %.1f $slack]
  dict set slacks $port $slack

  # Give the slack from each register that drives the port through logic alone
  set registers {}
  set visited {}
  set queue [list [$bterm getNet]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[is_sequential $cell]} {
        dict set registers [$cell getName] $cell
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  dict for {name cell} $registers {
    set iterm [clock_pin $cell]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      say "$port: register $name has no clock pin"
      continue
    }
    set register_paths [find_timing_paths -from [sta::find_pin [$iterm getName /]] -to [get_ports $port] \
      -path_delay max -corner slow -group_path_count 1]
    if {[llength $register_paths] == 0} {
      say "$port: from $name, no timed setup path (leaf [[$iterm getNet] getName])"
    } else {
      say [format "%s: from %s, setup slack %.1f ps at slow (leaf %s)" $port $name \
        [get_property [lindex $register_paths 0] slack] [[$iterm getNet] getName]]
    }
  }
}

# Time the clock without the OCV derates, as the layout target check measures insertion delay and skew
# The arrivals are updated before the path search, which reads them as they stand.
unset_timing_derate
sta::worst_slack -max
say "clock: arrivals below are at slow, rising edge, from the gpu_clk port, without OCV derates"

# Report each leaf that the plan uses
set rows {}
foreach leaf [lsort -dictionary [dict keys $leaves]] {
  set net [$block findNet $leaf]
  set driver ""
  set master ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} {
    fail "leaf net $leaf has no driver"
  }
  set planned [dict get $leaves $leaf]

  # Count the sinks against the plan
  set leaving 0
  set on_leaf {}
  foreach iterm $sinks {
    set name [[$iterm getInst] getName]
    dict set on_leaf $name 1
    if {[dict exists $removed $name] || ([dict exists $clocked $name] && [dict get $clocked $name] ne $leaf)} {
      incr leaving
    }
  }
  set count [llength $sinks]
  if {$side eq "before"} {
    set after_count [expr {$count + [llength $planned] - $leaving}]
    set new_count [llength $planned]
    say [format "leaf %s: driver %s (%s), %d sinks, %d with its %d planned new flops" \
      $leaf $driver $master $count $after_count [llength $planned]]
  } else {
    set after_count $count
    set found 0
    foreach name $planned {
      if {[dict exists $on_leaf $name]} {
        incr found
      } elseif {[$block findInst $name] eq "NULL"} {
        lappend misses "new flop $name is not in the database"
      } else {
        lappend misses "new flop $name is not on its planned leaf $leaf"
      }
    }
    set new_count $found
    say [format "leaf %s: driver %s (%s), %d sinks, %d of its %d planned new flops among them" \
      $leaf $driver $master $count $found [llength $planned]]
  }

  # Measure the arrivals at the sinks
  set earliest ""
  set latest ""
  foreach iterm $sinks {
    set arrival [slow_arrival [sta::find_pin [$iterm getName /]]]
    if {$arrival eq ""} {
      fail "sink [$iterm getName /] of leaf $leaf has no gpu_clk arrival at slow"
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  say [format "leaf %s: arrival %.1f to %.1f ps at its %d sinks" $leaf $earliest $latest $count]

  # Find the flops on ports
  set facing {}
  foreach iterm $sinks {
    set cell [$iterm getInst]
    set ports [facing_ports $cell]
    if {[llength $ports] > 0} {
      lappend facing [$cell getName]
      dict set facing_ports_of [$cell getName] $ports
      say "leaf $leaf: port-facing flop [$cell getName] ([port_list $ports])"
    }
  }
  set port_names {}
  foreach name $facing {
    foreach port [dict get $facing_ports_of $name] {
      if {$port ni $port_names} {
        lappend port_names $port
      }
    }
  }
  set port_names [lsort -dictionary $port_names]
  if {[llength $facing] == 0} {
    say "leaf $leaf: clocks no port-facing flop"
  }
  lappend rows [list $leaf $driver $master $count $after_count $new_count $earliest $latest $port_names]
  figure leaf $leaf $driver $master $count $after_count [format %.1f $earliest] [format %.1f $latest] [join $port_names " "]
}

# Measure insertion delay and skew over every register and macro clock pin
set sinks {}
foreach pin [all_registers -clock gpu_clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set falling [llength [all_registers -fall_clock gpu_clk -clock_pins]]
if {[llength $sinks] == 0} {
  fail "no register or macro clock pin is clocked by gpu_clk"
}
if {$falling > 0} {
  fail "$falling gpu_clk sinks take the falling edge, which this report does not measure"
}
set earliest ""
set latest ""
foreach pin $sinks {
  set arrival [slow_arrival $pin]
  if {$arrival eq ""} {
    fail "[get_full_name $pin] has no gpu_clk arrival at slow"
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
set insertion $latest
set skew [expr {$latest - $earliest}]
say [format "gpu_clk: insertion delay %.1f ps at %s" $insertion $latest_pin]
say [format "gpu_clk: skew %.1f ps, earliest %.1f ps at %s (%d sinks)" $skew $earliest $earliest_pin [llength $sinks]]
figure design insertion [format %.1f $insertion]
figure design skew [format %.1f $skew]
figure design sinks [llength $sinks]

# Write the table
say ""
say "Clock leaves of the plan ($side)"
say [format "%-22s %-18s %-20s %6s %6s %5s %8s %8s  %s" leaf driver master sinks after new "min ps" "max ps" "port-facing"]
foreach row $rows {
  lassign $row leaf driver master count after_count new_count earliest latest port_names
  say [format "%-22s %-18s %-20s %6d %6d %5d %8.1f %8.1f  %s" $leaf $driver $master $count $after_count $new_count \
    $earliest $latest [expr {[llength $port_names] ? [port_list $port_names] : "none"}]]
}
say ""
say [format "gpu_clk insertion delay %.1f ps, skew %.1f ps, %d sinks" $insertion $skew [llength $sinks]]
foreach port {warp0_valid warp1_valid} {
  say [format "%s setup slack %.1f ps" $port [dict get $slacks $port]]
}

# Compare with the base revision
if {$side eq "after"} {
  set before {}
  set file [open $before_figures]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set before [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
  }
  close $file
  say ""
  say "Before and after the ECO"
  say [format "%-22s %13s %19s %19s %9s  %s" leaf sinks "min ps" "max ps" "max move" "port-facing after"]
  foreach row $rows {
    lassign $row leaf driver master count after_count new_count earliest latest port_names
    if {![dict exists $before leaf $leaf]} {
      lappend misses "leaf $leaf has no figures from the base revision"
      continue
    }
    lassign [dict get $before leaf $leaf] base_driver base_master base_count base_after base_earliest base_latest
    say [format "%-22s %6d > %4d %8.1f > %8.1f %8.1f > %8.1f %+9.1f  %s" $leaf $base_count $count \
      $base_earliest $earliest $base_latest $latest [expr {round(10 * ($latest - $base_latest)) / 10.0}] \
      [expr {[llength $port_names] ? [port_list $port_names] : "none"}]]
  }
  foreach {kind name label} {design insertion "gpu_clk insertion delay" design skew "gpu_clk skew" \
      slack warp0_valid "warp0_valid setup slack" slack warp1_valid "warp1_valid setup slack"} {
    if {![dict exists $before $kind $name]} {
      lappend misses "$label has no figure from the base revision"
      continue
    }
    set now [expr {$kind eq "design" ? [set $name] : [dict get $slacks $name]}]
    say [format "%-24s %8.1f > %8.1f ps" $label [lindex [dict get $before $kind $name] 0] $now]
  }
}

foreach miss $misses {
  say "MISS $miss"
}
close $figures
if {[llength $misses] > 0} {
  say "FAIL, [llength $misses] misses"
  close $report
  exit 1
}
say "done"
close $report
