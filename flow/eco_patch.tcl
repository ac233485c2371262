# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_patch_base.odb 5_4_patch_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc report_slack {label} {
  puts [format "ECO patch: %s, setup %.2f ps at slow, hold %.2f ps at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

proc patch_slack {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set object [sta::find_pin $pin]
    if {$object eq "NULL" || $object eq ""} {
      continue
    }
    set setup [expr {min($setup, [get_property $object slack_max])}]
    set hold [expr {min($hold, [get_property $object slack_min])}]
  }
  return [list $setup $hold]
}

# Record where every existing cell stands
set before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set before [$inst getName] [$inst getLocation]
  }
}

# Read the plan
set plan {}
set file [open $::env(RESULTS_DIR)/5_4_patch_plan.txt]
while {[gets $file line] >= 0} {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend plan [split $line "\t"]
  }
}
close $file
puts "ECO patch: [llength $plan] edits in the plan"

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 501 "ECO patch: net $name is not in the database."
  }
  return $net
}

proc find_iterm {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 502 "ECO patch: instance $inst_name is not in the database."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 503 "ECO patch: $inst_name has no pin $pin."
  }
  return $iterm
}

# Time the base on placement wires, for comparison
estimate_parasitics -placement
report_slack "base placed"
set moved_pins {}
foreach item $plan {
  lassign $item kind first second
  if {$kind eq "move"} {
    lappend moved_pins "$first/$second"
  }
}
lassign [patch_slack $moved_pins] base_setup base_hold
puts [format "ECO patch: moved pins before the patch, setup %.2f ps, hold %.2f ps" $base_setup $base_hold]

# Take out the fill and start the incremental global route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Remove the cells that the plan sweeps, and note the nets to route again
# Their input nets are noted before the cells go.
set dirty {}
foreach item $plan {
  lassign $item kind first second third
  switch $kind {
    dirty {lappend dirty $first}
    remove {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        utl::error FLW 504 "ECO patch: instance $first to remove is not in the database."
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend dirty [$net getName]
        }
      }
    }
  }
}

# Apply the edits
set counts [dict create net 0 inst 0 disconnect 0 connect 0 move 0 port 0 remove 0 drop 0]
set new_insts {}
foreach item $plan {
  lassign $item kind first second third fourth
  switch $kind {
    net {
      odb::dbNet_create $block $first
    }
    inst {
      set master [$db findMaster $second]
      if {$master eq "NULL"} {
        utl::error FLW 505 "ECO patch: master $second is not loaded."
      }
      set inst [odb::dbInst_create $block $master $first]
      $inst setLocation $third $fourth
      $inst setPlacementStatus PLACED
      lappend new_insts $first
    }
    disconnect {
      [find_iterm $block $first $second] disconnect
    }
    connect -
    move {
      set iterm [find_iterm $block $first $second]
      $iterm disconnect
      $iterm connect [find_net $block $third]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        utl::error FLW 506 "ECO patch: port $first is not in the database."
      }
      $bterm disconnect
      $bterm connect [find_net $block $second]
    }
    remove {
      odb::dbInst_destroy [$block findInst $first]
    }
    drop {
      set net [$block findNet $first]
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } else {
        set kind keep
      }
    }
    dirty {
      continue
    }
    default {
      utl::error FLW 507 "ECO patch: unknown edit '$kind'."
    }
  }
  if {[dict exists $counts $kind]} {
    dict incr counts $kind
  }
}
puts "ECO patch: applied $counts"
global_connect

# Hold the existing cells for the repairs
# The new cells come from synthesis unsized. The existing drivers of nets that the patch loads,
# registers among them, may be sized too, because some of them gained many loads.
set new_nets {}
foreach name $new_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set new_nets [$net getName] 1
    }
  }
}
set drivers {}
dict for {name unused} $new_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $before [[$iterm getInst] getName]]} {
      dict set drivers [[$iterm getInst] getName] 1
    }
  }
}
set held {}
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  if {[dict exists $before $name] && ![dict exists $drivers $name]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# Clock gates, macros and the clock tree are always held.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ([string match ICG* [[$inst getMaster] getName]] \
      || [[$inst getMaster] getType] eq "BLOCK")} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $before [[$iterm getInst] getName]]} {
        [$iterm getInst] setDoNotTouch 1
        lappend held [$iterm getInst]
      }
    }
  }
}
# Only the nets that touch a new cell may be buffered, so that no base path gains a cell.
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held $net
    incr held_nets
  }
}
puts "ECO patch: [dict size $drivers] existing drivers of the patch's nets may be sized, $held_nets nets held"
set_dont_use $::env(DONT_USE_CELLS)

proc legalize_new {block before masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells
# Every existing cell that kept its size is locked while the placer runs, so only the new and
# the resized cells move.
legalize_new $block $before $masters
check_placement -verbose

# Time the patch on placement wires
estimate_parasitics -placement
report_slack "placed"
set endpoints {}
foreach name $new_insts {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
      lappend endpoints [$iterm getName /]
    }
  }
}
lappend endpoints {*}$moved_pins
lassign [patch_slack $endpoints] patch_setup patch_hold
puts [format "ECO patch: patch pins, setup %.2f ps, hold %.2f ps (both corners)" $patch_setup $patch_hold]
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1 -fields {fanout cap slew}

# Repair the timing of the new logic
# On s07's database the global route read the patch 50 to 80 ps worse than placement wires, and
# the worst path ran from close_valid, a scan flop of the one size that drives the new select
# logic with a 204 ps slew. So the repair works to a 60 ps margin and may buffer as well as size.
set patch_margin 60
if {$patch_setup < $patch_margin || $patch_hold < 0} {
  repair_timing -setup -setup_margin $patch_margin -skip_pin_swap -skip_gate_cloning -max_passes 20
  legalize_new $block $before $masters
  estimate_parasitics -placement
  lassign [patch_slack $endpoints] patch_setup patch_hold
  puts [format "ECO patch: after repair, setup %.2f ps, hold %.2f ps on the patch pins" $patch_setup $patch_hold]
}

# Route the changed nets again
# Their detailed wires are destroyed, so that the router takes each one from its new guides.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend dirty [$net getName]
      }
    }
  }
}
# A net whose pins did not change is marked by disconnecting and connecting one pin, because the
# global router otherwise leaves it without a guide (12 such nets in the first route on r21).
set rerouted 0
foreach name [lsort -unique $dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set iterm [lindex $iterms 0]
      set inst [$iterm getInst]
      set inst_held [$inst isDoNotTouch]
      set net_held [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $inst_held
      $net setDoNotTouch $net_held
    }
    incr rerouted
  }
}
puts "ECO patch: wires of $rerouted nets destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt
set unguided 0
foreach name [lsort -unique $dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "ECO patch: $unguided nets without wires have no guide after the global route"
estimate_parasitics -global_routing
report_slack "global route"
lassign [patch_slack $endpoints] patch_setup patch_hold
puts [format "ECO patch: patch pins on global route, setup %.2f ps, hold %.2f ps" $patch_setup $patch_hold]

# Size again on global route parasitics
# Placement wires read the patch up to 50 ps better than the global route does.
if {$patch_setup < 0} {
  global_route -start_incremental
  # The resizer can fail to rebuild a global route tree here (RSZ-0074). The sizes it reached
  # are then kept, and the incremental route is closed as usual.
  if {[catch {repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -max_passes 20} message]} {
    puts "ECO patch: sizing on global route stopped: $message"
  }
  legalize_new $block $before $masters
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch_repair.rpt
  estimate_parasitics -global_routing
  report_slack "global route after sizing"
  lassign [patch_slack $endpoints] patch_setup patch_hold
  puts [format "ECO patch: patch pins after sizing on global route, setup %.2f ps, hold %.2f ps" \
    $patch_setup $patch_hold]
}
foreach object $held {
  $object setDoNotTouch 0
}

# Report every existing cell that moved or changed size
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    lappend moved $name
  }
  if {[dict exists $masters $name] && [dict exists $before $name]
      && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters $name] [[$inst getMaster] getName]"
  }
}
set report [open $::env(REPORTS_DIR)/5_5_patch_moved.txt w]
foreach name $moved {
  puts $report "moved $name"
}
foreach line $resized {
  puts $report "resized $line"
}
close $report
puts "ECO patch: [llength $moved] existing instances moved (at most 400), [llength $resized] resized"
if {[llength $moved] > 400} {
  utl::error FLW 508 "ECO patch: [llength $moved] existing instances moved, more than 400."
}

report_checks -path_delay max -corner slow -group_path_count 1 -digits 1 -fields {fanout cap slew}

if {[info exists ::env(ECO_PATCH_STOP)] && $::env(ECO_PATCH_STOP) eq "grt"} {
  puts "ECO patch: stopped after the global route (ECO_PATCH_STOP=grt), no database written"
  exit 1
}

# Route in detail
# flow/eco_route.tcl routes the nets without wires and mends what stops the router.
# Give the router eight passes a round. The patch's first pass leaves about 7,000 markers, and the
# count fell to 434 by the sixth pass and to 313 by the eleventh. After the third pass the router
# works only where markers remain, a minute or two a pass.
source $::env(TRP_FLOW)/eco_route.tcl
set ::eco_route_iterations 8

# Guide a net that the incremental global route leaves without guides
# The first route of the patch left 12 nets without wires, and the global route gave them no guide
# when they were marked, so the router never saw them. Each gets guides on M2 to M4 over its pins.
rename eco_mark_dirty eco_mark_dirty_global
proc eco_mark_dirty {block names} {
  set marked [eco_mark_dirty_global $block $names]
  set tech [[ord::get_db] getTech]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
      continue
    }
    set xs {}
    set ys {}
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      lappend pins [$bterm getName]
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
    puts "ECO patch: $name had no guide after the global route, guides over its pins on M2 to M4 ($pins)"
  }
  return $marked
}
set log_stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_5_patch"}]
set drc_report $::env(REPORTS_DIR)/5_5_patch_drc.rpt

# Route again every net of a marker that the router could not mend
# The router cannot move a routed net that has no guide, so a new net that the global route led
# through a full track keeps its short. Each round destroys the wires of every net in such a
# marker, old ones too, gives them guides and routes them again.
for {set round 1} {1} {incr round} {
  if {![catch {eco_detailed_route $block "ECO patch" $drc_report $::env(LOG_DIR)/$log_stem.log} message]} {
    break
  }
  # The error carries only its number
  if {$round >= 3 || ![string match "*FLW-0525*" $message]} {
    utl::error FLW 513 "ECO patch: $message"
  }
  set file [open $drc_report]
  set text [read $file]
  close $file
  set names {}
  foreach marker [regexp -all -inline -line {^\s*srcs:.*$} $text] {
    set nets {}
    set mine 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
      if {[dict exists $::eco_routed_nets $name]} {
        set mine 1
      }
    }
    if {$mine} {
      lappend names {*}$nets
    }
  }
  set names [lsort -unique $names]
  set marked [eco_mark_dirty $block $names]
  foreach name $names {
    dict set ::eco_routed_nets $name 1
  }
  puts "ECO patch: route round $round left markers, [llength $names] nets in them routed again ($marked marked)"
}

# Fill and write
# This session never extracts parasitics, so the router's wires are written as they stand.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO patch: wrote $::env(RESULTS_DIR)/5_route.odb"
