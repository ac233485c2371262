# ECO revision, post-route repair: apply the picked repairs to the routed database
#
# Reads 5_5_eco_routed.odb and the lists of flow/eco_repair_pick.tcl. The swaps change no wire.
# Each delay buffer is placed beside its endpoint with every other cell locked, the two nets that
# it splits are routed again by the ECO route of flow/eco_route.tcl, and the fill is put back. The
# nets whose wires this stage changes are written to 5_6_repair_nets.txt for make eco-wires. The
# session never extracts parasitics, so the router's wires are written as they stand.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_routed.odb 5_route.sdc
source $::env(TRP_FLOW)/eco_route.tcl
set block [ord::get_db_block]

proc read_list {path} {
  set items {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line ne ""} {
      lappend items $line
    }
  }
  close $file
  return $items
}

set swaps [read_list $::env(RESULTS_DIR)/5_6_repair_swaps.txt]
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 581 "ECO repair: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
}
puts "ECO repair: [llength $swaps] cells swapped"

set delays [read_list $::env(RESULTS_DIR)/5_6_repair_delays.txt]
set dirty {}
if {[llength $delays] > 0} {
  set before {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
    }
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set index 0
  foreach delay $delays {
    lassign $delay inst_name pin_name cell x y
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 582 "ECO repair: endpoint $inst_name/$pin_name is not in the database."
    }
    set iterm [$inst findITerm $pin_name]
    lappend dirty [[$iterm getNet] getName]
    insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [$iterm getName /]]] -location [list $x $y] \
      -buffer_name eco_repair_delay_$index -net_name eco_repair_delay_${index}_net
    lappend dirty [[$iterm getNet] getName]
    puts "ECO repair: $cell before $inst_name/$pin_name"
    incr index
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name item} $before {
    [$block findInst $name] setPlacementStatus [lindex $item 1]
  }
  check_placement -verbose
  set moved 0
  dict for {name item} $before {
    if {[[$block findInst $name] getLocation] ne [lindex $item 0]} {
      puts "ECO repair: $name moved"
      incr moved
    }
  }
  if {$moved > 0} {
    utl::error FLW 583 "ECO repair: $moved existing cells moved."
  }
  foreach name [lsort -unique $dirty] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set log_stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_6_eco_repair"}]
  eco_detailed_route $block "ECO repair" $::env(REPORTS_DIR)/5_6_repair_drc.rpt $::env(LOG_DIR)/$log_stem.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# The nets routed again: those that the delays split, and those of pins without access that an
# earlier session of this stage met
set access_file $::env(RESULTS_DIR)/5_5_eco_access.txt
if {[file exists $access_file]} {
  lappend dirty {*}[read_list $access_file]
}
set file [open $::env(RESULTS_DIR)/5_6_repair_nets.txt w]
foreach name [lsort -unique $dirty] {
  puts $file $name
}
close $file
puts "ECO repair: [llength $delays] delay buffers placed, [llength [lsort -unique $dirty]] nets routed again"
write_db $::env(RESULTS_DIR)/5_route.odb
