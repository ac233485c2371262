# Hand-off views

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# Write the abstract and the netlists
# Fill, decap and tap cells are left out of the netlists, because they have no signal pins.
if {$step eq "physical"} {
  write_abstract_lef $views/trp.lef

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
  write_verilog -remove_cells $physical $views/trp.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views/trp_pwr.v
  puts "write_views: trp.lef, trp.v and trp_pwr.v, [llength $physical] physical-only masters left out"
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
  write_sdc -no_timestamp $views/trp_$mode.sdc
  foreach clock [all_clocks] {
    puts "write_views: trp_$mode.sdc, clock [get_name $clock] propagated [$clock is_propagated]"
  }
  exit 0
}

# Read the constraints without their driving cell
# write_timing_model would add the driving cell's delay at the clock port to every arc, and set_drive
# does not replace a driving cell. Skip set_driving_cell while the SDC is read, and drive the inputs
# ideally instead.
set skipped 0
rename ::sta::set_drive_cell_cmd ::views_set_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {args} {
  incr ::skipped
}
read_sdc $::env(VIEWS_SDC)
rename ::sta::set_drive_cell_cmd {}
rename ::views_set_drive_cell_cmd ::sta::set_drive_cell_cmd
set_drive 0 [all_inputs]
puts "write_views: set_driving_cell skipped on $skipped inputs, drive 0 on [llength [all_inputs]] inputs"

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
  -digits 2 > $views/logs/trp_${corner}_path.rpt
report_checks -to [get_ports warp0_valid] -path_delay min -format full_clock_expanded \
  -fields {slew input_pin} -digits 2 >> $views/logs/trp_${corner}_path.rpt

# Write the timing model
write_timing_model -library_name trp_$corner -cell_name trp $views/trp_$corner.lib
puts "write_views: trp_$corner.lib"
