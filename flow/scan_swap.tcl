# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 301 "scan_en drives nothing, so the scan flops have no enable."
}

# Collect flops
# DFFASRHQNx1 has no scan twin, so the reset synchronizer stays off the chains.
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$vt"]
  } elseif {[string match DFFASRHQN* $master]} {
    incr kept
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    utl::error FLW 302 "[$inst getName] is a $master, which has no scan swap here."
  }
}

# Swap each flop, keeping its name and nets
# OpenROAD's scan_replace crashes on this platform, so the swap is done here. SI stays open until
# the chains are stitched after global placement.
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 303 "Master $scan_name is not loaded."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

puts "Scan swap: [llength $flops] flops swapped to SDFH, $kept reset synchronizer flops kept off the chains"

# Read the constraints again
# Exceptions that named pins of the swapped flops have lost those pins and would now match every path
# from their clock, so they are removed before the constraints are read again.
foreach clock [all_clocks] {
  unset_path_exceptions -from $clock
  unset_path_exceptions -hold -from $clock
}
read_sdc $::env(TRP_SDC_FILE)

