# Unit top congestion check

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACED_DB) 2_floorplan.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
# The slices must sit on the top's M5 tracks for pin access (see
# slice_grid_top.tcl); a database placed before that rule gets them moved.
source [file join [file dirname [info script]] slice_grid_top.tcl]

# Route and keep the overflow. The repair passes stop after ten to keep the
# run short, so the overflow left is an upper bound.
set congestion_file $::env(REPORTS_DIR)/congestion_top.rpt
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $congestion_file -verbose

# find the slice row
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_bottom [tcl::mathfunc::min {*}[lmap slice $slices {lindex $slice 1}]]
set row_top [tcl::mathfunc::max {*}[lmap slice $slices {lindex $slice 3}]]

# Name the zone that holds a point
proc zone_of {x y} {
  global slices row_bottom row_top
  if {$y < $row_bottom} {
    return spine
  }
  if {$y > $row_top} {
    return north
  }
  foreach slice $slices {
    lassign $slice x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2} {
      return "over slices"
    }
  }
  return "between slices"
}

# sum the overflow of each zone and layer
set dbu [$block getDbUnitsPerMicron]
set totals [dict create]
set boxes 0
set report [open $congestion_file]
set overflow 0
while {[gets $report line] >= 0} {
  regexp {overflow:\s*(\d+)} $line -> overflow
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    set zone [zone_of [expr {($x1 + $x2) / 2 * $dbu}] [expr {($y1 + $y2) / 2 * $dbu}]]
    if {$layer ne "-"} {
      dict incr totals "$zone $layer" $overflow
    }
    dict incr totals "$zone all layers" $overflow
    incr boxes
  }
}
close $report

set summary [open $::env(REPORTS_DIR)/congestion_top.txt w]
puts $summary "congested gcells $boxes"
foreach key [lsort [dict keys $totals]] {
  puts $summary "overflow $key [dict get $totals $key]"
  puts "congestion_top: overflow $key [dict get $totals $key]"
}
close $summary
puts "congestion_top: $boxes congested gcells, summary in $::env(REPORTS_DIR)/congestion_top.txt"

# Flag a truncated report. The router's report stopped at exactly 20,000
# gcells on a heavily congested run, and the sums then cover part of it.
if {$boxes >= 20000} {
  puts "congestion_top: WARNING the report holds $boxes gcells and may be cut short, so the zone sums are partial"
}
