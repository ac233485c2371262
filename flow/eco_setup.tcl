# Setup ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_setup.spef
set ::clock_tree_built 1
read_sdc $::env(TRP_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_setup.spef
}

proc report_setup {label} {
  puts [format "Setup ECO: %s, setup %.2f ps at slow, hold %.2f ps at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
report_setup "routed"

# Swap the LVT cells of each late path to SLVT
# An SLVT cell has the footprint and pins of its LVT twin, so no wire changes. Registers, clock
# gates, macros and every cell on a clock net keep their masters, because the clock tree is frozen.
set setup_margin 5.0
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
set swaps {}
set swapped {}
set hold_floor [expr {min(0.0, [sta::worst_slack -min -corner fast])}]
for {set pass 1} {$pass <= 8} {incr pass} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 2000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $swapped $name] || [dict exists $clock_cells $name]
          || [regexp {^(SDF|DFF|ICG)} $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
        continue
      }
      if {[[ord::get_db] findMaster $faster] ne "NULL"} {
        dict set cells $name $faster
      }
    }
  }
  if {[dict size $cells] == 0} {
    break
  }
  dict for {name faster} $cells {
    replace_cell [get_cells $name] $faster
    dict set swapped $name 1
    lappend swaps [list $name $faster]
  }
  report_setup "pass $pass, [dict size $cells] cells to SLVT"
}
report_setup "after [llength $swaps] swaps"
if {[sta::worst_slack -min -corner fast] < $hold_floor} {
  utl::error FLW 541 "Setup ECO: the swaps take hold at fast below [format %.2f $hold_floor] ps."
}

# Add the swaps for flow/eco_swap.tcl
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt a]
foreach swap $swaps {
  puts $file $swap
}
close $file
