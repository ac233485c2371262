# Hold ECO: apply the swaps and delays to a fresh copy of the filled database
#
# The swaps change no wire. Each delay buffer is placed beside its endpoint with every other cell
# locked, the two nets that it splits are routed again, and the fill is put back. This session
# never extracts parasitics, so the router's wires are written as they stand.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(TRP_FLOW)/eco_route.tcl
set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 531 "Hold ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "Hold ECO: $count cells swapped"

set delays {}
set file [open $::env(RESULTS_DIR)/5_4_eco_delays.txt]
while {[gets $file line] >= 0} {
  if {$line ne ""} {
    lappend delays $line
  }
}
close $file

if {[llength $delays] > 0} {
  # Record where every cell stands, and lock them all
  set before {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
    }
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set dirty {}
  set index 0
  foreach delay $delays {
    lassign $delay inst_name pin_name cell x y
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 532 "Hold ECO: endpoint $inst_name/$pin_name is not in the database."
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    lappend dirty [$net getName]
    insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [$iterm getName /]]] -location [list $x $y] \
      -buffer_name eco_hold_delay_$index -net_name eco_hold_delay_${index}_net
    lappend dirty [[$iterm getNet] getName]
    puts "Hold ECO: $cell before $inst_name/$pin_name"
    incr index
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name item} $before {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $item 1]
  }
  check_placement -verbose
  set moved 0
  dict for {name item} $before {
    if {[[$block findInst $name] getLocation] ne [lindex $item 0]} {
      puts "Hold ECO: $name moved"
      incr moved
    }
  }
  if {$moved > 0} {
    utl::error FLW 533 "Hold ECO: $moved existing cells moved."
  }
  foreach name [lsort -unique $dirty] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set log_stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_5_eco_apply"}]
  eco_detailed_route $block "Hold ECO" $::env(REPORTS_DIR)/5_5_eco_drc.rpt $::env(LOG_DIR)/$log_stem.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  puts "Hold ECO: [llength $delays] delay buffers placed and routed"
}
write_db $::env(RESULTS_DIR)/5_route.odb
