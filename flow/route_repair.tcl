# Repair after detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires for both corners
# The fast corner must read the extraction too, else hold is judged on estimated wires there.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

# Read the constraints again on the routed tree
# The port budgets' reference register was chosen on the tree's estimated wires. The extraction is
# read again after the constraints, because their set_load would otherwise be timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(TRP_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

proc report_repair {label} {
  puts "Route repair: $label"
  foreach corner {slow fast} {
    puts [format "Route repair: %s corner, setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -violators
}
report_repair "routed"

# Keep the placement of every cell that is there now
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Buffer inputs that reach logic directly
# The scan stitch can join a scan input straight to its first flop.
set buffered 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in {gpu_clk ring_clk}} {
    continue
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name "port_buffer_$buffered" -net_name "port_buffer_${buffered}_net"
    puts "Route repair: buffer on input $name"
    incr buffered
  }
}

# Upsize the clock gates with slow clock pins
# A gate drives up to 24 flops directly, and 4 clock pins read 61 ps at TT against sign-off's
# 60 ps. One size up serves every gate whose flops see more than 50 ps at SS.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set upsized 0
foreach output [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == output"] {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {$worst > 50.0} {
    [[sta::sta_to_db_pin $output] getInst] swapMaster $gate_master
    incr upsized
  }
}
puts "Route repair: $upsized clock gates upsized"

# Repair slew, capacitance, setup and hold at both corners
# Both margins are 5 ps, because routing the whole block again moves slack by a few ps.
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use {HB*xp67_ASAP7_75t_L}

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "Route repair: $buffered port buffers"

# Route every signal net again from the updated guides
# On a database read back from disk, the router routes every net that has a guide, and it met the
# old wires of untouched nets as 630,000 markers. Every signal wire is therefore removed and the
# whole block routed again.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "Route repair: [llength $changed] new or resized cells, $rerouted nets routed again"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_repair_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Repair antennas on the new wires
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_repair_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb

# Report the repaired wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair.spef
}
report_repair "repaired"

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
