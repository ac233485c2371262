# Clock gate cloning

# Split each clock gate's registers into groups by location, give each group a copy of the gate
# beside it, and let every gate drive its group without a tree. A gate with a tree of its own below it
# came 70 to 120 ps after the ungated registers.
# A group holds at most 24 registers within a box of 24 um half perimeter. In s07, groups of up to 24
# over up to 46 um reached 49 to 55 ps of clock-pin slew at TT, and one of 30 um whose route ran the
# long way reached 69.9 ps against 60. Groups of 16 within 24 um (s08) reached 32.7 ps at most, for
# 739 gates and 0.3 points of utilization more than s07.
set gate_group_size 24
set gate_group_span 24.0
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set block [ord::get_db_block]
set ::gate_span_dbu [expr {round($gate_group_span * [$block getDbUnitsPerMicron])}]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {iterm x y} into groups by halving along the wider side
# A group that is small enough but too wide is halved once more.
proc split_group {items groups} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1} {
    if {[llength $items] < 2 || $width + $height <= $::gate_span_dbu} {
      return [list $items]
    }
    set groups 2
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {round([llength $items] * double($first_groups) / $groups)}]
  return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_group [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list $iterm {*}[pin_center $iterm]]
    }
  }
  set group_count [expr {int(ceil([llength $items] / double($gate_group_size)))}]
  $gate swapMaster $gate_master
  set index 0
  foreach group [split_group $items $group_count] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    # Keep the first group on the gate itself
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
    incr index
  }
}
puts "Clock tree: [llength $gates] clock gates, $clones copies added, groups of at most $gate_group_size within $gate_group_span um"
detailed_placement
