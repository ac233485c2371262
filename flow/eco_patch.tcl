# Starvation rule patch on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_patch_base.odb 5_4_patch_base.sdc
# Pin the thread count, because the repairs follow it
set_thread_count 4
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# The timer keeps its worst slack up incrementally, and through the downsizing's trial swaps that
# reading went wrong (-352.72 ps where a full update read +12.58 ps), so each report times afresh.
proc report_slack {label} {
  sta::find_timing -full_update
  puts [format "ECO patch: %s, setup %.2f ps at slow, hold %.2f ps at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

proc patch_slack {pins} {
  set setup 1e9
  set hold 1e9
  set worst ""
  foreach pin $pins {
    set object [sta::find_pin $pin]
    if {$object eq "NULL" || $object eq ""} {
      continue
    }
    if {[get_property $object slack_max] < $setup} {
      set worst $pin
    }
    set setup [expr {min($setup, [get_property $object slack_max])}]
    set hold [expr {min($hold, [get_property $object slack_min])}]
  }
  puts "ECO patch: worst setup among [llength $pins] patch pins at $worst"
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
# The global router follows every edit from here on, so each net that the patch changes gets
# guides when the incremental route ends, and every other net keeps its wire.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Apply the edits
set counts [dict create net 0 inst 0 disconnect 0 connect 0 move 0 port 0 remove 0 drop 0]
set new_insts {}
set moved_from {}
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
      if {$kind eq "move" && [$iterm getNet] ne "NULL"} {
        dict set moved_from "$first/$second" [[$iterm getNet] getName]
      }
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
# Only the new cells are sized and buffered. An existing cell that changes size needs its nets
# routed again, and the incremental global route gave no guides to the nets of the seven drivers
# that the first run of this stage sized (FLW-0509).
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
  if {[dict exists $before $name]} {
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
puts "ECO patch: every existing cell held, [dict size $drivers] of them drive the patch's nets, $held_nets nets held"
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

proc macro_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
  }
  return $area
}

proc utilization {block} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
  return [expr {100.0 * ([design_cell_area $block] + [macro_area $block]) / $core_area}]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}
# The largest slew at the loads of a net
proc loads_slew {net} {
  set slew 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName /]] slew_max])}]
    }
  }
  return $slew
}

# The instance that now drives a load pin, to find a buffer that insert_buffer named
proc load_driver {pin_name} {
  set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 513 "ECO patch: no driver of $pin_name after the buffer."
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

# Legalize the new cells where the plan puts them
# The plan spreads the new cells over windows with room, so a global placement would only draw
# them back into the bin table's decode. Every existing cell is locked, so only new cells move.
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
# The repair works to three quarters of the slew and capacitance limits, because placement wires
# read a patch net's slew low: in r33, a NOR5xp2 of the patch that passed here drove its three loads
# at 346.9 ps once routed, against the limit of 320 ps.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25

# Give back the masters that the repair changed on existing cells, before they are held again
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster [dict get $masters $name]]
    incr restored
  }
}
puts "ECO patch: $restored existing cells that the design repair sized given their masters back"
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
    # Scan pins are timed in the shift mode, which this session does not load
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"
        && [[$iterm getMTerm] getName] ni {SI SE}} {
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
# The split-load move is left out: on r43's database it would put a buffer before the patch's loads
# of a base net whose other loads are held, which stops the resizer (RSZ-3006). Should buffering
# stop it all the same, the repair runs again with sizing and Vt swaps alone.
if {$patch_setup < $patch_margin || $patch_hold < 0} {
  if {[catch {repair_timing -setup -setup_margin $patch_margin -sequence "unbuffer,vt_swap,sizeup,buffer" \
                -max_passes 20} message]} {
    puts "ECO patch: the repair with buffering stopped ($message), repairing by sizing and Vt swaps"
    repair_timing -setup -setup_margin $patch_margin -sequence "vt_swap,sizeup" -max_passes 20
  }
  legalize_new $block $before $masters
  estimate_parasitics -placement
  lassign [patch_slack $endpoints] patch_setup patch_hold
  puts [format "ECO patch: after repair, setup %.2f ps, hold %.2f ps on the patch pins" $patch_setup $patch_hold]
}

# Keep the repairs off the base
foreach object $held {
  $object setDoNotTouch 0
}

# Delay the patch pins that miss hold
# The scan links into the new registers are short and miss hold at FF. The resizer's hold repair
# stops on them (RSZ-3009, the link's driver is a held scan flop), so a delay buffer goes in front
# of each such pin that has 60 ps of setup to spare, up to three deep, until it holds by 9 ps.
set delay_cell BUFx2_ASAP7_75t_L
set delay_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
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
  if {[llength $short] == 0} {
    break
  }
  foreach pin $short {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin $pin]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_patch_delay_$delay_count -net_name eco_patch_delay_${delay_count}_net
    lappend new_insts [load_driver $pin]
    incr delay_count
  }
  legalize_new $block $before $masters
  puts "ECO patch: hold pass $pass, [llength $short] delay buffers"
}
estimate_parasitics -placement
report_slack "placed, after the hold delays"
lassign [patch_slack $endpoints] patch_setup patch_hold
puts [format "ECO patch: patch pins after the hold delays, setup %.2f ps, hold %.2f ps" $patch_setup $patch_hold]

# Route the nets that the patch touches
# Every other net keeps its wire. A net whose pins changed loses its wire and is marked for the
# incremental global route by taking one pin off and on again, so that it gets guides. The
# detailed route of the route stage then routes only the nets without wires.
set touched {}
foreach name $new_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach item $plan {
  lassign $item kind first second third
  if {$kind eq "move"} {
    dict set touched $third 1
    set name [dict get $moved_from "$first/$second"]
    if {[$block findNet $name] ne "NULL"} {
      dict set touched $name 1
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set marked 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 0} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr marked
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt
set unguided {}
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $name
  }
}
puts "ECO patch: $marked nets routed again globally, [llength $unguided] of them without guides"

# Guide a short net that the incremental global route left without guides
# Such a net gets guides on M2 to M4 over its pins. A longer one stops the stage.
set tech [$db getTech]
foreach name $unguided {
  set net [$block findNet $name]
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
  set margin 2000
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  if {$x1 - $x0 + $y1 - $y0 > 80000} {
    utl::error FLW 509 "ECO patch: net $name spans [expr {($x1 - $x0 + $y1 - $y0) / 1000}] um and has no guides."
  }
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  foreach layer_name {M2 M3 M4} {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer $box 0
  }
  puts "ECO patch: $name had no guides after the global route, guides over its pins on M2 to M4"
}
set file [open $::env(RESULTS_DIR)/5_5_patch_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
estimate_parasitics -global_routing
report_slack "global route"
lassign [patch_slack $endpoints] patch_setup patch_hold
puts [format "ECO patch: patch pins on global route, setup %.2f ps, hold %.2f ps" $patch_setup $patch_hold]
# Strengthen the patch's drivers of slow nets on the global route
# Placement wires read a patch net's slew low: the repair above passes nets at 240 ps there, and
# in r33 a NOR5xp2 of the patch drove its loads at 346.9 ps once routed. On the global route, a new
# cell whose loads see more than 200 ps takes the smallest larger size of its function that brings
# them under 200 ps, or else its largest size; a cell with no larger size gets a buffer beside it
# that drives its loads. New cells then legalize again, and the nets of every new cell that changed
# or moved lose their guides, so that the route stage's first round routes them globally again.
set patch_slew_bound 200.0
set patch_slew_buffer BUFx4f_ASAP7_75t_L
set sizes {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(L|SL|R)$} [$master getName] -> base drive vt]} {
      dict lappend sizes "$base/$vt" $master
    }
  }
}
set new_state {}
foreach name $new_insts {
  set inst [$block findInst $name]
  dict set new_state $name [list [[$inst getMaster] getName] [$inst getLocation]]
}
set strengthened {}
set to_buffer {}
set slew_buffers 0
foreach name $new_insts {
  set inst [$block findInst $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set net [$output getNet]
  set slew [loads_slew $net]
  if {$slew <= $patch_slew_bound} {
    continue
  }
  set master [$inst getMaster]
  set larger {}
  if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(L|SL|R)$} [$master getName] -> base drive vt]} {
    foreach other [dict get $sizes "$base/$vt"] {
      if {[master_area $other] > [master_area $master] + 1e-6} {
        lappend larger [list [master_area $other] $other]
      }
    }
  }
  if {[llength $larger] > 0} {
    foreach item [lsort -real -index 0 $larger] {
      $inst swapMaster [lindex $item 1]
      if {[loads_slew $net] <= $patch_slew_bound} {
        break
      }
    }
    lappend strengthened [format "%s %s %s %.1f %.1f" $name [$master getName] [[$inst getMaster] getName] \
      $slew [loads_slew $net]]
  } else {
    lappend to_buffer [list $name [$master getName] $slew]
  }
}
# The buffers go in on placement parasitics: with the global route's loaded, the first run of this
# step stopped in this loop with EST-0104 (inconsistent parasitics state)
if {[llength $to_buffer] > 0} {
  estimate_parasitics -placement
}
foreach item $to_buffer {
  lassign $item name master_name slew
  set inst [$block findInst $name]
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [$iterm getName /]]
    }
  }
  set box [$inst getBBox]
  insert_buffer -buffer_cell $patch_slew_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name eco_patch_slew_$slew_buffers -net_name eco_patch_slew_${slew_buffers}_net
  lappend new_insts [load_driver [get_full_name [lindex $loads 0]]]
  lappend strengthened [format "%s %s buffered %.1f" $name $master_name $slew]
  incr slew_buffers
}
foreach line $strengthened {
  puts "ECO patch: slow patch net on the global route: $line"
}
if {[llength $strengthened] > 0} {
  legalize_new $block $before $masters
  set unguided_again {}
  foreach name $new_insts {
    set inst [$block findInst $name]
    if {[dict exists $new_state $name]
        && [dict get $new_state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [signal_pins $inst] {
      set net [$iterm getNet]
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        utl::error FLW 512 "ECO patch: patch net [$net getName] has a wire."
      }
      $net clearGuides
      dict set unguided_again [$net getName] 1
    }
  }
  set file [open $::env(RESULTS_DIR)/5_5_patch_nets.txt w]
  puts $file [join [lsort [dict keys $touched]] "\n"]
  close $file
  estimate_parasitics -global_routing
  puts "ECO patch: [llength $strengthened] slow patch nets strengthened ($slew_buffers buffers),\
    [dict size $unguided_again] nets of changed or moved new cells are left to the route stage's global route"
  report_slack "global route, after the strengthening"
  lassign [patch_slack $endpoints] patch_setup patch_hold
  puts [format "ECO patch: patch pins after the strengthening, setup %.2f ps, hold %.2f ps" $patch_setup $patch_hold]
}

set worst_slew 0
set worst_slew_pin ""
foreach pin $endpoints {
  set object [sta::find_pin $pin]
  if {$object ne "NULL" && $object ne "" && [get_property $object slew_max] > $worst_slew} {
    set worst_slew [get_property $object slew_max]
    set worst_slew_pin $pin
  }
}
puts [format "ECO patch: patch pins on global route, slew at most %.1f ps (%s)" $worst_slew $worst_slew_pin]

# Make room for the patch in the utilization band
# The patch needs more area than the band leaves above the base, so base cells with ample slack
# take a smaller size of the same function and Vt until the block is back under its target. The
# largest saving comes first, which puts the oversized slew and wire buffers ahead of the gates.
# It runs after the incremental global route has ended, because that route takes the wires of every
# net of a cell whose master changed in it, even of a cell that has its first master back, and gives
# them no guides. The step times the base nets on the base's routed parasitics, because placement
# wires read a long net's slew far too low (200 ps on placement wires was 327 ps routed). A cell is a
# candidate only with 100 to 900 ps of setup slack in the functional mode, because more than that
# marks a net that is constant there, such as the scan enable tree, and is timed only in shift. A
# cell on a port's net keeps its size, so that the ports' views stay as they are. A size is kept
# only if its paths keep 80 ps of setup, its nets' pins do not lose hold below 10 ps, and its load
# pins stay under 240 ps of slew (three quarters of the limit). Every net of a downsized cell is
# routed again, and a net routed again can grow: in r33 the 21-load net of a NAND2x1p5 read
# 23.29 fF on the base's wires and 24.47 fF routed, against a limit of 23.04 fF at FF. So the driver
# of each of the cell's nets must keep a quarter of its capacitance limit at both corners, and the
# loads of its input nets must also be under 240 ps. The target sits 0.005 point under the band's
# upper edge of 52.5%, since the later stages add no cell area.
set area_target 52.495
set family {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(L|SL|R)$} [$master getName] -> base drive vt]} {
      dict lappend family "$base/$vt" $master
    }
  }
}
proc net_pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName /]
  }
  return $names
}
proc pins_hold {names} {
  set hold 1e9
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF"} {
        set hold [expr {min($hold, $slack)}]
      }
    }
  }
  return $hold
}
# The driver's capacitance against its limit on a pin's net, the larger ratio of the two corners
# The figures come from the timer's capacitance check of the net. A driver without a limit (a tie
# cell) gives an empty report and a ratio of 0, and any other report that cannot be read stops the
# stage.
proc cap_ratio {pin_name} {
  set net [get_nets -of_objects [sta::find_pin $pin_name]]
  set ratio 0
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -net $net -corner $corner -no_line_splits
    set text [sta::redirect_string_end]
    if {[string trim $text] eq ""} {
      continue
    }
    set found 0
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit cap]} {
        set ratio [expr {max($ratio, $cap / $limit)}]
        set found 1
      }
    }
    if {!$found} {
      utl::error FLW 510 "ECO patch: the capacitance check of the net of $pin_name at $corner cannot be read:\n$text"
    }
  }
  return $ratio
}

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
report_slack "before the downsizing, base nets on their routed parasitics"
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name] || [$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  if {[regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|DECAP|FILL|TIE|HB)} [$master getName]]} {
    continue
  }
  if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(L|SL|R)$} [$master getName] -> base drive vt]} {
    continue
  }
  set skip 0
  set output ""
  foreach iterm [signal_pins $inst] {
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $new_nets [$net getName]]
        || [llength [$net getBTerms]] > 0} {
      set skip 1
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$skip || $output eq ""} {
    continue
  }
  set setup [get_property [sta::find_pin [$output getName /]] slack_max]
  if {$setup eq "INF" || $setup < 100 || $setup > 900} {
    continue
  }
  set smaller {}
  foreach other [dict get $family "$base/$vt"] {
    if {[master_area $other] < [master_area $master] - 1e-6} {
      lappend smaller [list [master_area $other] $other]
    }
  }
  if {[llength $smaller] == 0} {
    continue
  }
  set smaller [lsort -real -index 0 $smaller]
  set saving [expr {[master_area $master] - [lindex $smaller 0 0]}]
  lappend candidates [list $saving $name [lmap item $smaller {lindex $item 1}]]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "ECO patch: [llength $candidates] base cells could take a smaller size, utilization [format %.4f [utilization $block]]%"

set downsized {}
set cap_share 0.75
set skipped_inputs 0
set cap_violations [sta::max_capacitance_violation_count]
foreach candidate $candidates {
  if {[utilization $block] <= $area_target} {
    break
  }
  lassign $candidate saving name smaller
  set inst [$block findInst $name]
  set original [$inst getMaster]
  set output ""
  set names {}
  foreach iterm [signal_pins $inst] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
    lappend names {*}[net_pin_names [$iterm getNet]]
  }
  set inputs_fit 1
  foreach iterm [signal_pins $inst] {
    if {![$iterm isOutputSignal] && ([cap_ratio [$iterm getName /]] > $cap_share
        || [loads_slew [$iterm getNet]] > 240.0)} {
      set inputs_fit 0
    }
  }
  if {!$inputs_fit} {
    incr skipped_inputs
    continue
  }
  set hold_floor [expr {min(10.0, [pins_hold $names])}]
  set slew_floor [expr {max(240.0, [loads_slew [$output getNet]])}]
  set kept ""
  foreach master $smaller {
    $inst swapMaster $master
    set setup [get_property [sta::find_pin [$output getName /]] slack_max]
    if {$setup >= 80 && [pins_hold $names] >= $hold_floor && [loads_slew [$output getNet]] <= $slew_floor
        && [cap_ratio [$output getName /]] <= $cap_share
        && [sta::max_capacitance_violation_count] <= $cap_violations} {
      set kept $master
      break
    }
  }
  if {$kept eq ""} {
    $inst swapMaster $original
    continue
  }
  lappend downsized "$name [$original getName] [$kept getName]"
}
puts [format "ECO patch: %d base cells take a smaller size, utilization %.4f%% (target %.3f%%)" \
  [llength $downsized] [utilization $block] $area_target]
puts "ECO patch: $skipped_inputs candidates kept their size for the capacitance or slew of an input net"
if {[utilization $block] > $area_target} {
  utl::error FLW 511 "ECO patch: the downsizing ends at [format %.4f [utilization $block]]%, over the target."
}
set file [open $::env(REPORTS_DIR)/5_5_patch_downsized.txt w]
puts $file [join $downsized "\n"]
close $file
report_slack "after the downsizing, base nets on their routed parasitics"
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1 -fields {fanout cap slew}
set short 0
set worst_output 1e9
foreach line $downsized {
  foreach iterm [signal_pins [$block findInst [lindex $line 0]]] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin [$iterm getName /]] slack_max]
      set worst_output [expr {min($worst_output, $slack)}]
      if {$slack < 80} {
        incr short
      }
    }
  }
}
puts [format "ECO patch: %d downsized cells under 80 ps of setup at their output, worst %.2f ps" \
  $short $worst_output]
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1 -fields {fanout cap slew}

# Take the wires of the downsized cells' nets
# The route stage routes every net without wires globally in a session of its own, since the
# global router gives guides only to nets without wires.
set downsized_nets {}
foreach line $downsized {
  foreach iterm [signal_pins [$block findInst [lindex $line 0]]] {
    dict set downsized_nets [[$iterm getNet] getName] 1
  }
}
dict for {name unused} $downsized_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set file [open $::env(RESULTS_DIR)/5_5_patch_downsized_nets.txt w]
puts $file [join [lsort [dict keys $downsized_nets]] "\n"]
close $file
puts "ECO patch: [dict size $downsized_nets] nets of downsized cells are left to the route stage's global route"


# Report the utilization, as sign-off counts it
puts [format "ECO patch: cell area %.2f um2, macros %.2f um2, utilization %.4f%%" [design_cell_area $block] \
  [macro_area $block] [utilization $block]]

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
# List the new instances, for the setup stage after the route
set file [open $::env(RESULTS_DIR)/5_5_patch_new_insts.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts $file [$inst getName]
  }
}
close $file
set report [open $::env(REPORTS_DIR)/5_5_patch_moved.txt w]
foreach name $moved {
  puts $report "moved $name"
}
foreach line $resized {
  puts $report "resized $line"
}
close $report
puts "ECO patch: [llength $moved] existing instances moved (at most 400), [llength $resized] resized, [expr {[llength $moved] + [llength $resized]}] changed in all"
if {[llength $moved] > 400} {
  utl::error FLW 508 "ECO patch: [llength $moved] existing instances moved, more than 400."
}

report_checks -path_delay max -corner slow -group_path_count 1 -digits 1 -fields {fanout cap slew}

# Hand the global route to the flow's detailed route
write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "ECO patch: wrote $::env(RESULTS_DIR)/5_1_grt.odb"
