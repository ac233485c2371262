# Setup paths by class: every failing endpoint of a layout at one corner, sorted into the classes of
# the speed grade's first timing report, with the count, the worst slack and the worst path's report
# of each class.
# Runs in openroad. Environment:
#   CLASSES_LIBS   Liberty files of the corner (sign-off's copies, whose clock gates are timed)
#   CLASSES_ODB    the database
#   CLASSES_SPEF   sign-off's extraction of that database, or empty to estimate placement parasitics
#   CLASSES_SDC    the functional constraints
#   CLASSES_OUT    the report to write
#   CLASSES_PLACED 1 for a placed database: clocks stay ideal and wires are estimated
#   CLASSES_SLACK  also list endpoints below this slack in ps, to show near-critical classes (default 0)
# It fails if a file is missing or a tool step fails; endpoints that fit no named class are "anything else".

foreach var {CLASSES_LIBS CLASSES_ODB CLASSES_SDC CLASSES_OUT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { puts stderr "path_classes: $var is not set"; exit 1 }
}
set placed [expr {[info exists ::env(CLASSES_PLACED)] && $::env(CLASSES_PLACED) eq "1"}]
set limit [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0}]
set spef [expr {[info exists ::env(CLASSES_SPEF)] ? $::env(CLASSES_SPEF) : ""}]
foreach file [concat $::env(CLASSES_LIBS) [list $::env(CLASSES_ODB) $::env(CLASSES_SDC)] $spef] {
  if {![file readable $file]} { puts stderr "path_classes: $file is missing"; exit 1 }
}

suppress_message STA 1212
foreach lib $::env(CLASSES_LIBS) { read_liberty $lib }
read_db $::env(CLASSES_ODB)
if {$placed} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  if {$spef eq ""} { puts stderr "path_classes: a routed database needs CLASSES_SPEF"; exit 1 }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
}
read_sdc $::env(CLASSES_SDC)
if {!$placed} { set_propagated_clock [all_clocks] }

# Each class is a set of startpoints and a set of endpoints, searched on its own, so that a class whose
# paths are not the worst at their endpoints still shows (the bin table loop ends where the scanner's
# paths end). Startpoints and endpoints are instances or ports.
proc cells {args} { get_cells -quiet $args }
proc ports {args} { get_ports -quiet $args }
set class_list {}
foreach p {0 1} {
  set bin [cells u_pipe$p.u_bin_table.*]
  set close [cells u_pipe$p.u_bin_table.close_*]
  set group [cells u_pipe$p.u_scanner.grp_*]
  set fifo [cells u_pipe$p.u_scanner.u_fifo.*]
  set tags [cells u_pipe$p.u_tag_buffer.*]
  set queue [cells u_pipe$p.u_warp_queue.u_ram.*]
  lappend class_list [list "warp${p}_ready" [ports warp${p}_ready] {}]
  lappend class_list [list "warp${p}_valid and data" {} [ports warp${p}_valid warp${p}_data*]]
  lappend class_list [list "scanner to bin table, pipe $p" $group $bin]
  lappend class_list [list "bin table loop, pipe $p" $bin $bin]
  lappend class_list [list "from the close register, pipe $p" $close {}]
  lappend class_list [list "splitter pick, pipe $p" $fifo [cells u_pipe$p.u_scanner.*]]
  lappend class_list [list "tag-buffer reads, pipe $p" $tags {}]
  lappend class_list [list "tag-buffer writes, pipe $p" {} $tags]
  lappend class_list [list "queue state to bin table, pipe $p" [cells u_pipe$p.u_warp_queue.*] $bin]
  lappend class_list [list "queue macro reads, pipe $p" $queue {}]
  lappend class_list [list "queue macro writes, pipe $p" {} $queue]
}
lappend class_list [list "transfer inputs" [ports xfer*] {}]
lappend class_list [list "transfer outputs" {} [ports xfer*]]
lappend class_list [list "counters" [cells u_pipe*.u_counters.* u_counter_link.*] {}]

# The worst slack is read first, because a new search frees the path ends that an earlier one returned.
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set found {}
set classes {}
set examples {}
foreach entry $class_list {
  lassign $entry class from to
  set args {}
  if {[llength $from]} { lappend args -from $from }
  if {[llength $to]} { lappend args -to $to }
  set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {max($limit, 0)}] -sort_by_slack {*}$args]
  set count 0
  set below_zero 0
  set class_worst ""
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    incr count
    if {$slack < 0} { incr below_zero }
    if {$class_worst eq "" || $slack < $class_worst} { set class_worst $slack }
    dict set found [get_full_name [sta::get_property $end endpoint]] 1
  }
  if {$count} {
    lappend classes [list $class $below_zero $count $class_worst]
    dict set examples $class $args
  }
}

# Every endpoint below the limit that no class holds
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {max($limit, 0)}] -sort_by_slack]
set failing 0
set total 0
set rest 0
set rest_failing 0
set rest_worst ""
set rest_example {}
foreach end $ends {
  set slack [expr {[$end slack] * 1e12}]
  incr total
  if {$slack < 0} { incr failing }
  set to [get_full_name [sta::get_property $end endpoint]]
  if {[dict exists $found $to]} continue
  incr rest
  if {$slack < 0} { incr rest_failing }
  if {$rest_worst eq "" || $slack < $rest_worst} {
    set rest_worst $slack
    set rest_example [list -from [sta::get_property $end startpoint] -to [sta::get_property $end endpoint]]
  }
}
if {$rest} {
  lappend classes [list "anything else" $rest_failing $rest $rest_worst]
  dict set examples "anything else" $rest_example
}

set out [open $::env(CLASSES_OUT) w]
puts $out "path_classes: [file tail $::env(CLASSES_ODB)] [expr {$placed ? {placed, estimated wires, ideal clocks} : {routed, sign-off extraction, propagated clocks}}]"
puts $out "constraints: $::env(CLASSES_SDC)"
puts $out "worst setup slack: [format %.1f $worst] ps"
puts $out "worst hold slack: [format %.1f $worst_hold] ps"
puts $out "failing endpoints: $failing"
puts $out "endpoints below [format %.1f [expr {max($limit, 0)}]] ps: $total"
puts $out "An endpoint counts in each class that has a path to it below the limit."
puts $out ""
puts $out [format "%-40s %8s %8s %10s" class failing below "worst ps"]
set order $classes
foreach row [lsort -real -index 3 $order] {
  puts $out [format "%-40s %8d %8d %10.1f" {*}$row]
}
puts $out ""
foreach row [lsort -real -index 3 $order] {
  set class [lindex $row 0]
  puts $out "== $class: worst path"
  close $out
  sta::redirect_file_append_begin $::env(CLASSES_OUT)
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    {*}[dict get $examples $class]
  sta::redirect_file_end
  set out [open $::env(CLASSES_OUT) a]
  puts $out ""
}
close $out
puts "path_classes: $total endpoints below $limit ps in [llength $classes] classes, written to $::env(CLASSES_OUT)"
exit 0
