# Placed slice checks and timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PLACED_DB)
set block [ord::get_db_block]
set failures {}
set summary [open $::env(REPORTS_DIR)/place_summary.txt w]

proc note {line} {
  global summary
  puts $line
  puts $summary $line
}

# Read the committed constraints
# Any warning here is a name that matches nothing or a command that failed.
tee -quiet -variable sdc_log [list read_sdc $::env(SLICE_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Find unconstrained endpoints
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "constrained: $line"
  }
}

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1 || ($x - [$core xMin]) % [ord::microns_to_dbu 0.054]} {
    lappend failures "macro: $name at ($x, $y) is off the site grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 9} {
  lappend failures "macro: [llength $macros] macros, expected 9"
}

# Check the supply connections
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "supply: $net_name grid: $message"
  }
}

# Count cells by unit and threshold voltage
set units [dict create]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  dict incr units $unit
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
note [format "cells %d (taps aside), SLVT %.1f%%" $cells [expr {100.0 * $slvt / max(1, $cells)}]]
note [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
foreach unit [lsort [dict keys $units]] {
  note [format "unit %-24s %6d" $unit [dict get $units $unit]]
}

# Report timing at the slow corner
note [format "setup WNS %.1f ps, TNS %.1f ps (slow)" \
  [expr {min(0, [sta::worst_slack_cmd max]) * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
note [format "hold WNS %.1f ps (ideal clocks, all corners)" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/place_worst_paths.txt
report_checks -path_delay max -corner slow -group_path_count 200 -format end \
  > $::env(REPORTS_DIR)/place_worst_ends.txt

# Give the verdict
foreach failure [lrange $failures 0 49] {
  note "FAIL $failure"
}
close $summary
if {[llength $failures]} {
  error "place_checks: [llength $failures] failures"
}
puts "place_checks: PASS"
