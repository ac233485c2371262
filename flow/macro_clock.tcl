# Macro clock pins on the register tree

# Each macro clock pin, taken off the tree before it was built, joins the register tree of its old
# net at the point whose slow-corner arrival, plus the new wire, comes nearest to the registers' mean
# less macro_clock_lead. A macro clocked that far ahead of its registers needs fewer hold buffers on
# its 50 ps hold inputs, and the lead stays inside the skew limit.
set macro_clock_lead [expr {[info exists ::macro_clock_lead] ? $::macro_clock_lead : 40.0}]
set macro_clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set macro_buffer_delay 22.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners slow]} {
      return [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
}

# Collect the buffer pins below a net that lead to registers through buffers only
proc tree_points {net} {
  set points {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set registers 1
    } elseif {[is_clock_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below [tree_points [$output getNet]]
          if {[llength $below]} {
            lappend points $iterm $output {*}$below
          }
        }
      }
    }
  }
  if {$registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points $iterm
      }
    }
  }
  return $points
}

proc point_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Estimate the M5 wire delay in ps to a 25 fF macro clock pin
proc wire_delay {length_um} {
  return [expr {1000.0 * 0.0193 * $length_um * (0.025 + 0.000086 * $length_um)}]
}

# Map tree pins from the database to the timer
set sta_pins {}
foreach pin [concat [get_pins -of_objects [get_cells -filter "ref_name =~ BUF*" *]] [all_registers -clock_pins]] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}

set by_net {}
foreach item $::macro_clock_pins {
  lassign $item pin net
  dict lappend by_net $net $pin
}

dict for {net pins} $by_net {
  # Find the registers' mean arrival and every point of the tree
  # The clocks are created on the ports, so each old net names its clock.
  set mean [mean_clock_arrival [$net getName] slow]
  set target [expr {$mean - $macro_clock_lead}]
  set points {}
  foreach iterm [tree_points $net] {
    if {![dict exists $sta_pins $iterm]} {
      continue
    }
    set arrival [slow_arrival [dict get $sta_pins $iterm]]
    if {$arrival ne ""} {
      lappend points [list $iterm $arrival]
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 501 "No clock buffer found on the tree of [$net getName]."
  }
  puts [format "Macro clock: %s mean register arrival %.1f ps, target %.1f ps, %d tree points" [$net getName] \
    $mean $target [llength $points]]

  # Join each macro where arrival and wire come nearest to the target
  foreach pin $pins {
    lassign [point_location $pin] pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach point $points {
      lassign $point iterm arrival
      lassign [point_location $iterm] x y
      set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set estimate [expr {$arrival + $macro_buffer_delay + [wire_delay $length]}]
      set cost [expr {abs($estimate - $target) + 0.5 * $length}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $iterm $estimate $length]
      }
    }
    lassign $best iterm estimate length

    # Drive the macro from a buffer of its own at the tree point, so that the long wire and the
    # 25 fF pin do not slow the other sinks of that branch.
    set name "macro_clkbuf_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $macro_clock_buffer $name]
    lassign [point_location $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block ${name}_net]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    puts [format "Macro clock: %s joins %s near %s by %s, %.0f um, estimate %.1f ps" [[$pin getInst] getName] \
      [[$iterm getNet] getName] [[$iterm getInst] getName] $name $length $estimate]
  }
}
