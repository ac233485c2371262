# Layout targets on a database with a clock tree
#
# Run from the repository root with TARGETS_DB set, and TARGETS_SPEF where parasitics were extracted:
# openroad -exit -no_init scripts/layout_targets.tcl

set failures 0
proc limit {name specified} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [expr {min($specified, double($::env($name)))}]
  }
  return $specified
}
proc judge {name value limit unit detail} {
  puts [format "FIGURE %s %.2f" $name $value]
  if {$value <= $limit} {
    puts [format "PASS %s %.2f %s, at most %g (%s)" $name $value $unit $limit $detail]
  } else {
    puts [format "FAIL %s %.2f %s, over %g (%s)" $name $value $unit $limit $detail]
    incr ::failures
  }
}
proc judge_least {name value least unit detail} {
  puts [format "FIGURE %s %.2f" $name $value]
  if {$value >= $least} {
    puts [format "PASS %s %.2f %s, at least %g (%s)" $name $value $unit $least $detail]
  } else {
    puts [format "FAIL %s %.2f %s, under %g (%s)" $name $value $unit $least $detail]
    incr ::failures
  }
}
proc cannot {name message} {
  puts "FAIL $name cannot be computed: $message"
  incr ::failures
}

# Limits from the requirements, which TARGETS_SLVT_PCT, TARGETS_INSERTION_PS and TARGETS_SKEW_PS
# can tighten but never relax. Utilization is judged by sign-off's goal on utilisation_pct.
set slvt_limit [limit TARGETS_SLVT_PCT 35.0]
set insertion_limit [limit TARGETS_INSERTION_PS 350.0]
set skew_limit [limit TARGETS_SKEW_PS 80.0]

# Read the database
if {![info exists ::env(TARGETS_DB)] || ![file readable $::env(TARGETS_DB)]} {
  puts "FAIL layout_targets: no readable database in TARGETS_DB"
  exit 1
}
read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "layout_targets: database $::env(TARGETS_DB)"

# Count cells
# Fill, decap and tap cells are left out of the SLVT share, because they carry no logic.
set cells 0
set slvt_cells 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  switch -glob -- [$master getType] {
    CORE_SPACER - ENDCAP* - CORE_ANTENNACELL - CORE_WELLTAP {
      continue
    }
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}

# Check the SLVT share
if {$cells == 0} {
  cannot slvt_cells_pct "the database holds no standard cell"
} else {
  judge slvt_cells_pct [expr {100.0 * $slvt_cells / $cells}] $slvt_limit % \
    "$slvt_cells *_SL of $cells standard cells without fill, decap and taps"
}

# Measure the free rows beside each close register
# The ECO revision adds about 190 gates and 14 flops to each pipe's bin table (about 24 um2). Fill and
# decap cells count as free, because an ECO removes them. TARGETS_ECO_ROOM_UM2 can raise the limit.
set room_least 80.0
if {[info exists ::env(TARGETS_ECO_ROOM_UM2)] && $::env(TARGETS_ECO_ROOM_UM2) ne ""} {
  set room_least [expr {max($room_least, double($::env(TARGETS_ECO_ROOM_UM2)))}]
}
set room_margin [expr {5 * $dbu}]
proc clipped_area {box x0 y0 x1 y1} {
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}
foreach pipe {0 1} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match "u_pipe$pipe.u_bin_table.close_data*" [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin] - $room_margin)}]
      set y0 [expr {min($y0, [$box yMin] - $room_margin)}]
      set x1 [expr {max($x1, [$box xMax] + $room_margin)}]
      set y1 [expr {max($y1, [$box yMax] + $room_margin)}]
      incr flops
    }
  }
  if {$flops == 0} {
    cannot eco_room_pipe$pipe "no close register flop u_pipe$pipe.u_bin_table.close_data*"
    continue
  }
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [clipped_area [$row getBBox] $x0 $y0 $x1 $y1]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [clipped_area [$inst getBBox] $x0 $y0 $x1 $y1]}]
  }
  set free [expr {($rows - $used) / double($dbu * $dbu)}]
  judge_least eco_room_pipe${pipe}_um2 $free $room_least um2 [format "free row area within 5 um of the %d close register flops, box %.1f %.1f %.1f %.1f um" \
    $flops [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Read the SS libraries of every threshold flavour in use
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_names {L LVT SL SLVT R RVT SRAM SRAM}
suppress_message STA 1212
foreach flavour [dict keys $flavours] {
  if {![dict exists $vt_names $flavour]} {
    cannot clock "cells of flavour $flavour have no library here"
    continue
  }
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_[dict get $vt_names $flavour]_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      cannot clock "found [llength $files] SS libraries for $group [dict get $vt_names $flavour]"
      continue
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $library_dir/$macro.lib
}

# Annotate parasitics
if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
  if {![file readable $::env(TARGETS_SPEF)]} {
    puts "FAIL layout_targets: no SPEF $::env(TARGETS_SPEF)"
    exit 1
  }
  read_spef $::env(TARGETS_SPEF)
  set parasitics "SPEF [file tail $::env(TARGETS_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/trp_func.sdc
set_propagated_clock [all_clocks]

# Remove the OCV derates, because the specification's timing budgets apply them on top of the
# insertion delay. Latency counts from the clock edge at the port's driving cell.
unset_timing_derate

# Collect gpu_clk sinks
# all_registers gives flop and macro clock pins. A clock gate is no sink and is dropped if listed.
set sinks {}
foreach pin [all_registers -clock gpu_clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set falling [llength [all_registers -fall_clock gpu_clk -clock_pins]]
if {[llength $sinks] == 0} {
  cannot gpu_clk "no flop or macro clock pin is clocked by gpu_clk"
} elseif {$falling > 0} {
  cannot gpu_clk "$falling sinks take the falling edge, which this script does not measure"
} else {
  set latest -1e30
  set earliest 1e30
  set macro_sinks 0
  set unknown 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unknown
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macro_sinks
    }
  }
  if {$unknown > 0} {
    cannot gpu_clk "$unknown of [llength $sinks] sinks have no clock arrival"
  } else {
    set detail "[llength $sinks] sinks with $macro_sinks macros, SS, $parasitics"
    judge gpu_clk_insertion_ps $latest $insertion_limit ps "latest $latest_pin, $detail"
    judge gpu_clk_skew_ps [expr {$latest - $earliest}] $skew_limit ps "earliest $earliest_pin, $detail"
  }
}

if {$failures > 0} {
  puts "layout_targets: FAIL, $failures"
  exit 1
}
puts "layout_targets: PASS"
