# Timing repair after the clock tree

# Read the constraints again now that the tree exists, so that the port budgets count from the
# registers' mean clock arrival instead of the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(TRP_SDC_FILE)
estimate_parasitics -placement

# Balance the ungated registers and hang the macros on the register tree
source $::env(TRP_FLOW)/clock_balance.tcl
estimate_parasitics -placement
source $::env(TRP_FLOW)/macro_clock.tcl
estimate_parasitics -placement

# Repair setup and hold at both corners
# The delay cells are freed for hold repair only, because one of them replaces two or three of the
# smallest buffers on a scan link or a macro input.
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing_helper -setup
repair_timing_helper -hold
set_dont_use {HB*xp67_ASAP7_75t_L}
detailed_placement
check_placement -verbose

# Give the root nets double spacing
# A root net runs between the builder's own buffers, ahead of every clock gate, register and macro.
# The wires keep their width, because the kit forbids M4 to M6 widths that are an even multiple of
# the minimum (M4.W.3), and double-width wires also broke the rectangle-only rule at their vias.
create_ndr -name clock_root -spacing {*2}
set root_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set root 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match clkbuf_* [$inst getName]] || [string match *leaf* [$inst getName]]} {
      set root 0
    }
  }
  if {$root && ([string match *_gpu_clk* [$net getName]] || [string match *_ring_clk* [$net getName]])} {
    assign_ndr -ndr clock_root -net [$net getName]
    incr root_nets
  }
}
puts "Clock tree: $root_nets root nets with double spacing"
global_connect
