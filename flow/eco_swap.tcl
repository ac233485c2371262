# Setup ECO: apply the SLVT swaps to the filled database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Swap each listed cell to its faster twin
# The twin has the same footprint and pins, so no wire changes.
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 561 "Setup ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "Setup ECO: $count cells swapped to SLVT"
write_db $::env(RESULTS_DIR)/5_route.odb
