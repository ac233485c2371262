# Functional ECO connectivity dump

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set file [open $::env(ECO_DUMP) w]
puts "ECO dump: [$block getName] from $::env(ECO_BASE_ODB)"

# Write the pin directions of every master
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      puts $file [join [list M [$master getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [$master getType]] "\t"]
    }
  }
}

# Write the ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  puts $file [join [list B [$bterm getName] [$bterm getIoType] $net_name] "\t"]
}

# Write every instance that has logic, with its place and pins
# Fill, decap and tap cells are left out, because they carry no signal.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $file [join [list I [$inst getName] [$master getName] [$inst getPlacementStatus] $x $y \
    [$master getWidth] [$master getHeight] [$inst getOrient]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName]] "\t"]
  }
  incr count
}

# Write the nets' signal types
foreach net [$block getNets] {
  puts $file [join [list N [$net getName] [$net getSigType]] "\t"]
}
close $file
puts "ECO dump: $count instances written to $::env(ECO_DUMP)"
