# Slew repair on the routed database: pick the swaps
#
# This session extracts parasitics, which changes the database, so it only writes the swaps.
# grade/slew_apply.tcl makes them on a fresh copy.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_slew.spef
set ::clock_tree_built 1
read_sdc $::env(TRP_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_slew.spef
}

proc report_slew_eco {label} {
  puts [format "Slew ECO: %s, setup %.2f ps at slow, hold %.2f ps at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
report_slew_eco "routed"

# Find the pins near the kit's slew limit at slow
# The flow's extraction reads a few ps under sign-off's, so a pin within 10 ps of the kit's 320 ps
# counts as over. Ports are left out, because the limit is the cells' own.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set pins [slew_violators 310]
puts "Slew ECO: [llength $pins] pins within 10 ps of the limit at slow"

# Swap each such net's driver to the SLVT cell of the same size
# The SLVT cell has the same footprint and pins, so no wire changes. A swap stands only where no
# setup or hold slack falls below zero.
set block [ord::get_db_block]
set swaps {}
foreach name [lsort -unique $pins] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
    set driver $candidate
  }
  if {$driver eq ""} {
    puts "Slew ECO: $name has no driving cell"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set faster [regsub {_(L|R)$} $master {_SL}]
  if {$faster eq $master || [[ord::get_db] findMaster $faster] eq "NULL"} {
    puts "Slew ECO: [get_full_name $inst] ($master) has no SLVT twin"
    continue
  }
  set before [get_property $pin slew_max]
  replace_cell $inst $faster
  if {[sta::worst_slack -max -corner slow] < 0 || [sta::worst_slack -min -corner fast] < 0} {
    replace_cell $inst $master
    puts "Slew ECO: [get_full_name $inst] kept as $master, its swap breaks a slack"
    continue
  }
  lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $faster]
  puts [format "Slew ECO: %s %s to %s, %s from %.1f to %.1f ps" [get_full_name $inst] $master $faster $name \
    $before [get_property $pin slew_max]]
}
report_slew_eco "after [llength $swaps] swaps"

# Fail if a pin is still over the kit's limit
set over [slew_violators 320]
if {[llength $over] > 0} {
  utl::error FLW 601 "Slew ECO: [llength $over] pins remain over the slew limit: [join $over { }]"
}

# Write the swaps for grade/slew_apply.tcl
set file [open $::env(RESULTS_DIR)/5_6_slew_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
