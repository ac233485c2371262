# Netlist from a database
#
# Run from the repository root: openroad -exit -no_init scripts/write_netlist.tcl
# with NETLIST_DB set to the database and NETLIST_FILE to the Verilog to write.

read_db $::env(NETLIST_DB)

# Leave out cells without signal pins (fill, decap, taps)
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

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances of [file tail $::env(NETLIST_DB)] in $::env(NETLIST_FILE), [llength $physical] physical-only masters left out"
