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

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Hang each SRAM on the tree by a driver of its own
# Hung straight onto the nearest ungated leaf, the four page-bank SRAMs
# shared one leaf whose wires reached 66 um, at 216 ps of slew at SS on
# placement parasitics even with a BUFx24; hung by drivers from the net
# that fed that leaf, that net reached 85.5 ps (first and second tries of
# run mgu_slice_route_05). Each SRAM now gets a driver just outside its
# pin edge, driving its clock pins alone, and the driver's input joins the
# ungated tree net, among those with a sink within reach, whose arrival
# there plus the driver and its stub comes nearest the registers' median
# clock arrival. The reach widens only while nothing within it comes
# within 15 ps.
# The driver is a BUFx4: the first whole sign-off run with BUFx12f drivers
# (run mgu_slice_route_05) found the slice's worst static drop, 1.08% on
# VDD, at two of them, each at the end of a short row beside an SRAM, where
# a clock-rate load on the thin rail lies a few microns from the nearest
# strap. A BUFx4 draws about a third of that current and drives one SRAM's
# clock pins over a stub of a few microns.
set driver_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$driver_master eq "NULL"} {
  error "cts_slice: no BUFx4_ASAP7_75t_L"
}
set dbu [$block getDbUnitsPerMicron]
proc ::slice_pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![llength $pin]} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    return ""
  }
  return $arrival
}
# the registers' median clock arrival
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set arrival [::slice_pin_arrival [$inst findITerm CLK]]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts_slice: %d registers clocked from %.1f to %.1f ps, median %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median]
# the ungated tree nets: from the clock port through buffers only
set root [$block findNet clk_core]
set candidates [list $root]
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend candidates [$out getNet]
      lappend queue [$out getNet]
    }
  }
}
set srams [dict create]
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  dict lappend srams [[$iterm getInst] getName] $iterm
}
# pick the tree net for a driver at (dx, y) whose input adds delay ps
proc ::slice_sram_pick {dx y delay median} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  # Reach stops at 60 um: a second pass that reached 85.6 um for page
  # SRAM 1 left its tree net at 74.0 ps of slew at SS (fourth try of run
  # mgu_slice_route_05), and a slightly early or late SRAM clock costs less.
  foreach limit {15.0 30.0 60.0} {
    foreach net $::slice_candidates {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pbox [$iterm getBBox]
        set distance [expr {(abs(([$pbox xMin] + [$pbox xMax]) / 2 - $dx) + abs(([$pbox yMin] + [$pbox yMax]) / 2 - $y)) / double($dbu)}]
        if {$distance > $limit} continue
        set arrival [::slice_pin_arrival $iterm]
        if {$arrival eq ""} continue
        # stub delay: about 0.45 ps a micron (the top's hang, fitted there)
        set cost [expr {abs($arrival + 0.45 * $distance + $delay - $median)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_arrival $arrival
          set best_distance $distance
        }
      }
    }
    if {$best ne "" && $best_cost < 15.0} break
  }
  if {$best eq ""} {
    return ""
  }
  return [list $best $best_arrival $best_distance $best_cost]
}
set ::slice_candidates $candidates
# The first pass assumes 22 ps for the driver; its SRAMs came out about
# 35 ps after the registers' median (third try of run mgu_slice_route_05),
# since the driver's load and the pin's own delay are more than that. So
# each SRAM's clock arrival is measured after the first pass, and a second
# pass picks again with the driver delay corrected by that SRAM's error.
# each vertical VDD strap on M5: its x and its span
set ::slice_vdd_straps {}
set ::slice_driver_spots {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    if {[$wire getDY] < [$wire getDX]} continue
    lappend ::slice_vdd_straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
  }
}
puts "cts_slice: [llength $::slice_vdd_straps] VDD straps on M5"
set driver_delay 22.0
set index 0
set drivers {}
dict for {name iterms} $srams {
  set inst [[lindex $iterms 0] getInst]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
  set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  # The driver sits on the VDD strap nearest the SRAM's pin edge outside it
  # (within 8 um; else 2.5 um outside the edge), a few rails away from any
  # driver placed before it. Run mgu_slice_route_05 placed them 2.5 um out,
  # and two of them in each 8 um channel between facing list buffers, where
  # one VDD strap feeds the rails, drew the slice's worst static drop
  # (1.08% on VDD, at the driver 3 um from that strap, on the rail that it
  # shared with its neighbour).
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {int(2.5 * $dbu)}]
  set width [$driver_master getWidth]
  if {$x < $centre} {
    set dx [expr {[$box xMin] - $offset - $width}]
    set edge [$box xMin]
    set side -1
  } else {
    set dx [expr {[$box xMax] + $offset}]
    set edge [$box xMax]
    set side 1
  }
  set strap ""
  foreach entry $::slice_vdd_straps {
    lassign $entry sx sy0 sy1
    if {$y < $sy0 || $y > $sy1} continue
    set gap [expr {($sx - $edge) * $side}]
    if {$gap < int(1.0 * $dbu) + $width / 2 || $gap > int(8.0 * $dbu)} continue
    if {$strap eq "" || $gap < $strap_gap} {
      set strap $sx
      set strap_gap $gap
    }
  }
  if {$strap ne ""} {
    set dx [expr {$strap - $width / 2}]
  }
  set rail [expr {int(1.08 * $dbu)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach {ox oy} $::slice_driver_spots {
      if {abs($ox - $dx) < int(6.0 * $dbu) && abs($oy - $y) < $rail} {
        set y [expr {$y + $rail}]
        set moved 1
      }
    }
  }
  lappend ::slice_driver_spots $dx $y
  puts [format "cts_slice: driver for %s at (%.2f, %.2f)%s" $name [expr {$dx / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$strap ne "" ? " on the VDD strap at x = [expr {$strap / double($dbu)}]" : ""}]]
  set pick [::slice_sram_pick $dx $y $driver_delay $median]
  if {$pick eq ""} {
    error "cts_slice: no ungated tree net within 60 um of $name"
  }
  lassign $pick best best_arrival best_distance best_cost
  set driver [odb::dbInst_create $block $driver_master sram_clock_driver_$index]
  set driven [odb::dbNet_create $block sram_clock_$index]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm Y] connect $driven
  foreach iterm $iterms {
    $iterm connect $driven
  }
  $driver setLocation $dx $y
  $driver setPlacementStatus PLACED
  lappend drivers $driver $name [expr {$best_arrival + 0.45 * $best_distance + $driver_delay}] $dx $y
  puts [format "cts_slice: %s (%d clock pins) driven by sram_clock_driver_%d from %s, arrival there %.1f ps, %.1f um away" \
    $name [llength $iterms] $index [$best getName] $best_arrival $best_distance]
  incr index
}
estimate_parasitics -placement
set second {}
foreach {driver name predicted dx y} $drivers {
  set arrival [::slice_pin_arrival [lindex [dict get $srams $name] 0]]
  if {$arrival eq ""} {
    error "cts_slice: $name has no clock arrival after the first pass"
  }
  set delay [expr {$driver_delay + $arrival - $predicted}]
  puts [format "cts_slice: first pass %s clocked at %.1f ps (predicted %.1f, registers' median %.1f), driver delay taken as %.1f ps" \
    $name $arrival $predicted $median $delay]
  lappend second $driver $name $delay $dx $y
}
foreach {driver name delay dx y} $second {
  set input [$driver findITerm A]
  $input disconnect
  set pick [::slice_sram_pick $dx $y $delay $median]
  if {$pick eq ""} {
    error "cts_slice: no ungated tree net within 60 um of $name"
  }
  lassign $pick best best_arrival best_distance best_cost
  $input connect $best
  puts [format "cts_slice: second pass %s from %s, arrival there %.1f ps, %.1f um away, expected %.1f ps" \
    $name [$best getName] $best_arrival $best_distance [expr {$best_arrival + 0.45 * $best_distance + $delay}]]
}
estimate_parasitics -placement
foreach {driver name delay dx y} $second {
  set arrival [::slice_pin_arrival [lindex [dict get $srams $name] 0]]
  puts [format "cts_slice: %s clocked at %s ps (registers' median %.1f)" $name $arrival $median]
}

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
