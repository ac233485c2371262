# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_patch_base.odb 5_4_patch_base.sdc
# Pin the thread count, because the global placement of the patch follows it
set_thread_count 4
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

# Take out the fill
remove_fillers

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
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        utl::error FLW 504 "ECO patch: instance $first to remove is not in the database."
      }
      odb::dbInst_destroy $inst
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

proc design_cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && [$master getType] ne "BLOCK"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / 1e6}]
}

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

# Spread the new cells
# Each new cell starts at the centroid of its placed pins, and the age order's fanout drew about
# 800 of them into two 10 um squares beside pipe 0's close select. Legalized there, they filled the
# free rows to 83% with 40 pins per um2 (about 16 elsewhere), and the full route of that placement
# still held 411 markers in that spot after eleven passes. A global placement with every existing
# cell locked moves the new cells alone, towards a local density of 70%.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density 0.70
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Legalize the new cells
# Every existing cell that kept its size is locked while the placer runs, so only the new and
# the resized cells move.
legalize_new $block $before $masters
check_placement -verbose

# Buffer the long nets of the patch
# The area mapping gives some new select nets 50 loads and more on one small driver. The resizer
# cannot put a buffer before a held load (RSZ-3006), so the existing cells are released while it
# runs. Every net but the patch's own stays held, so only the patch's nets are buffered.
set released {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend released $inst
  }
}
estimate_parasitics -placement
repair_design
foreach inst $released {
  $inst setDoNotTouch 1
}
legalize_new $block $before $masters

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

# Route every signal net again
# The incremental route of r22 kept every base wire and routed only the changed nets. It left 330
# to 475 markers in each run, mostly new nets shorted against base nets that the router would not
# move without guides. So every signal wire is destroyed and the whole block gets a fresh global
# route here and the flow's own detailed route afterwards. Cells, pins and the clock tree's cells
# stay where they are, and only the wires differ from the base.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO patch: wires of $destroyed nets destroyed"
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt -congestion_iterations 30 -verbose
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

# Recover area on paths with slack
# The base leaves about 24 um2 under the utilization goal, and the new registers alone take 10 um2
# of it, so cells with setup slack to spare are sized down where they stand. Registers, clock gates,
# macros, every cell on a clock net and every cell on a port's net keep their masters. A smaller
# cell of the same row never overlaps, so nothing moves. The port cells keep the block's boundary
# as the base's views give it: r30 took the scan ports' BUFx16f and BUFx24 down to BUFx2, whose
# 38 fF wire to scan_out[0] then read 62 ps of wire delay that the timing model leaves out, and
# check_views failed.
set recover_margin 20
set recover_held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    $inst setDoNotTouch 1
    lappend recover_held $inst
  }
}
set port_cells 0
foreach net [$block getNets] {
  set port_net [expr {[llength [$net getBTerms]] > 0 && [$net getSigType] ni {POWER GROUND}}]
  if {[$net getSigType] eq "CLOCK" || $port_net} {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
      lappend recover_held [$iterm getInst]
      incr port_cells $port_net
    }
  }
}
puts "ECO patch: area recovery holds [llength [lsort -unique $recover_held]] cells, $port_cells pins of them on port nets"
set area_before [design_cell_area $block]
set recover_masters {}
foreach inst [$block getInsts] {
  dict set recover_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_margin
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch_recover.rpt

foreach inst $recover_held {
  $inst setDoNotTouch 0
}
estimate_parasitics -global_routing
report_slack "global route after area recovery"

# Delay the pins that miss hold
# The patch's pins read -18.6 ps of hold at FF on the global route, on the scan links into the new
# registers. The resizer's hold repair stops on them (RSZ-3009, the link's driver is a held scan
# flop), so a delay buffer goes in front of each such pin that has 60 ps of setup to spare, up to
# three deep, until the pin holds by the base flow's 9 ps. Every other endpoint of the block gets
# the same, because the full route moves every wire: r24 held by 1.6 ps at FF on base scan links
# that the patch never touched, and a delay buffer added after the detailed route stopped the
# router on pins without access (DRT-1231).
set delay_cell BUFx2_ASAP7_75t_L
set delay_count 0
set block_delays 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set short {}
  foreach pin $endpoints {
    set object [sta::find_pin $pin]
    if {$object eq "NULL" || $object eq ""} {
      continue
    }
    if {[get_property $object slack_min] < 9 && [get_property $object slack_max] >= 60} {
      lappend short $pin
    }
  }
  # Collect the endpoints first, because a slack query frees the path ends that the search returned.
  set short_ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 9 -group_path_count 5000 \
      -endpoint_path_count 1] {
    lappend short_ends [get_property $path endpoint]
  }
  foreach object $short_ends {
    set pin [get_full_name $object]
    if {[$object is_top_level_port] || $pin in $short || [get_property $object slack_max] < 60} {
      continue
    }
    lappend short $pin
    incr block_delays
  }
  if {[llength $short] == 0} {
    break
  }
  global_route -start_incremental
  foreach pin $short {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin $pin]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_patch_delay_$delay_count -net_name eco_patch_delay_${delay_count}_net
    incr delay_count
  }
  legalize_new $block $before $masters
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch_hold.rpt
  estimate_parasitics -global_routing
  lassign [patch_slack $endpoints] patch_setup patch_hold
  puts [format "ECO patch: hold pass %d, %d delay buffers, patch pins setup %.2f ps, hold %.2f ps" \
    $pass [llength $short] $patch_setup $patch_hold]
}
report_slack "global route after the hold delays"
puts "ECO patch: $delay_count delay buffers in all, $block_delays of them on endpoints outside the patch"

# Size the recovered drivers of slow nets up again
# The recovery reads setup slack alone. Drivers of the scan enable and reset trees have no path to
# time, so they went from up to BUFx24 down to BUFx2, and r28 left 677 ps of slew on thousands of
# pins (the limit is 320 ps). A resized cell whose output reaches a pin with more than 315 ps of
# slew at the global route, or that drives a cell passing such a slew on, goes up one size of its
# family and threshold at a time, never past its old master, which fits where it stands. The
# global route reads these slews about 6% above sign-off (677 against 639 ps in r28), so 315 ps
# at the global route is about 297 ps at sign-off, under the limit. r31's first patch, at 300 ps,
# sized 326 cells up again and ended 0.2 um2 over the utilization goal. The parasitics are
# estimated again before each pass, because the slews read in this session after the recovery
# were lower than a fresh session reads from the written database (r29: 382 ps on ICG SE pins
# whose driver this loop had left alone). The loop runs after the hold delays, because a buffer
# insertion after it stopped on an inconsistent parasitics state (EST-0104).
proc family_sizes {master_name} {
  if {![regexp {^(.*)x[0-9]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $master_name match family flavour]} {
    return [list $master_name]
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^${family}x\[0-9\]+\[a-z\]*${flavour}\$" $name] && ![string match *xp* $name]} {
        lappend sizes [list [expr {[$master getWidth] * [$master getHeight]}] $name]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $sizes] {lindex $item 1}]
}

set slew_limit 315
set restored {}
proc resized_now {inst masters} {
  set name [$inst getName]
  return [expr {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]}]
}
for {set pass 1} {$pass <= 12} {incr pass} {
  estimate_parasitics -global_routing
  set larger {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set slow 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [get_property [sta::find_pin [$iterm getName /]] slew_max] > $slew_limit} {
        set slow 1
      }
    }
    if {!$slow || $driver eq ""} {
      continue
    }
    # Take the driver, or else the resized drivers of its inputs, whose slew it passes on
    set choices [list $driver]
    if {![resized_now $driver $recover_masters]} {
      set choices {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach source [[$iterm getNet] getITerms] {
            if {[$source isOutputSignal]} {
              lappend choices [$source getInst]
            }
          }
        }
      }
    }
    foreach inst $choices {
      if {![resized_now $inst $recover_masters]} {
        continue
      }
      set name [$inst getName]
      set sizes [family_sizes [dict get $recover_masters $name]]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      set last [lsearch -exact $sizes [dict get $recover_masters $name]]
      if {$index < 0 || $last <= $index} {
        dict set larger $name [dict get $recover_masters $name]
      } else {
        dict set larger $name [lindex $sizes [expr {$index + 1}]]
      }
    }
  }
  if {[dict size $larger] == 0} {
    break
  }
  global_route -start_incremental
  dict for {name master} $larger {
    replace_cell [get_cells $name] $master
    dict set restored $name 1
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch_recover.rpt
  puts "ECO patch: area recovery, pass $pass, [dict size $larger] cells one size up for slew"
}
check_placement -verbose
estimate_parasitics -global_routing
report_slack "global route after sizing up for slew"
puts [format "ECO patch: area recovery, cell area %.2f um2 to %.2f um2 with the delay buffers, %d cells sized up again for slew" \
  $area_before [design_cell_area $block] [dict size $restored]]
report_check_types -max_slew -max_capacitance -violators

# Report the slew at the clock pins of the new registers
set clock_slew 0
foreach item $plan {
  lassign $item kind first second third
  if {$kind eq "connect" && $second eq "CLK"} {
    set object [sta::find_pin $first/CLK]
    set clock_slew [expr {max($clock_slew, [get_property $object slew_max])}]
  }
}
puts [format "ECO patch: clock pin slew of the new registers at most %.1f ps at slow" $clock_slew]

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

# Hand the global route to the flow's detailed route
write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "ECO patch: wrote $::env(RESULTS_DIR)/5_1_grt.odb"
