# Route setup

set block [ord::get_db_block]

# Buffer inputs that reach logic directly
# The scan stitch joins some scan inputs straight to their first flop.
set buffered 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in {gpu_clk ring_clk}} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name "port_buffer_$buffered" -net_name "port_buffer_${buffered}_net"
    puts "Route setup: buffer on input $name"
    incr buffered
  }
}

puts "Route setup: $buffered port buffers"
detailed_placement
check_placement -verbose

# Repair slew after the global route with a 10% margin
# Detailed routing moved slew at FF by about 1%, and 12 pins of one 81-load net ended just over.
set ::env(SLEW_MARGIN) 10

# Repair hold after the global route to 9 ps
# A top level that times the block flat reads hold a few ps worse than the block alone, so about
# 5 ps should remain at sign-off. Detailed routing took up to 7.5 ps at FF in r19, where a margin of
# 11 ps cost 1,710 buffers on scan links and 0.3 points of utilization. The hold ECO lifts the few
# endpoints that end under 5 ps.
set ::env(HOLD_SLACK_MARGIN) 9

# Report the worst clock-pin slew behind each clock gate
# Placement parasitics miss a long route, so this only ranks the groups before the global route.
estimate_parasitics -placement
set gate_slews {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName /]] slew_max])}]
    }
  }
  lappend gate_slews [list [$inst getName] $worst]
}
foreach item [lrange [lsort -real -decreasing -index 1 $gate_slews] 0 4] {
  puts [format "Route setup: clock-pin slew %.1f ps at SS behind %s" [lindex $item 1] [lindex $item 0]]
}
