# ECO revision, post-route repair: pick the repairs on the routed database
#
# The route stage of the ECO revision leaves its database as 5_5_eco_routed.odb. This session
# extracts its wires, as sign-off does, and lists two kinds of repair for flow/eco_repair.tcl:
# - A pin whose slew at SS comes within slew_margin of its limit: the cell that drives its net
#   takes its SLVT twin, which has the same footprint and pins, so no wire changes. Clock nets
#   are left out, since the clock tree is frozen, and so are registers, clock gates and drivers
#   that are SLVT already. Such a pin fails the stage only if it is over the limit itself.
# - An endpoint whose hold slack at FF is under hold_margin: a delay buffer goes in front of its
#   pin, where its setup slack at SS is at least setup_room, as the base revision's hold ECO does.
# Each repair is tried here, on the extracted wires and without the delay buffers' new wires. A
# near-miss that neither repair mends, or a repair that leaves a slack under zero, fails the stage.
# The session writes no database, because its extraction changes how some M2 stubs are stored
# (run s06 of the base revision's hold ECO).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_repair.spef
set ::clock_tree_built 1
read_sdc $::env(TRP_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_repair.spef
}
set block [ord::get_db_block]

proc report_repair {label} {
  sta::find_timing -full_update
  puts [format "ECO repair: %s, setup %.2f ps at slow, hold %.2f ps at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
report_repair "routed"

# The library's slew limit, 320 ps, applies at every pin; the SDC sets none
set slew_limit 320.0
set slew_margin 5.0
set hold_margin 5.0
set setup_room 60.0
set delay_cell BUFx2_ASAP7_75t_L

# Read the pins whose slew comes within the margin of the limit
# The limit is tightened by the margin for this session, and the report of its violators is read.
# A line of the report that is neither a header nor a pin fails the stage. Ports are left out,
# because the limit is the cells' own, as in the speed grade's slew repair.
proc near_slew_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -corner slow -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line] \
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line match pin pin_limit slew slack]} {
      utl::error FLW 571 "ECO repair: cannot read the slew report line '$line'."
    }
    # A port has no cell of its own whose limit applies, so it is only shown
    if {[string first / $pin] < 0} {
      puts "ECO repair: port $pin reads $slew ps at slow, left out"
      continue
    }
    lappend pins [list $pin $slew]
  }
  return $pins
}

set swaps {}
set near [near_slew_pins [expr {$slew_limit - $slew_margin}]]
puts "ECO repair: [llength $near] pins within $slew_margin ps of the slew limit at slow"
foreach item $near {
  lassign $item pin_name slew
  # The report prints names without the escapes that get_pins needs for their brackets
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    utl::error FLW 578 "ECO repair: cannot find the pin $pin_name of the slew report."
  }
  set net [get_nets -of_objects $pin]
  set db_net [[sta::sta_to_db_pin $pin] getNet]
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "ECO repair: $pin_name reads $slew ps on the clock net [get_full_name $net], which is frozen, no swap"
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 573 "ECO repair: the net of $pin_name has [llength $driver] drivers."
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {[dict exists $swaps $name]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|ICG)} $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    puts "ECO repair: $pin_name reads $slew ps and its driver $name ($master) has no faster twin, no swap"
    continue
  }
  replace_cell $cell $faster
  dict set swaps $name $faster
  puts [format "ECO repair: %s (%s) to %s for %s at %.2f ps" $name $master $faster $pin_name $slew]
}
set left [near_slew_pins $slew_limit]
if {[llength $left] > 0} {
  utl::error FLW 575 "ECO repair: [llength $left] pins stay over the slew limit after the swaps, first [lindex $left 0]."
}
foreach item $near {
  lassign $item pin_name slew
  puts [format "ECO repair: %s reads %.2f ps after the swaps" $pin_name \
    [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slew_max]]
}
report_repair "after [dict size $swaps] swaps"

# Delay the endpoints under the hold margin
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  lappend endpoints [get_property $path endpoint]
}
puts "ECO repair: [llength $endpoints] endpoints under $hold_margin ps at fast"
set delays {}
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set hold [get_property $endpoint slack_min]
  set setup [get_property $endpoint slack_max]
  if {$setup < $setup_room} {
    utl::error FLW 576 [format "ECO repair: %s holds by %.2f ps with only %.2f ps of setup." $name $hold $setup]
  }
  set iterm [sta::sta_to_db_pin $endpoint]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set index [llength $delays]
  insert_buffer -buffer_cell $delay_cell -load_pins [list $endpoint] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_repair_delay_$index -net_name eco_repair_delay_${index}_net
  puts [format "ECO repair: delay before %s, hold %.2f ps before and %.2f ps after without the new wires, setup %.2f ps" \
    $name $hold [get_property $endpoint slack_min] [get_property $endpoint slack_max]]
  lappend delays [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $delay_cell \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
report_repair "after [llength $delays] delays, without their wires"
if {[sta::worst_slack -max -corner slow] < 0 || [sta::worst_slack -min -corner fast] < 0} {
  utl::error FLW 577 "ECO repair: the repairs leave a slack under zero."
}

set file [open $::env(RESULTS_DIR)/5_6_repair_swaps.txt w]
dict for {name master} $swaps {
  puts $file [list $name $master]
}
close $file
set file [open $::env(RESULTS_DIR)/5_6_repair_delays.txt w]
foreach delay $delays {
  puts $file $delay
}
close $file
