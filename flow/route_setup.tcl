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

# Upsize the clock gates
# Each gate drives up to 24 flops with no buffer between, and ICGx4 left clock pins at 61 ps at TT
# against sign-off's 60 ps.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set upsized 0
foreach inst [$block getInsts] {
  if {[string match ICGx4_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr upsized
  }
}
puts "Route setup: $buffered port buffers, $upsized clock gates upsized"
detailed_placement
check_placement -verbose

# Repair slew after the global route with a 10% margin
# Detailed routing moved slew at FF by about 1%, and 12 pins of one 81-load net ended just over.
set ::env(SLEW_MARGIN) 10
