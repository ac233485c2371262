# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(10.0 * $dbu)}]
set gpu_chains 7
set ring_chain 7

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Name synchronizer first stages, which may not end a chain
proc is_first_stage {inst} {
  return [regexp {(^|[./])stage1([.\[$_/]|$)} [$inst getName]]
}

# Order flops along a serpentine of bands
proc serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Order flops leaf by leaf
# Flops of one clock leaf (the net at their clock pins) stay next to each other, so that most QN to SI
# links join flops with the same clock arrival. Leaves follow a serpentine of their centroids, and
# each leaf runs forward or backward, whichever starts nearer the end of the one before.
proc leaf_order {flops band_height} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set keyed {}
  dict for {net members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set band [expr {$y / (2 * $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$net getName] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    set members [serpentine [lindex $item 3] $band_height]
    if {[llength $ordered] > 0} {
      set tail [lindex $ordered end]
      if {[distance $tail [lindex $members end]] < [distance $tail [lindex $members 0]]} {
        set members [lreverse $members]
      }
    }
    lappend ordered {*}$members
  }
  return $ordered
}

# Connect a port to a net, removing the tie or buffer that drove it before
proc move_output_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [net_driver $old]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
}

# Sort scan flops by clock
set gpu_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    gpu_clk {lappend gpu_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {utl::error FLW 401 "Scan flop [$inst getName] is clocked from '$port', not a clock port."}
  }
}
if {[llength $gpu_flops] < $gpu_chains || [llength $ring_flops] == 0} {
  utl::error FLW 402 "Found [llength $gpu_flops] gpu_clk and [llength $ring_flops] ring_clk scan flops."
}

# Cut the gpu_clk order into equal chains
# Chains 0 to 6 take the gpu_clk flops and chain 7 the ring_clk flops, so no chain mixes clocks.
set chains {}
set ordered [leaf_order $gpu_flops $band_height]
set total [llength $ordered]
for {set chain 0} {$chain < $gpu_chains} {incr chain} {
  set first [expr {$chain * $total / $gpu_chains}]
  set last [expr {($chain + 1) * $total / $gpu_chains - 1}]
  dict set chains $chain [lrange $ordered $first $last]
}
dict set chains $ring_chain [leaf_order $ring_flops $band_height]

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so every chain inverts. A synchronizer's first stage is moved off the chain's end.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  while {[is_first_stage [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set crossings 0
  set previous NULL
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "NULL" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $net
    }
  }
  move_output_port $block "scan_out\[$chain\]" $net
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "gpu_clk"}]
  set line [format "chain %d %-8s %5d flops %4d leaf changes  first %s  last %s" $chain $clock \
    [llength $flops] $crossings [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "Scan stitch: $line"
  puts $report $line
}
close $report
