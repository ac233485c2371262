# Slew repair on the routed database: make the swaps
#
# The swaps change no wire, and this session never extracts parasitics, so the router's wires are
# written as they stand.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
set block [ord::get_db_block]

# Swap each picked cell to its SLVT twin
set file [open $::env(RESULTS_DIR)/5_6_slew_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 611 "Slew ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
global_connect
puts "Slew ECO: $count cells swapped"
write_db $::env(RESULTS_DIR)/5_route.odb
