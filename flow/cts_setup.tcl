# Clock tree setup

# Estimate clock wires with M5 RC
# The platform's clock estimate (51 ohm/um) is far above M5, where the tree's long wires run.
set_wire_rc -clock -layer M5

# Take the macros off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of the registers. Their clock
# pins are disconnected here and hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::macro_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the tree"


# Copy the clock gates next to their registers
source $::env(TRP_FLOW)/gate_clone.tcl
