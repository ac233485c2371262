# Macro placement and keep-outs

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Tag row geometry in um
set tag_row_start 15.0
set pin_channel 10.8
set pair_gap 2.16
set halo 1.0
set mouth_depth 5.0

# Place a macro, then step it back inside the core by whole M4 pitches if place_macro snapped it past an edge
proc place_inside {inst x y orientation core} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set pitch [expr {round(0.048 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set dx 0
  set dy 0
  if {[$box yMax] > [$core yMax]} {
    set dy [expr {-$pitch * int(ceil(double([$box yMax] - [$core yMax]) / $pitch))}]
  } elseif {[$box yMin] < [$core yMin]} {
    set dy [expr {$pitch * int(ceil(double([$core yMin] - [$box yMin]) / $pitch))}]
  }
  if {[$box xMax] > [$core xMax]} {
    set dx [expr {-$pitch * int(ceil(double([$box xMax] - [$core xMax]) / $pitch))}]
  } elseif {[$box xMin] < [$core xMin]} {
    set dx [expr {$pitch * int(ceil(double([$core xMin] - [$box xMin]) / $pitch))}]
  }
  if {$dx != 0 || $dy != 0} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $dy}]
    $inst setPlacementStatus LOCKED
  }
}

# Find macros by master and instance name
set tag_macros {}
set queue_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "fakeram_256x64" &&
      [regexp {^u_pipe([01])[./]u_tag_buffer[./]u_ram_b([01])_s([012])[./]u_macro$} $name -> pipe buffer slice]} {
    dict set tag_macros $pipe,$buffer,$slice $inst
  } elseif {[$master getName] eq "fakeram7_64x256" &&
            [regexp {^u_pipe([01])[./]u_warp_queue[./]u_ram[./]u_macro$} $name -> pipe]} {
    dict set queue_macros $pipe $inst
  } else {
    utl::error FLW 101 "Macro $name ([$master getName]) is not in the floorplan."
  }
}
if {[dict size $tag_macros] != 12 || [dict size $queue_macros] != 2} {
  utl::error FLW 102 "Found [dict size $tag_macros] tag and [dict size $queue_macros] queue macros, expected 12 and 2."
}

set tag_master [[dict get $tag_macros 0,0,0] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set queue_master [[dict get $queue_macros 0] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $tag_width + $pin_channel}]

# Place tag macros
# The fakeram pins lie on the west edge, so a macro with pins east is mirrored about the y axis.
# Pipe 1 is the mirror image of pipe 0 about the horizontal center line.
foreach pipe {0 1} {
  if {$pipe == 0} {
    set y [expr {$core_top - $tag_height}]
    set pins_east MY
    set pins_west R0
  } else {
    set y $core_bottom
    set pins_east R180
    set pins_west MX
  }
  foreach slice {0 1 2} {
    set x [expr {$core_left + $tag_row_start + $slice * ($pair_width + $pair_gap)}]
    place_inside [dict get $tag_macros $pipe,0,$slice] $x $y $pins_east $core
    set x [expr {$x + $tag_width + $pin_channel}]
    place_inside [dict get $tag_macros $pipe,1,$slice] $x $y $pins_west $core
  }
}

# Place queue macros in the east corners, pins west
set x [expr {$core_right - $queue_width}]
place_inside [dict get $queue_macros 0] $x [expr {$core_top - $queue_height}] R0 $core
place_inside [dict get $queue_macros 1] $x $core_bottom MX $core

# Add halos
foreach inst [concat [dict values $tag_macros] [dict values $queue_macros]] {
  set box [$inst getBBox]
  set pad [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $pad $pad $pad $pad
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
    [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
}

# Block the gaps between back-to-back pairs, which are too narrow for logic
# Keep the pin channels soft, so that the placer leaves them to the read and write buses while
# legalization can still put hold buffers next to the macro pins.
foreach pipe {0 1} {
  set channel_bottom [expr {[[[dict get $tag_macros $pipe,0,0] getBBox] yMin] / double($dbu)}]
  set channel_top [expr {[[[dict get $tag_macros $pipe,0,0] getBBox] yMax] / double($dbu)}]
  if {$pipe == 0} {
    set mouth_bottom [expr {$channel_bottom - $mouth_depth}]
    set mouth_top $channel_top
  } else {
    set mouth_bottom $channel_bottom
    set mouth_top [expr {$channel_top + $mouth_depth}]
  }
  foreach slice {0 1 2} {
    set left_box [[dict get $tag_macros $pipe,0,$slice] getBBox]
    set right_box [[dict get $tag_macros $pipe,1,$slice] getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [expr {round($mouth_bottom * $dbu)}] \
      [$right_box xMin] [expr {round($mouth_top * $dbu)}]]
    $blockage setSoft
    if {$slice < 2} {
      set next_box [[dict get $tag_macros $pipe,0,[expr {$slice + 1}]] getBBox]
      odb::dbBlockage_create $block [$right_box xMax] [$right_box yMin] [$next_box xMin] [$right_box yMax]
    }
  }
}

# Report placement
foreach inst [concat [dict values $tag_macros] [dict values $queue_macros]] {
  set box [$inst getBBox]
  puts [format "Macro %-45s %-6s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
