# Ring-side groups of the netlist
#
# Finds the cells of the event counters, their hold register, the ring-side copy and the ring node
# by instance name and by the logic that only they use. Shared by flow/ring_place.tcl, which places
# them, scripts/check_floorplan.tcl, which holds the placed design to it, and scripts/ring_report.tcl,
# which measures them.
#
# Group names:
#   counters0 counters1  a pipe's seven 32-bit counters (u_pipe<p>.u_counters)
#   hold0 hold1          the counter link's hold register, bits 0-223 take pipe 0's counters
#   copy0 copy1          the ring node's ring-side copy of the hold register, split the same way
#   link                 the counter link's request synchronizer, arm and acknowledge flops
#   ring                 the rest of the ring node (frame, outputs, request, synchronizers) and the
#                        ring reset synchronizer
#   control              the clear and freeze synchronizer

# Group of a named instance, or "" for any other
proc trp_ring_named_group {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_pipe([01])\.u_counters\.} $name -> pipe]} {
    return counters$pipe
  }
  if {[regexp {^u_counter_link\.hold\[([0-9]+)\]} $name -> bit]} {
    return hold[expr {$bit < 224 ? 0 : 1}]
  }
  if {[regexp {^u_ring_node\.copy\[([0-9]+)\]} $name -> bit]} {
    return copy[expr {$bit < 224 ? 0 : 1}]
  }
  if {[regexp {^u_counter_link\.} $name]} {
    return link
  }
  if {[regexp {^(u_ring_node|u_ring_reset)\.} $name]} {
    return ring
  }
  if {[regexp {^u_control_sync\.} $name]} {
    return control
  }
  return ""
}

proc trp_ring_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Every signal sink of an instance's outputs, as instances; "port" for a block pin
proc trp_ring_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend sinks port
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks [$sink getInst]
      }
    }
  }
  return $sinks
}

# Map of instance name to group: the named instances, then, for the groups in cone_groups, every
# logic cell whose outputs reach only cells of that one group (the counters' incrementers, the
# load and clear logic of each register), found by walking back from the group until it stops.
# Buffers that the flow adds later (repair, hold and port buffers, named by their tool) are not
# the group's logic and stop the walk, so a placed database gives the synthesized membership.
proc trp_ring_groups {block {cone_groups {counters0 counters1 hold0 hold1 copy0 copy1}}} {
  set group_of [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    set group [trp_ring_named_group [$inst getName]]
    if {$group ne ""} {
      dict set group_of [$inst getName] $group
      dict lappend members $group $inst
    }
  }
  foreach group $cone_groups {
    if {![dict exists $members $group]} {
      continue
    }
    set work [dict get $members $group]
    while {[llength $work] > 0} {
      set next {}
      foreach inst $work {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach source [$net getITerms] {
            if {![$source isOutputSignal]} {
              continue
            }
            set driver [$source getInst]
            set name [$driver getName]
            if {[dict exists $group_of $name] || ![trp_ring_is_logic $driver] ||
                [regexp {^(place|hold|input|output|wire|load_slew|port_buffer_)[0-9]+$} $name]} {
              continue
            }
            set only 1
            foreach sink [trp_ring_sinks $driver] {
              if {$sink eq "port" || ![dict exists $group_of [$sink getName]] ||
                  [dict get $group_of [$sink getName]] ne $group} {
                set only 0
                break
              }
            }
            if {$only} {
              dict set group_of $name $group
              dict lappend members $group $driver
              lappend next $driver
            }
          }
        }
      }
      set work $next
    }
  }
  return $members
}

# Cell area in um2 of a list of instances
proc trp_ring_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Placement regions
#
# Each pipe's counters take its events, the hold register takes all 448 counter bits at one edge,
# the ring-side copy takes the hold register across to ring_clk, and the ring node reads the copy
# through a pipe select that pairs bit k of pipe 0's half with bit k of pipe 1's, then a word
# select, before its frame leaves through the ring pins on the south edge. The 448-bit bundle thus
# meets itself at the pipe select and leaves it 32 bits wide, so it stays in one place:
#   north, south  a box on each side of the horizontal center line, mirror images, from the west
#                 end of the tag rows eastward between the two scanners. North holds pipe 0's
#                 counters with its halves of the hold register and of the copy, south pipe 1's.
#                 The pipe select sits on the line between them.
#   ring          the ring node's registers at the south edge, in the gap between pipe 1's tag
#                 row and its queue macro, next to the ring pins.
# A center box is trp_ring_band high on its side of the line and as long as its cells need at
# trp_ring_density, so that both together are about 60 x 30 um: near square, which keeps the groups'
# own wiring short. r21's placement left 14 to 16 um between the two scanners' registers for x from
# 50 to 100 um, and 40 to 50 um west of x = 40 um (runs/r36), so the scanners give up at most 8 um
# each next to the box. The ring box spans the gap between the macro halos and is as high as its
# cells need. The density is below the placer's target of 0.50, so that legalization and the
# resizer's buffers still find room.
set ::trp_ring_density 0.45
set ::trp_ring_halo 1.0
set ::trp_ring_band 15.0
set ::trp_ring_regions {
  north {counters0 hold0 copy0}
  south {counters1 hold1 copy1}
  ring  {ring}
}

# Boxes of the regions in database units: dict region -> {x0 y0 x1 y1}, and region,area -> um2
proc trp_ring_boxes {block members} {
  global trp_ring_density trp_ring_halo trp_ring_band trp_ring_regions
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.27 * $dbu)}]
  set halo [expr {round($trp_ring_halo * $dbu)}]
  # West end of the tag rows, east end of pipe 1's tag row, west side of pipe 1's queue macro
  set tag_west ""
  set tag_east ""
  set queue_west ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_pipe([01])\.} $name -> pipe]} {
      continue
    }
    set box [$inst getBBox]
    if {$master eq "fakeram_256x64"} {
      if {$tag_west eq "" || [$box xMin] < $tag_west} {
        set tag_west [$box xMin]
      }
      if {$pipe == 1 && ($tag_east eq "" || [$box xMax] > $tag_east)} {
        set tag_east [$box xMax]
      }
    } elseif {$master eq "fakeram7_64x256" && $pipe == 1} {
      set queue_west [$box xMin]
    }
  }
  if {$tag_west eq "" || $tag_east eq "" || $queue_west eq ""} {
    error "the tag rows or pipe 1's queue macro are missing"
  }
  # The center line lies on a row boundary: the core is an even number of rows high
  set center [expr {([$core yMin] + [$core yMax]) / 2}]
  if {([$core yMax] - [$core yMin]) % (2 * $row) != 0} {
    error "the core is not an even number of rows high"
  }
  set band [expr {$row * int(round($trp_ring_band * $dbu / $row))}]
  set boxes [dict create]
  foreach {region groups} $trp_ring_regions {
    set area 0.0
    foreach group $groups {
      if {![dict exists $members $group]} {
        error "no cells found for group $group"
      }
      set area [expr {$area + [trp_ring_area [dict get $members $group]]}]
    }
    dict set boxes $region,area $area
  }
  # The center boxes are mirror images, both sized for the larger of the two
  set center_area [expr {max([dict get $boxes north,area], [dict get $boxes south,area])}]
  foreach {region groups} $trp_ring_regions {
    set area [expr {$region eq "ring" ? [dict get $boxes ring,area] : $center_area}]
    if {$region eq "ring"} {
      # Snap inward to the site grid, whole rows up from the core edge
      set x0 [expr {[$core xMin] + $site * int(ceil(double($tag_east + $halo - [$core xMin]) / $site))}]
      set x1 [expr {[$core xMin] + $site * int(floor(double($queue_west - $halo - [$core xMin]) / $site))}]
      set rows [expr {int(ceil($area * $dbu * $dbu / $trp_ring_density / ($x1 - $x0) / $row))}]
      dict set boxes $region [list $x0 [$core yMin] $x1 [expr {[$core yMin] + $rows * $row}]]
    } else {
      set x0 [expr {[$core xMin] + $site * int(ceil(double($tag_west - [$core xMin]) / $site))}]
      set sites [expr {int(ceil($area * $dbu * $dbu / $trp_ring_density / $band / $site))}]
      set x1 [expr {$x0 + $sites * $site}]
      if {$region eq "north"} {
        dict set boxes $region [list $x0 $center $x1 [expr {$center + $band}]]
      } else {
        dict set boxes $region [list $x0 [expr {$center - $band}] $x1 $center]
      }
    }
  }
  return $boxes
}

# Slots of the registers
#
# The registers of the center boxes are fixed before the global placement in a bit-sliced datapath:
# bit j of every word lies in column j, counted from the west end, and the rows run outward from
# the center line as the data flows backward: the seven copy words next to the line, where the pipe
# select pairs copy bit k of pipe 0 with copy bit k of pipe 1 across it, then the seven hold words,
# then the seven counter words, each counter word one row of 32 bits along its incrementer. The 21
# register rows are spread evenly over the box's rows, which leaves the rows between them to the
# incrementers, load multiplexers and selects, which the global placement places freely. The ring
# node's registers are fixed in their box in order of the ring pins that they connect to. After the
# global placement every fixed register is set free again for legalization, and the boxes stay on
# the block as properties for the floorplan check.
#
# The global placer's own fences (a region with a group) were tried first and diverge here: it counts
# the macros as fixed area inside each region and gets a negative free area (GPL-0019 at -3%, then
# GPL-0305), runs/r37.

# Word and bit of a center-box register, as {band word bit}: band 0 copy, 1 hold, 2 counters
proc trp_ring_slot {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_pipe[01]\.u_counters\.count\[([0-9]+)\]\[([0-9]+)\]} $name -> word bit]} {
    return [list 2 $word $bit]
  }
  if {[regexp {^u_counter_link\.hold\[([0-9]+)\]} $name -> k]} {
    return [list 1 [expr {($k % 224) / 32}] [expr {$k % 32}]]
  }
  if {[regexp {^u_ring_node\.copy\[([0-9]+)\]} $name -> k]} {
    return [list 0 [expr {($k % 224) / 32}] [expr {$k % 32}]]
  }
  return ""
}

# Orientation of the row at a y, in database units
proc trp_ring_row_orient {block y} {
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    if {$ry == $y} {
      return [$row getOrient]
    }
  }
  error "no row at y = $y"
}

# Mean x of the block pins on a register's nets, or on the nets of the cells next to it
proc trp_ring_pin_x {inst} {
  set xs {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend xs $x
      }
    }
    foreach other [$net getITerms] {
      lappend neighbours [$other getInst]
    }
  }
  if {[llength $xs] == 0} {
    foreach other [lsort -unique $neighbours] {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] ok x y
          if {$ok} {
            lappend xs $x
          }
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}

proc trp_ring_fix_cell {block inst x y} {
  $inst setOrient [trp_ring_row_orient $block $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Fix the registers of every region in their slots; returns the fixed instances
proc trp_ring_place {block} {
  global trp_ring_regions
  set members [trp_ring_groups $block]
  set boxes [trp_ring_boxes $block $members]
  set dbu [$block getDbUnitsPerMicron]
  set row [expr {round(0.27 * $dbu)}]
  set site [expr {round(0.054 * $dbu)}]
  set fixed 0
  foreach {region groups} $trp_ring_regions {
    lassign [dict get $boxes $region] x0 y0 x1 y1
    set rows [expr {($y1 - $y0) / $row}]
    set registers {}
    foreach group $groups {
      foreach inst [dict get $members $group] {
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        }
      }
    }
    if {$region ne "ring"} {
      # 21 register rows over the box's rows, from the center line outward
      set column [expr {double($x1 - $x0) / 32}]
      foreach inst $registers {
        set slot [trp_ring_slot [$inst getName]]
        if {$slot eq ""} {
          error "register [$inst getName] of the $region region has no slot"
        }
        lassign $slot band word bit
        set rank [expr {7 * $band + $word}]
        set offset [expr {int(($rank + 0.5) * $rows / 21.0)}]
        set y [expr {$region eq "north" ? $y0 + $offset * $row : $y1 - ($offset + 1) * $row}]
        set width [[$inst getMaster] getWidth]
        set x [expr {$x0 + $site * int(round((($bit + 0.5) * $column - $width / 2.0) / $site))}]
        trp_ring_fix_cell $block $inst $x $y
        incr fixed
      }
    } else {
      # Deal the ring node's registers to the rows in order of name, and order each row by pin
      set keyed {}
      set center [expr {($x0 + $x1) / 2.0}]
      foreach inst $registers {
        set x [trp_ring_pin_x $inst]
        lappend keyed [list [$inst getName] [expr {$x eq "" ? $center : $x}] $inst]
      }
      set keyed [lsort -index 0 $keyed]
      set per_row [expr {int(ceil([llength $keyed] / double($rows)))}]
      for {set r 0} {$r < $rows} {incr r} {
        set items [lsort -real -index 1 [lrange $keyed [expr {$r * $per_row}] [expr {($r + 1) * $per_row - 1}]]]
        if {[llength $items] == 0} {
          continue
        }
        set sum 0
        foreach item $items {
          incr sum [[[lindex $item 2] getMaster] getWidth]
        }
        set gap [expr {max(0.0, double($x1 - $x0 - $sum) / [llength $items])}]
        set x [expr {$x0 + $gap / 2.0}]
        foreach item $items {
          set inst [lindex $item 2]
          set snapped [expr {$x0 + $site * int(round(($x - $x0) / $site))}]
          trp_ring_fix_cell $block $inst $snapped [expr {$y0 + $r * $row}]
          set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
          incr fixed
        }
      }
    }
    odb::dbStringProperty_create $block trp_ring_$region "$x0 $y0 $x1 $y1"
    puts [format "ring_place: %s region, %d registers fixed, cells %.1f um2 in %.3f %.3f %.3f %.3f um (%.1f x %.1f um, %.1f%% dense)" \
      $region [llength $registers] [dict get $boxes $region,area] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
      [expr {100.0 * [dict get $boxes $region,area] * $dbu * $dbu / (($x1 - $x0) * ($y1 - $y0))}]]
  }
  return $fixed
}

# Set the fixed registers free again
proc trp_ring_release {block} {
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [trp_ring_named_group [$inst getName]] ne ""} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "ring_place: $released registers set free"
}
