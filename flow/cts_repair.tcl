# Timing repair after the clock tree

# Read the constraints again now that the tree exists, so that the port budgets count from the
# registers' mean clock arrival instead of the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(TRP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
