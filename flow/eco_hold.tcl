# Hold ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
# The constraints are read again on the routed tree, because the port budgets' reference register
# was chosen on estimated wires, and the extraction again after them, because of their set_load.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
set ::clock_tree_built 1
read_sdc $::env(TRP_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc report_eco {label} {
  puts [format "Hold ECO: %s, setup %.2f ps at slow, hold %.2f ps at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
report_eco "routed"

# Delay the launching clock gate of each near-miss
# A hold miss after routing sits on a scan link between two copies of one clock gate. The launching
# gate is swapped to the LVT cell of the same size, which has the same footprint and pins, so no
# wire changes and its flops are clocked a few ps later. A swap stands only where the endpoint
# then holds, no slack falls below zero and its flops' clock slew stays under 70 ps at SS.
set hold_margin 5.0
set swapped 0
set swaps {}
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  lappend endpoints [list [get_property $path endpoint] [get_property $path startpoint]]
}
puts "Hold ECO: [llength $endpoints] endpoints under $hold_margin ps at fast"
foreach item $endpoints {
  lassign $item endpoint startpoint
  if {[catch {get_cells -of_objects $startpoint} launch] || [llength $launch] != 1} {
    continue
  }
  set clock_pin [get_pins -of_objects $launch -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set gate ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG*_ASAP7_75t_SL [get_property $cell ref_name]]} {
      set gate $cell
    }
  }
  if {$gate eq ""} {
    puts "Hold ECO: [get_full_name $endpoint] has no swappable clock gate at its launch"
    continue
  }
  set master [get_property $gate ref_name]
  set hold_before [sta::worst_slack -min -corner fast]
  replace_cell $gate [regsub {_SL$} $master {_L}]
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] \
    -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set endpoint_slack [get_property $endpoint slack_min]
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  if {$endpoint_slack >= $hold_margin && $setup >= 0 && $hold >= min($hold_before, $hold_margin) && $slew < 70.0} {
    puts [format "Hold ECO: %s to LVT, %s holds by %.2f ps, clock slew %.1f ps" [get_full_name $gate] \
      [get_full_name $endpoint] $endpoint_slack $slew]
    set output [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "direction == output"]]
    lappend swaps [list [[$output getInst] getName] [get_property $gate ref_name]]
    incr swapped
  } else {
    replace_cell $gate $master
    puts [format "Hold ECO: %s kept, %s would hold by %.2f ps, setup %.2f ps, clock slew %.1f ps" \
      [get_full_name $gate] [get_full_name $endpoint] $endpoint_slack $setup $slew]
  }
}
report_eco "after $swapped swaps"

# Delay the data of what the swaps leave under the margin
# A path from an input port has no launching gate, and a swap can leave another endpoint short.
# Where the endpoint has setup to spare at SS, a buffer goes in front of its pin; flow/eco_apply.tcl
# places and routes it. It is tried here on the extracted wires, without the new nets' wires,
# which reads its gain a few ps low.
set delay_cell BUFx2_ASAP7_75t_L
set setup_room 60.0
set delays {}
set block [ord::get_db_block]
foreach item $endpoints {
  lassign $item endpoint startpoint
  set name [get_full_name $endpoint]
  set hold [get_property $endpoint slack_min]
  set setup [get_property $endpoint slack_max]
  if {$hold >= $hold_margin} {
    continue
  }
  if {$setup < $setup_room} {
    puts [format "Hold ECO: %s holds by %.2f ps and has %.2f ps of setup, no delay" $name $hold $setup]
    continue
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
    -buffer_name eco_hold_delay_$index -net_name eco_hold_delay_${index}_net
  puts [format "Hold ECO: delay before %s, hold %.2f ps before and %.2f ps after without the new wires, setup %.2f ps" \
    $name $hold [get_property $endpoint slack_min] [get_property $endpoint slack_max]]
  lappend delays [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $delay_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
report_eco "after [llength $delays] delays, without their wires"

# Write the swaps and delays for flow/eco_apply.tcl
# The database of this session is not written, because its extraction changed how some 3 nm M2
# stubs are stored, and the GDS then lacked them (run s06).
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
set file [open $::env(RESULTS_DIR)/5_4_eco_delays.txt w]
foreach delay $delays {
  puts $file $delay
}
close $file
