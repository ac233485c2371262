# Hand-off views

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set prefix $::env(VIEWS_PREFIX)
read_db $::env(VIEWS_DB)

# Write the abstract and the netlists
# Fill, decap and tap cells are left out of the netlists, because they have no signal pins.
if {$step eq "physical"} {
  write_abstract_lef $views/$prefix.lef

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$prefix.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views/${prefix}_pwr.v
  puts "write_views: $prefix.lef, $prefix.v and ${prefix}_pwr.v, [llength $physical] physical-only masters left out"

  # Write the pin order
  # West and east pins count from south to north, south and north pins from west to east.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      puts "write_views: FAIL, pin [$bterm getName] has [llength $bpins] pins, not one shape"
      exit 1
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      set edge W
      set along $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge E
      set along $y
    } elseif {[$box yMin] == [$die yMin]} {
      set edge S
      set along $x
    } elseif {[$box yMax] == [$die yMax]} {
      set edge N
      set along $x
    } else {
      puts "write_views: FAIL, pin [$bterm getName] is on no edge"
      exit 1
    }
    lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
  }
  set file [open $views/${prefix}_pins.txt w]
  puts $file "# $prefix pin order, written by scripts/write_views.tcl from [file tail $::env(VIEWS_DB)]"
  puts $file "# pin edge order layer x_um y_um"
  foreach edge {W S E N} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer x y
      incr order
      puts $file [format "%s %s %d %s %.3f %.3f" $name $edge $order $layer [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    puts "write_views: ${prefix}_pins.txt, $order pins on edge $edge"
  }
  close $file
  exit 0
}

# Read one corner
set corner $::env(VIEWS_CORNER)
set library $::env(VIEWS_PLATFORM)/lib/NLDM
source $::env(VIEWS_PLATFORM)/liberty_suppressions.tcl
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

# Read parasitics ahead of the constraints
# The port budgets pick their reference register from the clock arrivals, which need the wires.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# Write the constraints of one mode
if {$step eq "sdc"} {
  read_sdc $::env(VIEWS_SDC)
  set mode $::env(VIEWS_MODE)
  write_sdc -no_timestamp $views/${prefix}_$mode.sdc
  foreach clock [all_clocks] {
    puts "write_views: ${prefix}_$mode.sdc, clock [get_name $clock] propagated [$clock is_propagated]"
  }
  exit 0
}

# Read the constraints without a driving cell
# write_timing_model would add the driving cell's delay at the clock port to every arc, so the inputs
# must be driven ideally.
set sdc [open $::env(VIEWS_SDC)]
set text [read $sdc]
close $sdc
if {[regexp -line {^\s*set_driving_cell\M} $text]} {
  puts "write_views: FAIL, $::env(VIEWS_SDC) has set_driving_cell"
  exit 1
}
read_sdc $::env(VIEWS_SDC)

# Check the input slews
# Every input must have an ideal drive, else a driving cell is still counted.
set driven 0
foreach port [all_inputs] {
  if {[get_property $port slew_max] != 0.0 || [get_property $port slew_min] != 0.0} {
    incr driven
  }
}
foreach clock {gpu_clk ring_clk} {
  puts [format "write_views: %s port slew %s ps" $clock [get_property [get_ports $clock] slew_max]]
}
if {$driven} {
  puts "write_views: FAIL, $driven inputs have a slew at $corner"
  exit 1
}

# Report a clock-to-output path next to the model
report_checks -to [get_ports warp0_valid] -format full_clock_expanded -fields {slew input_pin} \
  -digits 2 > $views/logs/${prefix}_${corner}_path.rpt
report_checks -to [get_ports warp0_valid] -path_delay min -format full_clock_expanded \
  -fields {slew input_pin} -digits 2 >> $views/logs/${prefix}_${corner}_path.rpt

# Write the timing model
write_timing_model -library_name ${prefix}_$corner -cell_name trp $views/${prefix}_$corner.lib
puts "write_views: ${prefix}_$corner.lib"
