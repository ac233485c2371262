# Pin placement from the pin order file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_depth 0.5

# Read the pin order file
source [file join [file dirname [info script]] pin_order.tcl]
if {[catch {read_pin_order $block $::env(TRP_PIN_ORDER)} groups]} {
  utl::error FLW 201 $groups
}

# Place each group evenly along its span, on the tracks of its layers
set placed {}
foreach group $groups {
  lassign $group edge layers start end ports
  set count [llength $ports]
  set pitch [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 202 "Pin order names $port, which the design does not have."
    }
    if {[dict exists $placed $port]} {
      utl::error FLW 203 "Pin order names $port twice."
    }
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set grid [$block findTrackGrid $layer]
    set along [expr {round(($start + $index * $pitch) * $dbu)}]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin lines step
    } else {
      lassign [$grid getGridPatternX 0] origin lines step
    }
    set along [expr {($origin + round(double($along - $origin) / $step) * $step) / double($dbu)}]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] $along]
        set size [list $pin_depth $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] $along]
        set size [list $pin_depth $width]
      }
      south {
        set location [list $along [expr {[$die yMin] / double($dbu)}]]
        set size [list $width $pin_depth]
      }
      north {
        set location [list $along [expr {[$die yMax] / double($dbu)}]]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    dict set placed $port $edge
    incr index
  }
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed $name]} {
    utl::error FLW 204 "Port $name is missing from the pin order."
  }
}
puts "Placed [dict size $placed] pins from [file tail $::env(TRP_PIN_ORDER)]"
