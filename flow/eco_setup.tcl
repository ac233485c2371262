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

# The timer's worst slack is kept up incrementally through the swaps, and the patch stage saw it
# read -352.72 ps after many swaps where a full update read +12.58 ps, so each report times afresh.
proc report_setup {label} {
  sta::find_timing -full_update
  puts [format "Setup ECO: %s, setup %.2f ps at slow, hold %.2f ps at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
report_setup "routed"

# Swap LVT cells of the late paths to SLVT
# An SLVT cell has the footprint and pins of its LVT twin, so no wire changes. Registers, clock
# gates, macros and every cell on a clock net keep their masters, because the clock tree is frozen.
# Every swap of an existing cell counts against the ECO's bound on changed instances, so each pass
# swaps one cell a late path: the one with the largest delay on it, or a cell of the patch if one
# has at least half that delay, since the patch's cells are new. Where such passes leave a late
# path after 30 passes, every LVT cell of the late paths is swapped, as release 1.0's stage did.
set setup_margin 5.0
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
# The patch stage lists the instances that it added
set new_insts {}
set new_file [open $::env(RESULTS_DIR)/5_5_patch_new_insts.txt]
while {[gets $new_file line] >= 0} {
  if {$line ne ""} {
    dict set new_insts $line 1
  }
}
close $new_file
if {[dict size $new_insts] < 300} {
  utl::error FLW 542 "Setup ECO: the patch stage lists [dict size $new_insts] new instances."
}
proc swap_twin {master} {
  if {[regexp {^(SDF|DFF|ICG)} $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return ""
  }
  if {[[ord::get_db] findMaster $faster] eq "NULL"} {
    return ""
  }
  return $faster
}
set swaps {}
set swapped {}
set hold_floor [expr {min(0.0, [sta::worst_slack -min -corner fast])}]
set greedy_passes 30
# A faster cell shortens the short paths through it too, so a cell whose output has less than
# 25 ps of hold slack, such as a hold buffer, keeps its master in these passes
set hold_guard 25.0
for {set pass 1} {$pass <= $greedy_passes + 8} {incr pass} {
  set cells {}
  # Read every late path first: a later query of hold slack can start a search that frees the
  # paths' storage (a crash in getProperty on s22's database)
  set late {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 2000 \
      -endpoint_path_count 1] {
    set stages {}
    set last_cell ""
    set last_arrival 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[$pin is_top_level_port]} {
        set last_cell ""
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name eq $last_cell} {
        lappend stages [list $name [get_property $cell ref_name] [get_full_name $pin] \
          [expr {$arrival - $last_arrival}]]
      }
      set last_cell $name
      set last_arrival $arrival
    }
    lappend late $stages
  }
  foreach stages $late {
    set best ""
    set best_delay -1
    set best_new ""
    set best_new_delay -1
    foreach stage $stages {
      lassign $stage name master pin_name delay
      if {[dict exists $swapped $name] || [dict exists $clock_cells $name]} {
        continue
      }
      set faster [swap_twin $master]
      if {$faster eq ""} {
        continue
      }
      if {$pass > $greedy_passes} {
        dict set cells $name $faster
        continue
      }
      if {[get_property [sta::find_pin $pin_name] slack_min] < $hold_guard} {
        continue
      }
      if {$delay > $best_delay} {
        set best [list $name $faster]
        set best_delay $delay
      }
      if {[dict exists $new_insts $name] && $delay > $best_new_delay} {
        set best_new [list $name $faster]
        set best_new_delay $delay
      }
    }
    if {$best_new ne "" && $best_new_delay >= 0.5 * $best_delay} {
      set best $best_new
    }
    if {$best ne ""} {
      dict set cells {*}$best
    }
  }
  if {[dict size $cells] == 0} {
    if {$pass <= $greedy_passes && [sta::worst_slack -max -corner slow] < $setup_margin} {
      set pass $greedy_passes
      continue
    }
    break
  }
  dict for {name faster} $cells {
    replace_cell [get_cells $name] $faster
    dict set swapped $name 1
    lappend swaps [list $name $faster]
  }
  report_setup "pass $pass, [dict size $cells] cells to SLVT"
}
set existing 0
foreach swap $swaps {
  if {![dict exists $new_insts [lindex $swap 0]]} {
    incr existing
  }
}
puts "Setup ECO: [llength $swaps] cells swapped to SLVT, $existing of them existing cells"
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
