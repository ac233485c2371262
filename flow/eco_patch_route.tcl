# ECO detailed route on the patched database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(TRP_FLOW)/eco_route.tcl
set block [ord::get_db_block]

# Guide each marked net that the incremental global route leaves without guides
# Taking a pin off and on again does not make the global router route a net whose pins are as
# they were, so such a net gets guides on M2 to M4 over its pins instead.
rename eco_mark_dirty eco_mark_dirty_global
proc eco_mark_dirty {block names} {
  set marked [eco_mark_dirty_global $block $names]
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
  return $marked
}

# Route the nets without wires in rounds
# A marker between a net routed here and a base net that has no guide cannot be mended, because
# the router keeps every wire that it did not route. After each round, the nets of every such
# marker lose their wires and get guides, and the next round routes them with the rest.
set ::eco_route_iterations 8
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
set log_stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_2_eco_route"}]
set rerouted {}
for {set round 1} {1} {incr round} {
  if {![catch {eco_detailed_route $block "ECO route" $drc_report $::env(LOG_DIR)/$log_stem.log} message]} {
    break
  }
  if {![string match *FLW-0525* $message] || $round >= 4} {
    utl::error FLW 551 "ECO route: round $round stopped: $message"
  }
  set file [open $drc_report]
  set text [read $file]
  close $file

  # Take the nets of every marker, and the signal nets of every cell within 2 um of one
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set names $name 1
    }
  }
  set margin 2000
  set boxes {}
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
  foreach name [dict keys $names] {
    if {![dict exists $::eco_routed_nets $name] && ![dict exists $rerouted $name]} {
      dict set rerouted $name $round
    }
  }

  # Route every net globally, and keep the guides of the nets to route again
  # Guides drawn over a net's pins stalled r32's second round at 377 markers. A global route of
  # the whole block gives these nets guides that fit the wires kept around them. Every other net
  # keeps its wire and loses its guides in the detailed route.
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30
  dict for {name unused} $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO route: round $round left markers on nets of [dict size $names] nets near them, routed again"
}

# Record the base nets that the rounds routed again
set file [open $::env(RESULTS_DIR)/5_2_route_rerouted.txt w]
dict for {name round} $rerouted {
  puts $file "$name\t$round"
}
close $file
puts "ECO route: [dict size $rerouted] base nets outside the patch routed again to clear markers"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
