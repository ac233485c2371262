# Floorplan and scan check on a placed database

set failures 0
set listed_misses 0
# A level may list misses that stand until it is placed again, each with its reason, in
# <level>/floorplan_misses.txt: one line "message<TAB>reason" a miss, the message exactly as the
# check prints it. A listed miss is printed as one and not counted as a failure; any other
# message, or the same with another figure, still fails.
set listed {}
set misses_file [expr {[info exists ::env(CHECK_GRADE)] && $::env(CHECK_GRADE) ne "" ? "grade/floorplan_misses.txt" : ""}]
if {$misses_file ne "" && [file exists $misses_file]} {
  set file [open $misses_file]
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] message reason
    dict set listed $message $reason
  }
  close $file
}
proc fail {message} {
  upvar #0 failures failures listed listed listed_misses listed_misses
  if {[dict exists $listed $message]} {
    incr listed_misses
    puts "MISS (listed): $message; [dict get $listed $message]"
    return
  }
  incr failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}
proc overlap {a b} {
  return [expr {max(0, min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])) *
                max(0, min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])) > 0}]
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the flow settings and the locked limits
# A speed grade names its own settings, outline, limits and configuration (CHECK_GRADE=trp_1100). Its
# settings file includes the base's, whose values it overrides.
set grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : ""}]
set config_files [expr {$grade eq "" ? {flow/config.mk} : {flow/config.mk grade/config.mk}}]
set outline_script [expr {$grade eq "" ? "flow/outline.tcl" : "grade/outline.tcl"}]
set limits_file [expr {$grade eq "" ? "signoff/trp.limits.toml" : "signoff/$grade.limits.toml"}]
set goals_file [expr {$grade eq "" ? $limits_file : "signoff/$grade.toml"}]
set settings {}
foreach config $config_files {
  set file [open $config]
  foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*\??:?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $file
}
set file [open $limits_file]
set limits [read $file]
close $file
set file [open $goals_file]
set goals [read $file]
close $file
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  puts "FAIL: cannot read the routing layers from $limits_file"
  exit 1
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "Checking [file tail $::env(CHECK_DB)]: core [format %.3f $core_width] x [format %.3f $core_height] um"

# Outline
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.2 || $aspect > 1.3} {
  fail "core aspect ratio [format %.3f $aspect], planned 1.25 wider east-west"
} else {
  pass "core aspect ratio [format %.3f $aspect]"
}

# Die against the outline and the area goal
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set outline [exec tclsh $outline_script die]
if {[format "0 0 %.3f %.3f" [um [$die dx]] [um [$die dy]]] ne $outline} {
  fail "die [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]] um differs from $outline_script ($outline)"
}
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $goals -> die_goal]} {
  fail "cannot read the die_area_um2 goal from $goals_file"
} elseif {$die_area > $die_goal} {
  fail "die area [format %.0f $die_area] um2 exceeds the goal of $die_goal um2"
} else {
  pass "die area [format %.0f $die_area] um2, goal at most $die_goal um2"
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization > 52.0 || $utilization < 44.0} {
  fail "$report, outside 44 to 52% at placement"
} else {
  pass $report
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# Find macros
set tag {}
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_pipe([01])[./]u_tag_buffer[./]u_ram_b([01])_s([012])[./]u_macro$} $name -> pipe buffer slice]} {
    dict set tag $pipe,$buffer,$slice $inst
  } elseif {[regexp {^u_pipe([01])[./]u_warp_queue[./]u_ram[./]u_macro$} $name -> pipe]} {
    dict set queue $pipe $inst
  } elseif {[[$inst getMaster] isBlock]} {
    fail "macro $name is not in the floorplan"
  }
}
if {[dict size $tag] != 12 || [dict size $queue] != 2} {
  fail "found [dict size $tag] tag and [dict size $queue] queue macros, expected 12 and 2"
  exit 1
}

# Macros: legal, oriented and mirrored
set macros [concat [dict values $tag] [dict values $queue]]
set macro_failures $failures
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[string match *R90* [$inst getOrient]] || [string match *R270* [$inst getOrient]]} {
    fail "[$inst getName] is rotated ([$inst getOrient])"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
set edge_slack [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
foreach pipe {0 1} {
  set pins_east [expr {$pipe == 0 ? "MY" : "R180"}]
  set pins_west [expr {$pipe == 0 ? "R0" : "MX"}]
  foreach slice {0 1 2} {
    set east [dict get $tag $pipe,0,$slice]
    set west [dict get $tag $pipe,1,$slice]
    if {[$east getOrient] ne $pins_east || [$west getOrient] ne $pins_west} {
      fail "pipe $pipe slice $slice pair is [$east getOrient]/[$west getOrient], expected $pins_east/$pins_west (pins facing)"
    }
    set channel [um [expr {[[$west getBBox] xMin] - [[$east getBBox] xMax]}]]
    if {$channel < 9.0 || $channel > 12.0} {
      fail "pipe $pipe slice $slice pin channel is [format %.2f $channel] um, planned about 10"
    }
    foreach inst [list $east $west] {
      set box [$inst getBBox]
      if {($pipe == 0 && [$core yMax] - [$box yMax] > $edge_slack) || ($pipe == 1 && [$box yMin] - [$core yMin] > $edge_slack)} {
        fail "[$inst getName] is not on the [expr {$pipe == 0 ? "north" : "south"}] core edge"
      }
    }
  }
  set start [um [expr {[[[dict get $tag $pipe,0,0] getBBox] xMin] - [$core xMin]}]]
  if {$start < 12.0 || $start > 18.0} {
    fail "pipe $pipe tag row starts [format %.2f $start] um from the west core edge, planned about 15"
  }
  set inst [dict get $queue $pipe]
  set box [$inst getBBox]
  if {[$inst getOrient] ne [expr {$pipe == 0 ? "R0" : "MX"}] || [$core xMax] - [$box xMax] > $edge_slack ||
      ($pipe == 0 && [$core yMax] - [$box yMax] > $edge_slack) || ($pipe == 1 && [$box yMin] - [$core yMin] > $edge_slack)} {
    fail "[$inst getName] is not in the [expr {$pipe == 0 ? "north" : "south"}]-east corner with pins west"
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach key [dict keys $tag 0,*] {
  set upper [[dict get $tag $key] getBBox]
  set lower [[dict get $tag 1,[string range $key 2 end]] getBBox]
  if {abs([$upper xMin] - [$lower xMin]) > 1 || abs(($middle - [$lower yMax]) - ([$upper yMin] - $middle)) > $edge_slack} {
    fail "tag macro $key of pipe 1 is not the mirror image of pipe 0's"
  }
}
if {$failures == $macro_failures} {
  pass "14 macros legal, unrotated, facing in pairs, pipe 1 mirrored"
}

# Keep-outs
set keepout_failures $failures
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard [$blockage getBBox]
  }
}
foreach inst $macros {
  if {[$inst getHalo] eq "NULL"} {
    fail "[$inst getName] has no halo"
  }
}
foreach pipe {0 1} {
  foreach slice {0 1} {
    set gap_left [[[dict get $tag $pipe,1,$slice] getBBox] xMax]
    set gap_right [[[dict get $tag $pipe,0,[expr {$slice + 1}]] getBBox] xMin]
    set covered 0
    foreach box $hard {
      if {[$box xMin] <= $gap_left && [$box xMax] >= $gap_right} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "pipe $pipe gap after slice $slice has no hard blockage"
    }
  }
}
if {$soft < 6} {
  fail "$soft soft blockages, expected one at each of the six pin channels"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach blocked $hard {
    if {[overlap $box $blocked]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders standard cells lie in hard blockages or halos"
}
if {$failures == $keepout_failures} {
  pass "halos, [llength $hard] hard and $soft soft blockages, no cell inside a hard one"
}

# Pin sides from the pin order
set pin_failures $failures
source flow/pin_order.tcl
set order {}
if {[catch {read_pin_order $block $::env(TRP_PIN_ORDER)} groups]} {
  fail "cannot read the pin order: $groups"
  set groups {}
}
foreach group $groups {
  lassign $group edge layers start end ports
  foreach port $ports {
    dict set order $port [list $edge [expr {min($start, $end)}] [expr {max($start, $end)}]]
  }
}
set queue_gap [list [um [[[dict get $queue 1] getBBox] yMax]] [um [[[dict get $queue 0] getBBox] yMin]]]
set half [um [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {![dict exists $order $name]} {
    fail "port $name is not in the pin order"
    continue
  }
  lassign [dict get $order $name] edge low high
  set along [expr {$edge in {west east} ? $y : $x}]
  if {$side ne $edge || $along < $low - 0.1 || $along > $high + 0.1} {
    fail "port $name is on the $side edge at [format %.2f $along], the pin order says $edge $low to $high"
  }
  if {[string match xfer0_* $name] && ($side ne "west" || $y < $half)} {
    fail "port $name is not on the west edge's north half"
  }
  if {[string match xfer1_* $name] && ($side ne "west" || $y > $half)} {
    fail "port $name is not on the west edge's south half"
  }
  if {[string match warp* $name] && ($side ne "east" || $y < [lindex $queue_gap 0] || $y > [lindex $queue_gap 1])} {
    fail "port $name is not on the east edge between the queue macros"
  }
  if {[string match warp0_* $name] && $y < $half || [string match warp1_* $name] && $y > $half} {
    fail "port $name is on the wrong side of the center line"
  }
  if {([string match ring* $name] || [string match scan* $name] || [string match *_rst_n $name]) && $side ne "south"} {
    fail "port $name is not on the south edge"
  }
  if {$name eq "gpu_clk" && ($side ne "south" || $x > 5.0)} {
    fail "gpu_clk is not at the south-west corner"
  }
  if {[lsearch -exact {M1 M2 M3 M4 M5 M6 M7} $layer] > [lsearch -exact {M1 M2 M3 M4 M5 M6 M7} $top_layer] || $layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    fail "port $name is on $layer, above $top_layer"
  }
}
if {$failures == $pin_failures} {
  pass "[dict size $order] pins on the edges and spans of the pin order"
}

# Routing layers and supplies
set layer_failures $failures
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the limits say $top_layer"
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![$supply isSpecial]} {
    fail "supply net $net is missing"
    continue
  }
  set pin_layers {}
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne [list $top_supply_layer]} {
    fail "$net pins are on [dict keys $pin_layers], the limits say $top_supply_layer"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    fail "the $net grid has unconnected shapes or pins"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  fail "signal net [$net getName] is routed at placement"
  break
}
if {$failures == $layer_failures} {
  pass "signals up to $top_layer, supply pins on $top_supply_layer, every supply pin and grid shape connected"
}

# Scan chains
set chain_failures $failures
proc load_pins {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain == 7 ? "ring_clk" : "gpu_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain is open after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set loads [load_pins $net]
    if {[llength $loads] != 1} {
      fail "chain $chain forks or ends after $length flops ([llength $loads] scan loads)"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $next] || [dict exists $on_chain [$next getId]]} {
      fail "chain $chain reaches $next"
      break
    }
    dict set on_chain [$next getId] $chain
    set port [clock_port [$next findITerm CLK]]
    if {$port ne $expected} {
      fail "chain $chain ($expected) holds [$next getName] clocked from '$port'"
    }
    if {[clock_port [$next findITerm SE]] ne "scan_en"} {
      fail "[$next getName] has SE off scan_en"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$last ne "" && [regexp {(^|[./])stage1([.\[$_/]|$)} [$last getName]]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths $length
}
set off_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getId]]} {
    incr off_chain
  }
  if {[string match DFFHQ* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
if {$off_chain > 0} {
  fail "$off_chain scan flops are on no chain"
}
if {$failures == $chain_failures} {
  pass "8 chains of $lengths flops, one clock each, every scan flop on a chain"
}

# Bin table loop and output stages
# Each pipe's bin table loop registers (entry classes, fill masks, age order, entry tags) stay in a
# compact group, and its output stage registers at the east edge, where the warp pins are.
set group_failures $failures
set group_listed $listed_misses
set core_right [um [$core xMax]]
set loop_spans {}
set stage_depths {}
foreach pipe {0 1} {
  set loop_pattern "^u_pipe$pipe\[./\]u_bin_table\[./\](entry_live|entry_leaving|entry_fill|age_order|g_entry.*tag_q)"
  set stage_pattern "^u_pipe$pipe\[./\]u_warp_queue\[./\](head_data|second_data|warp_valid|head_valid|second_valid)"
  set loop_x {}
  set loop_y {}
  set stage_west {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp $loop_pattern $name]} {
      lappend loop_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend loop_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[regexp $stage_pattern $name]} {
      lappend stage_west [um [$box xMin]]
    }
  }
  if {[llength $loop_x] < 200 || [llength $stage_west] < 400} {
    fail "pipe $pipe: found [llength $loop_x] bin table loop and [llength $stage_west] output stage registers"
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$loop_x] - [tcl::mathfunc::min {*}$loop_x] +
                  [tcl::mathfunc::max {*}$loop_y] - [tcl::mathfunc::min {*}$loop_y]}]
  set depth [expr {$core_right - [tcl::mathfunc::min {*}$stage_west]}]
  lappend loop_spans [format %.1f $span]
  lappend stage_depths [format %.1f $depth]
  if {$span > 80.0} {
    fail "pipe $pipe: bin table loop registers span [format %.1f $span] um (half perimeter), more than 80 um"
  }
  if {$depth > 45.0} {
    fail "pipe $pipe: output stage registers reach [format %.1f $depth] um west of the core's east edge, more than 45 um"
  }
}
if {$failures == $group_failures && $listed_misses == $group_listed} {
  pass "bin table loop registers within [join $loop_spans { and }] um, output stages within [join $stage_depths { and }] um of the east edge"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
if {$listed_misses > 0} {
  puts "check_floorplan: all checks passed but $listed_misses listed misses"
} else {
  puts "check_floorplan: all checks passed"
}
