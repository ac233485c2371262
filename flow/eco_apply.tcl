# Hold ECO swaps

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "Hold ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "Hold ECO: $count cells swapped"
write_db $::env(RESULTS_DIR)/5_route.odb
