# Timing and size report at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# Read the slow corner, as sign-off does, with the mode's constraints
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [lindex [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach vt {LVT SLVT} {
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram7_64x256.lib
read_db $::env(REPORT_DB)

# Count port budgets from the built tree, as sign-off does, once the database has one
if {[info exists ::env(REPORT_CLOCK_TREE)] && $::env(REPORT_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Check the constraints
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
  puts "CONSTRAINT: [lindex $problem 0]"
  foreach object [lrange $problem 1 10] {
    puts "  $object"
  }
}
puts "FIGURE constraint_problems [llength $problems]"

# Count cells
set block [ord::get_db_block]
set all 0
set logic 0
set flops 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr all
  set area [expr {$area + $size}]
  if {![regexp {^(BUF|HB|TIE)} $name]} {
    incr logic
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set taps 0.0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    set taps [expr {$taps + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts "FIGURE cells $all"
puts "FIGURE logic_cells $logic"
puts "FIGURE flops $flops"
puts [format "FIGURE cell_area_um2 %.1f" $area]
puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * ($area + $taps + $macro_area) / $core_area}]]

# Report slack
puts [format "FIGURE setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "FIGURE setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "FIGURE hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1

# Report the worst paths between registers, which the port budgets do not set
puts "Worst register-to-register paths"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
