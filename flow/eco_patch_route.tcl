# ECO detailed route on the patched database

# Each round runs in a session of its own
# The first round routes the nets that the patch stage left without wires. A round that leaves
# markers on nets that it routed writes its database and marker report, and the next session
# routes again the nets that each marker names, globally and in detail, with every other wire
# kept. Only the fourth round also takes the signal nets of every cell under a marker, since that
# takes up many base nets that no marker names (1,922 nets for 355 markers in r34).
set round_db $::env(RESULTS_DIR)/5_2_eco_round.odb
set round_markers $::env(RESULTS_DIR)/5_2_eco_round_markers.rpt
set round_file $::env(RESULTS_DIR)/5_2_eco_round.txt
set rerouted_file $::env(RESULTS_DIR)/5_2_route_rerouted.txt
set round 1
if {[file exists $round_file]} {
  set file [open $round_file]
  set round [expr {[string trim [read $file]] + 1}]
  close $file
}
if {$round > 4} {
  utl::error FLW 551 "ECO route: markers are left after four rounds, see $round_markers."
}

source $::env(SCRIPTS_DIR)/load.tcl
if {$round == 1} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set file [open $rerouted_file w]
  close $file
} else {
  load_design [file tail $round_db] 5_1_grt.sdc
}
source $::env(TRP_FLOW)/eco_route.tcl
set block [ord::get_db_block]
set ::eco_route_iterations 8
puts "ECO route: round $round"

# Guide each net that the global route leaves without guides over its pins
# Taking a pin off and on again does not make the incremental global router route a net whose
# pins are as they were, so such a net gets guides on M2 to M4 over its pins instead.
proc eco_guide_pins {block names} {
  set tech [[ord::get_db] getTech]
  set drawn 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set margin 2000
    set box [odb::Rect]
    $box init [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
    foreach layer_name {M2 M3 M4} {
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer $box 0
    }
    incr drawn
  }
  puts "ECO route: $drawn nets guided over their pins on M2 to M4"
}
rename eco_mark_dirty eco_mark_dirty_global
proc eco_mark_dirty {block names} {
  set marked [eco_mark_dirty_global $block $names]
  eco_guide_pins $block $names
  return $marked
}

# Route globally the nets that the patch stage left without wires and guides
# These are the nets of the base cells that the patch stage downsized. The global router routes
# only nets without wires, so the patch's nets are routed again with them and every other net keeps
# its wire.
if {$round == 1} {
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets] > 0} {
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30 -verbose
    set guided 0
    foreach name $open_nets {
      if {[llength [[$block findNet $name] getGuides]] > 0} {
        incr guided
      }
    }
    eco_guide_pins $block $open_nets
    puts "ECO route: round 1 routes globally [llength $open_nets] nets without guides, $guided of them on global guides"
  }
}

# Route again the nets of the last round's markers
if {$round > 1} {
  set file [open $round_markers]
  set text [read $file]
  close $file

  # Take the nets of every marker, and in the fourth round the signal nets of every cell under one
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set names $name 1
    }
  }
  set margin 500
  set boxes {}
  if {$round >= 4} {
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
      lappend boxes [list [expr {round($x0 * 1000) - $margin}] [expr {round($y0 * 1000) - $margin}] \
        [expr {round($x1 * 1000) + $margin}] [expr {round($y1 * 1000) + $margin}]]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isFiller]} {
        continue
      }
      set cell [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$cell xMax] >= $x0 && [$cell xMin] <= $x1 && [$cell yMax] >= $y0 && [$cell yMin] <= $y1} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              dict set names [$net getName] 1
            }
          }
          break
        }
      }
    }
  }
  set cells [expr {$round >= 4 ? "and of the cells under them" : "named by them"}]

  # Take the wires of these nets, then route them globally
  # The global router routes only nets without wires, so the wires go first.
  dict for {name unused} $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -verbose
  set guided 0
  dict for {name unused} $names {
    if {[llength [[$block findNet $name] getGuides]] > 0} {
      incr guided
    }
  }
  eco_guide_pins $block [dict keys $names]
  set file [open $rerouted_file a]
  foreach name [dict keys $names] {
    puts $file "$name\t$round"
  }
  close $file
  puts "ECO route: round $round routes again [dict size $names] nets of the last round's markers ($cells), $guided of them on global guides"
}

# Route, and hand the markers to a fresh session
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
set log_stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_2_eco_route"}]
if {[catch {eco_detailed_route $block "ECO route" $drc_report $::env(LOG_DIR)/$log_stem.log} message]} {
  if {![string match *FLW-0525* $message]} {
    utl::error FLW 552 "ECO route: round $round stopped: $message"
  }
  file copy -force $drc_report $round_markers
  write_db $round_db
  set file [open $round_file w]
  puts $file $round
  close $file
  utl::error FLW 553 "ECO route: round $round left markers, the next session routes their nets again."
}
puts "ECO route: round $round left no marker on a net routed here"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
