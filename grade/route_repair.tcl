# Route repair on the routed database
#
# Sign-off's rule check reads a corner spacing on M3 that the router's own check does not read:
# in run s34 on layout r44, between the ring_clk leaf net clknet_leaf_49_ring_clk and the signal
# net net7136, at (168.687, 17.883) um. Routing net7136 alone again gave the same wires (s35), so
# both nets are listed. The nets listed here lose their wires and are routed again, with every
# other wire kept, by the ECO route of flow/eco_route.tcl. A listed net that is
# missing or has no wire fails the stage, so the list cannot go stale unnoticed. This session never
# extracts parasitics, so the router's wires are written as they stand.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(TRP_FLOW)/eco_route.tcl
set block [ord::get_db_block]

set nets {net7136 clknet_leaf_49_ring_clk}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 541 "Route repair: net $name is not in the database or has no wire."
  }
}
source $::env(FASTROUTE_TCL)
set marked [eco_mark_dirty $block $nets]
puts "Route repair: $marked nets lose their wires"
eco_detailed_route $block "Route repair" $::env(REPORTS_DIR)/5_6_route_repair_drc.rpt \
  $::env(LOG_DIR)/5_6_route_repair.log
global_connect
puts "Route repair: [llength $nets] nets routed again"
write_db $::env(RESULTS_DIR)/5_route.odb
