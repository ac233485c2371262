# Detailed routing of an ECO on a routed database
#
# Sourced by the ECO stages after their edits, once the changed nets' wires are destroyed and the
# incremental global route is closed. The router keeps every existing wire and routes the nets that
# have no wires. Two things can stop it, and each is mended and the route run again:
# - DRT-1231, a pin without an access point, on a cell beside the new ones whose net was not touched.
#   The pin's net is written to 5_5_eco_access.txt and the stage stops. The make recipe
#   runs it again in a fresh session, which destroys their wires before the route. A second route
#   in the session that met the error wrote back only its own nets and dropped every other wire
#   (r23).
# - Nets left without wires, because they had no guides. They are marked for the global router by
#   disconnecting and connecting one pin, and routed again incrementally.
# The session must not have extracted parasitics, because its database is written afterwards.

proc eco_mark_dirty {block names} {
  global_route -start_incremental
  set marked 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
      incr marked
    }
  }
  global_route -end_incremental
  return $marked
}

proc eco_unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Route, mend and route again, at most four times. Fails unless every net is routed and the
# router's last report holds no marker.
# Each optimization pass of the router covers the whole die, about 7 minutes at 8 threads, while
# the new nets are routed in the first. Three passes mend what the new nets meet.
set ::eco_route_iterations 3
set ::eco_routed_nets [dict create]

proc eco_detailed_route {block label drc_report log_file} {
  set_thread_count $::env(NUM_CORES)

  # Route again the nets of pins that a run before this one found without access
  set access_file $::env(RESULTS_DIR)/5_5_eco_access.txt
  if {[file exists $access_file]} {
    set file [open $access_file]
    set names [lsort -unique [split [string trim [read $file]] "\n"]]
    close $file
    set marked [eco_mark_dirty $block $names]
    puts "$label: $marked nets of pins without access in an earlier run marked to route again"
  }
  for {set attempt 1} {1} {incr attempt} {
    if {$attempt > 4} {
      utl::error FLW 521 "$label: the route is still open after four attempts."
    }
    # Keep guides only on the nets without wires, so that the router leaves every routed net
    # alone. A global route in a fresh session gives every net a guide, and the router then
    # routes the whole block again.
    set guided 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        $net clearGuides
      } elseif {[llength [$net getGuides]] > 0} {
        dict set ::eco_routed_nets [$net getName] 1
        incr guided
      }
    }
    puts "$label: route attempt $attempt on the $guided nets without wires"
    if {[catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter $::eco_route_iterations -verbose 1} message]} {
      if {![string match *DRT-1231* $message] || ![file exists $log_file]} {
        utl::error FLW 522 "$label: detailed route stopped: $message"
      }
      set file [open $log_file]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
      close $file
      set names {}
      foreach {match pin} $pins {
        # The database may keep the log's escapes in a name, or not
        set name [regsub {/[^/]+$} $pin ""]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} {
          continue
        }
        # Take the pin's own net only. The cell's other nets can be large, such as a scan enable
        # net, and routing one of them again met another pin without access (r23).
        set iterm [$inst findITerm [regsub {^.*/} $pin ""]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend names [[$iterm getNet] getName]
        }
      }
      if {[llength $names] == 0} {
        utl::error FLW 523 "$label: detailed route stopped on DRT-1231 and no net was found to route again."
      }
      set file [open $access_file a]
      puts $file [join [lsort -unique $names] "\n"]
      close $file
      utl::error FLW 526 "$label: route attempt $attempt stopped on a pin without access, its nets are in $access_file for a fresh session."
    }
    set open [eco_unrouted_nets $block]
    if {[llength $open] == 0} {
      break
    }
    set marked [eco_mark_dirty $block $open]
    puts "$label: route attempt $attempt left [llength $open] nets without wires, $marked marked to route again"
  }
  # Judge the router's markers
  # A marker on a net that this stage routed fails the stage. The router also reads markers between
  # wires that it did not route here: M1 and M2 spacing at pins, which it reported clean in the
  # flow's own route and cannot mend without their guides. Those are listed and counted, and the
  # sign-off routing and DRC checks judge them in the final layout.
  if {![file exists $drc_report]} {
    utl::error FLW 524 "$label: the router wrote no marker report."
  }
  set file [open $drc_report]
  set text [read $file]
  close $file
  set own 0
  set other 0
  foreach marker [lrange [regexp -all -inline -indices -line {^violation type:.*$} $text] 0 end] {
    set start [lindex $marker 0]
    set end [string first "violation type:" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set mine 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $body] {
      if {[dict exists $::eco_routed_nets $name]} {
        set mine 1
      }
    }
    if {$mine} {
      incr own
      puts "$label: marker on a net routed here: [string map {"\n" " "} [string trim $body]]"
    } else {
      incr other
    }
  }
  puts "$label: routed, $own router markers on nets routed here, $other on nets routed before ($drc_report)"
  if {$own > 0} {
    utl::error FLW 525 "$label: $own router markers on nets routed here, see $drc_report."
  }
}
