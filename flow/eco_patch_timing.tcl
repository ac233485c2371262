# Functional ECO timing on routed parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Read the final extraction at both corners
# This session only reads parasitics and writes no database.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_patch_timing.txt w]

proc say {report line} {
  puts "ECO timing: $line"
  puts $report $line
}

# Report the whole block
say $report [format "block: setup %.2f ps at slow, hold %.2f ps at fast" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_tns -digits 1

# Trace each scan chain back from its output to its input
# Every link runs from a QN pin, through buffers only, to the next SI pin.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set start ""
  while {$net ne "NULL" && $start eq ""} {
    foreach input [$net getBTerms] {
      if {[$input getIoType] eq "INPUT"} {
        set start [$input getName]
      }
    }
    if {$start ne ""} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {![string match scan_in* $start]} {
    utl::error FLW 513 "ECO timing: [$bterm getName] does not reach a scan input."
  }
  say $report [format "%s from %s through %d flops" [$bterm getName] $start $flops]
}

# Report the pins of the patch
# The new gates carry the prefix eco_, and the new registers are those of the plan.
set registers {}
set file [open $::env(RESULTS_DIR)/5_4_patch_plan.txt]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] kind name master
  if {$kind eq "inst" && [string match SDF* $master]} {
    lappend registers $name
  }
}
close $file
set setup 1e9
set hold 1e9
set worst_setup ""
set worst_hold ""
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && $name ni $registers} {
    continue
  }
  incr count
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {$pin_setup < $setup} {
      set setup $pin_setup
      set worst_setup [$iterm getName /]
    }
    if {$pin_hold < $hold} {
      set hold $pin_hold
      set worst_hold [$iterm getName /]
    }
  }
}
if {$count == 0} {
  utl::error FLW 510 "ECO timing: no cell of the patch is in the database."
}
say $report [format "patch: %d cells, worst setup %.2f ps at %s, worst hold %.2f ps at %s (either corner)" \
  $count $setup $worst_setup $hold $worst_hold]

close $report
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
