# Flat boundary timing

set library $::env(VIEWS_PLATFORM)/lib/NLDM
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_BOUNDARY)

# Read one corner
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

# Read the block flat
read_verilog $::env(VIEWS_NETLIST)
link_design trp
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
puts "boundary_paths: $corner, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"

set file [open $output w]
puts $file "# Flat boundary timing at $corner, written by scripts/boundary_paths.tcl"
puts $file "# $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)"
puts $file "# input port hold_rise hold_fall"
puts $file "# output port load min_rise max_rise min_fall max_fall min_rise_slew min_fall_slew"

# Record the hold requirement of each input
# The requirement counts from the clock edge at the clock pin, and it is the arrival at the port less
# the worst hold slack through it. The reset inputs have no hold check. A clock pin's slack is that of
# the paths it launches, and a pin held by case analysis has none, so both are marked instead.
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  if {[sta::is_clock_src $pin]} {
    puts $file "input $name clock clock"
    continue
  }
  if {[sta::pin_case_logic_value $pin] ne "X"} {
    puts $file "input $name constant constant"
    continue
  }
  set fields [list input $name]
  foreach edge {rise fall} {
    set slack [get_property $pin slack_min_$edge]
    set arrival [get_property $pin arrival_min_$edge]
    if {$slack eq "" || $arrival eq "" || abs($slack) > 1e20 || abs($arrival) > 1e20} {
      lappend fields -
    } else {
      lappend fields [format %.3f [expr {$arrival - $slack}]]
    }
  }
  puts $file [join $fields " "]
  incr count
}
puts "boundary_paths: $count inputs"

# Record the earliest and latest clock-to-output of each output at each load
# Read the parasitics again after each load, because the timer keeps the output nets as it reduced
# them for the first load. Then update the timing, because the pin properties do not.
foreach load $::env(VIEWS_LOADS) {
  set_load $load [all_outputs]
  read_spef $::env(VIEWS_SPEF)
  sta::find_timing
  set count 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set fields [list output $name $load]
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall slew_min_rise slew_min_fall} {
      set value [get_property $pin $property]
      lappend fields [expr {$value eq "" || abs($value) > 1e20 ? "-" : [format %.3f $value]}]
    }
    puts $file [join $fields " "]
    incr count
  }
  puts "boundary_paths: $count outputs at $load fF"
}
close $file
