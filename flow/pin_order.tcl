# Pin order reader

# A span end is a distance in um from the die's lower-left corner, or an anchor with an optional
# offset (top-2.5, queue_north-1.2). Anchors come from the die, the core and the queue macro's size,
# so the spans follow the outline. Pins are placed before the macros, so no anchor reads a macro's
# location.
proc pin_anchor {block edge text} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set queue_width ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram7_64x256"} {
      set queue_width [expr {[$master getWidth] / double($dbu)}]
      set queue_height [expr {[$master getHeight] / double($dbu)}]
      break
    }
  }
  if {$queue_width eq ""} {
    error "no fakeram7_64x256 queue macro in the design"
  }
  set vertical [expr {$edge in {west east}}]
  set anchors [dict create \
    bottom [expr {[$die yMin] / double($dbu)}] \
    top [expr {[$die yMax] / double($dbu)}] \
    left [expr {[$die xMin] / double($dbu)}] \
    right [expr {[$die xMax] / double($dbu)}] \
    middle [expr {($vertical ? [$die yMin] + [$die yMax] : [$die xMin] + [$die xMax]) / 2.0 / $dbu}] \
    queue_north [expr {[$core yMax] / double($dbu) - $queue_height}] \
    queue_south [expr {[$core yMin] / double($dbu) + $queue_height}] \
    queue_west [expr {[$core xMax] / double($dbu) - $queue_width}]]
  if {[string is double -strict $text]} {
    return $text
  }
  if {![regexp {^([a-z_]+)(?:([+-])([0-9.]+))?$} $text -> anchor sign offset] || ![dict exists $anchors $anchor]} {
    error "cannot read span end '$text'"
  }
  set value [dict get $anchors $anchor]
  if {$sign eq "+"} {
    set value [expr {$value + $offset}]
  } elseif {$sign eq "-"} {
    set value [expr {$value - $offset}]
  }
  return $value
}

# Read the file into groups of {edge layers start end ports}
proc read_pin_order {block path} {
  set groups {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line edge layers start end
    if {$edge ni {north south east west}} {
      error "cannot read pin order line: $line"
    }
    set start [pin_anchor $block $edge $start]
    set end [pin_anchor $block $edge $end]
    set ports {}
    foreach item [lrange $line 4 end] {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend ports "$base\[$bit\]"
        }
      } else {
        lappend ports $item
      }
    }
    lappend groups [list $edge [split $layers ,] $start $end $ports]
  }
  close $file
  return $groups
}
