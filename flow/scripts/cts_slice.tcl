# After the clock tree

set block [ord::get_db_block]

# Report slack, cells and flavour
proc ::slice_report {label} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "cts_slice: %s cells %d, SLVT %.1f%%, cell area %.0f um2" \
    $label $cells [expr {100.0 * $slvt / $cells}] $area]
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -digits 1
  }
}

# Trace a clock net up to the port
# An SRAM must not land behind a clock gate, so a leaf counts only if the
# buffers above it lead back to clk_core without one.
proc ::slice_ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Find the ungated leaf nets of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *BUF* [[$driver getMaster] getName]] \
        && [::slice_ungated $net]} {
      dict set leaves [$net getName] [$driver getLocation]
    }
  }
}
puts "cts_slice: [dict size $leaves] ungated leaf nets in the register tree"
if {![dict size $leaves]} {
  error "cts_slice: no ungated buffered leaf in the register tree"
}

# Hang each SRAM clock pin on the nearest leaf
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $iterm connect [$block findNet $best]
  puts [format "cts_slice: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $best [ord::dbu_to_microns $best_distance]]
}

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::slice_report "before repair"
report_clock_skew -setup
report_clock_skew -hold

source [file join [file dirname [info script]] clock_leaf_size.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

# Repair timing and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
::slice_report "after repair"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
