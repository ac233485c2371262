# Ring-side groups of the netlist
#
# Finds the cells of the event counters, their hold register, the ring-side copy and the ring node
# by instance name and by the logic that only they use, for scripts/ring_report.tcl, which measures
# them. The placement trials r37 to r39 used the same query to place them (runs).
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
