# Ring-side groups and per-pipe figures of a placed or routed database
#
# Usage: REPORT_DB=X.odb REPORT_SDC=Y.sdc [REPORT_SPEF=Z.spef] [REPORT_CORNER=SS|FF]
#        openroad -no_init -exit scripts/ring_report.tcl
#
# Prints, as FIGURE lines:
#   - for each ring-side group of scripts/ring_groups.tcl: cells, area, the box of its cells and their
#     centroid, in um from the core's lower left corner
#   - for each pipe: the worst slack at the corner (setup at SS, hold at FF) of the paths from the
#     scanner's registers to the bin table's, and of the bin table's paths to itself, with the path
#   - for each pipe: the count and wire length of the scanner to bin table nets (u_pipe<p>.grp_*),
#     routed length where the net has wires, else half perimeter
# Parasitics come from REPORT_SPEF or are estimated from placement; the clocks are propagated where
# the database has a clock tree, else ideal. One corner per session. Only register to register
# paths are reported, so the port budgets of the constraints do not enter.

source [file join [file dirname [info script]] ring_groups.tcl]

proc fail {message} {
  puts "ring_report: FAIL, $message"
  exit 1
}
foreach name {REPORT_DB REPORT_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  fail "REPORT_CORNER is $corner, not SS or FF"
}

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [lindex [glob $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach vt {LVT SLVT} {
  read_liberty [lindex [glob $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram7_64x256.lib
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]

# Groups
set members [trp_ring_groups $block]
foreach group {counters0 counters1 hold0 hold1 copy0 copy1 link ring control} {
  if {![dict exists $members $group]} {
    fail "no cells found for group $group"
  }
  set insts [dict get $members $group]
  set placed 0
  set sx 0.0
  set sy 0.0
  set box {}
  foreach inst $insts {
    if {![$inst isPlaced]} {
      continue
    }
    incr placed
    set b [$inst getBBox]
    set cx [expr {([$b xMin] + [$b xMax]) / 2.0 - $x0}]
    set cy [expr {([$b yMin] + [$b yMax]) / 2.0 - $y0}]
    set sx [expr {$sx + $cx}]
    set sy [expr {$sy + $cy}]
    if {$box eq ""} {
      set box [list $cx $cy $cx $cy]
    } else {
      lassign $box a b c d
      set box [list [expr {min($a, $cx)}] [expr {min($b, $cy)}] [expr {max($c, $cx)}] [expr {max($d, $cy)}]]
    }
  }
  set flops 0
  foreach inst $insts {
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
  }
  if {$placed == 0} {
    puts [format "FIGURE group %-9s cells %5d flops %4d area %8.2f unplaced" $group [llength $insts] $flops [trp_ring_area $insts]]
    continue
  }
  lassign $box a b c d
  puts [format "FIGURE group %-9s cells %5d flops %4d area %8.2f box %6.1f %6.1f %6.1f %6.1f centroid %6.1f %6.1f" \
    $group [llength $insts] $flops [trp_ring_area $insts] \
    [expr {$a / $dbu}] [expr {$b / $dbu}] [expr {$c / $dbu}] [expr {$d / $dbu}] \
    [expr {$sx / $placed / $dbu}] [expr {$sy / $placed / $dbu}]]
}

# Scanner to bin table nets
proc hpwl {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set b [$inst getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2}]
    set y [expr {([$b yMin] + [$b yMax]) / 2}]
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box a b c d
      set box [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x)}] [expr {max($d, $y)}]]
    }
  }
  if {$box eq ""} {
    fail "net [$net getName] has no placed pin"
  }
  lassign $box a b c d
  return [expr {($c - $a + $d - $b) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set lengths_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] ring_report_[pid].csv]
foreach pipe {0 1} {
  set nets {}
  foreach net [$block getNets] {
    if {[string match "u_pipe$pipe.grp_*" [$net getName]]} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    fail "no scanner to bin table nets in pipe $pipe"
  }
  set routed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set total 0.0
  if {$routed == [llength $nets]} {
    # Routed lengths from the router's own count, one line a net
    file delete $lengths_file
    report_wire_length -net [lmap net $nets {string map {\\ ""} [$net getName]}] -detailed_route -file $lengths_file
    set file [open $lengths_file]
    set lines [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    file delete $lengths_file
    if {[llength $lines] != [llength $nets]} {
      fail "[llength $lines] routed lengths for [llength $nets] nets in pipe $pipe"
    }
    foreach line $lines {
      if {![regexp {^drt: \S+ ([0-9.]+) [0-9]+\s*$} $line -> length]} {
        fail "cannot parse the wire length line '$line'"
      }
      set total [expr {$total + $length}]
    }
    set kind routed
  } elseif {$routed == 0} {
    foreach net $nets {
      set total [expr {$total + [hpwl $net]}]
    }
    set kind "half perimeter"
  } else {
    fail "$routed of [llength $nets] scanner to bin table nets in pipe $pipe have wires"
  }
  puts [format "FIGURE pipe%d scanner_to_bin_table nets %d length_um %.1f (%s)" $pipe [llength $nets] $total $kind]
}

# Half-perimeter wire length of every signal net, split by whether a net has a pin on a ring-side
# group cell
set ring_cell [dict create]
dict for {group insts} $members {
  foreach inst $insts {
    dict set ring_cell [$inst getName] 1
  }
}
set ring_hpwl 0.0
set other_hpwl 0.0
set ring_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set box {}
  set touches 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    if {[dict exists $ring_cell [$inst getName]]} {
      set touches 1
    }
    set b [$inst getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2}]
    set y [expr {([$b yMin] + [$b yMax]) / 2}]
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box a b c d
      set box [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x)}] [expr {max($d, $y)}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {!$ok} {
      continue
    }
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box a b c d
      set box [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x)}] [expr {max($d, $y)}]]
    }
  }
  if {$box eq ""} {
    continue
  }
  lassign $box a b c d
  set length [expr {($c - $a + $d - $b) / double($dbu)}]
  if {$touches} {
    set ring_hpwl [expr {$ring_hpwl + $length}]
    incr ring_nets
  } else {
    set other_hpwl [expr {$other_hpwl + $length}]
  }
}
puts [format "FIGURE hpwl_um ring_nets %d %.0f other_nets %.0f total %.0f (cell centers)" $ring_nets $ring_hpwl \
  $other_hpwl [expr {$ring_hpwl + $other_hpwl}]]

# Timing
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  if {![file isfile $::env(REPORT_SPEF)]} {
    fail "no parasitics $::env(REPORT_SPEF)"
  }
  read_spef $::env(REPORT_SPEF)
  set parasitics "spef [file tail $::env(REPORT_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# Propagate the clocks once the database has a clock tree
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
  append parasitics ", clocks propagated"
} else {
  append parasitics ", ideal clocks"
}
puts "Parasitics: $parasitics, corner $corner"

proc registers {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend cells [sta::find_instance [$inst getName]]
    }
  }
  if {[llength $cells] == 0} {
    fail "no registers match $pattern"
  }
  return $cells
}

set delay [expr {$corner eq "SS" ? "max" : "min"}]
foreach pipe {0 1} {
  set scanner [registers "u_pipe$pipe.u_scanner.*"]
  set bin_table [registers "u_pipe$pipe.u_bin_table.*"]
  foreach {name from to} [list scanner_to_bin_table $scanner $bin_table bin_table_loop $bin_table $bin_table] {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no $name path in pipe $pipe"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "FIGURE pipe%d %s %s slack_ps %.1f from %s to %s" $pipe $name \
      [expr {$corner eq "SS" ? "setup_SS" : "hold_FF"}] $slack $start $end]
    report_checks -from $from -to $to -path_delay $delay -format full -digits 1 -fields {fanout cap}
  }
}
