# Timing and size report

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# Read one corner, the slow one unless REPORT_CORNER names another, with the mode's constraints
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [lindex [glob $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach vt {LVT SLVT} {
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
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
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  if {[info exists ::clock_tree_built]} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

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

# Report insertion delay and skew over register and macro clock pins
# Latency is the mean of early and late arrival of the rising edge, as the port budgets count it.
if {[info exists ::clock_tree_built]} {
  set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  set sinks [lsort -unique [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $macros -filter "name == clk"]]]
  foreach clock {gpu_clk ring_clk} {
    set latencies {}
    set late {}
    foreach pin $sinks {
      set vertex [lindex [$pin vertices] 0]
      dict for {name corners} [::clock_arrival::at_vertex $vertex rise 1] {
        if {$name eq $clock} {
          lappend latencies [sta::time_sta_ui [lindex [dict values $corners] 0]]
        }
      }
      dict for {key time} [::clock_arrival::edges $vertex rise max] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          lappend late [sta::time_sta_ui $time]
        }
      }
    }
    if {[llength $latencies] == 0} {
      continue
    }
    set latencies [lsort -real $latencies]
    puts [format "FIGURE %s_sinks %d" $clock [llength $latencies]]
    puts [format "FIGURE %s_insertion_ps %.1f" $clock [tcl::mathfunc::max {*}$late]]
    puts [format "FIGURE %s_latency_min_ps %.1f" $clock [lindex $latencies 0]]
    puts [format "FIGURE %s_latency_max_ps %.1f" $clock [lindex $latencies end]]
    puts [format "FIGURE %s_skew_ps %.1f" $clock [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  }
  foreach macro $macros {
    set vertex [lindex [[get_pins -of_objects $macro -filter "name == clk"] vertices] 0]
    dict for {name corners} [::clock_arrival::at_vertex $vertex rise 1] {
      puts [format "MACRO %s %s %.1f" [get_full_name $macro] $name [sta::time_sta_ui [lindex [dict values $corners] 0]]]
    }
  }
}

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
