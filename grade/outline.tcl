# Block outline, 1.1 GHz speed grade

# The core holds the grade's routed cells, taps and macros at the planned density and aspect ratio,
# and the die adds eight rows on every side. Both are snapped to the site and row grid. The filled
# area is that of the grade's first routed layout (r41), laid out in the base's outline.
set filled_area 19357.1
set density 0.52
set aspect 1.25
set margin 2.16
set site_width 0.054
set row_height 0.27

set core_area [expr {$filled_area / $density}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Print the flow's DIE_AREA or CORE_AREA
switch [lindex $argv 0] {
  die {
    puts [format "0 0 %.3f %.3f" $die_width $die_height]
  }
  core {
    puts [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  }
  default {
    puts stderr "usage: tclsh outline.tcl die|core"
    exit 1
  }
}
