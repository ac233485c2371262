# Layout picture dump
#
# Usage: PICTURE_DB=X.odb PICTURE_DUMP=Y.dump openroad -no_init -exit scripts/layout_picture.tcl

proc fail {message} {
  puts "layout_picture: FAIL, $message"
  exit 1
}

foreach name {PICTURE_DB PICTURE_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(PICTURE_DB)]} {
  fail "no database $::env(PICTURE_DB)"
}

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(PICTURE_DB)"
}
set scale [expr {1.0 * [$block getDefUnits]}]

proc um_box {box} {
  global scale
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]
}

# Unit of a cell by instance name, first match wins
set unit_rules {
  {^(clkbuf_|clkload[0-9]|macro_clkbuf_|balance_)}                       clock
  {^u_pipe([01])\.u_(xfer|tag_buffer|scanner|bin_table|warp_queue)\.}  unit
  {^u_pipe[01]\.u_counters\.}                                            ring
  {^u_(ring_node|counter_link|gpu_reset|ring_reset|control_sync)\.}      ring
  {^(place|hold|input|output|wire|load_slew|port_buffer_)[0-9]+$}        buffer
}

proc cell_unit {name} {
  global unit_rules
  set name [string map {\\ ""} $name]
  foreach {pattern unit} $unit_rules {
    if {[regexp $pattern $name -> pipe module]} {
      if {$unit eq "unit"} {
        return "$module$pipe"
      }
      return $unit
    }
  }
  return flat
}

# Clock gates and every cell that drives a clock net belong to the clock tree
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set dump [open $::env(PICTURE_DUMP) w]
puts $dump "die [um_box [$block getDieArea]]"

# Dump macros and standard cells, without filler, decap and tap cells
set kept [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set type [$master getType]
  set id [$inst getId]
  if {$type eq "BLOCK"} {
    puts $dump "macro $id [$master getName] [$inst getName] [um_box [$inst getBBox]]"
    dict set kept $id 1
    dict incr counts macro
    continue
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[string match "ICG*" [$master getName]] || [drives_clock $inst]} {
    set unit clock
  } else {
    set unit [cell_unit [$inst getName]]
  }
  puts $dump "cell $id $unit [um_box [$inst getBBox]]"
  dict set kept $id 1
  dict incr counts $unit
}

# Dump signal nets as lists of cell ids
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set ids {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {[dict exists $kept $id]} {
      lappend ids $id
    }
  }
  if {[llength $ids] > 1} {
    puts $dump "net [lsort -unique -integer $ids]"
  }
}

# Group the pins by port name, first match wins
set pin_rules {
  {^xfer0_}             xfer0
  {^xfer1_}             xfer1
  {^warp0_}             warp0
  {^warp1_}             warp1
  {^(gpu|ring)_clk$}    clock
  {^(gpu|ring)_rst_n$}  reset
  {^scan_}              scan
  {^ring_}              ring
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group other
  foreach {pattern name} $pin_rules {
    if {[regexp $pattern [$bterm getName]]} {
      set group $name
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump "pin $group [$bterm getName] [um_box $box]"
      dict incr counts "pin $group"
    }
  }
}
close $dump

dict for {name count} $counts {
  puts "layout_picture: $count $name"
}
