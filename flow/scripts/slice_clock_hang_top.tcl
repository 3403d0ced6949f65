# Hang the slice clock pins on the built tree
#
# Each slice clock pin, taken off before the tree (slice_clock_detach_top.tcl),
# gets a driver whose input joins the ungated tree net with the arrival
# nearest to the top registers' median clock arrival less the slice's own
# insertion delay to its port registers, so that the slices' port registers
# and the top's registers are clocked together. Needs the constraints read
# and parasitics estimated.
#
# The slice's insertion delay to its port registers was 236.5 to 322.2 ps at
# SS, mean 284.7 ps, in the project's port-register check on the routed slice
# of run mgu_slice_route_04. TOP_SLICE_INSERTION (ps) overrides it.
set slice_insertion 284.7
if {[info exists ::env(TOP_SLICE_INSERTION)] && $::env(TOP_SLICE_INSERTION) ne ""} {
  set slice_insertion $::env(TOP_SLICE_INSERTION)
}
if {![info exists ::slice_clock_pins] || [llength $::slice_clock_pins] == 0} {
  error "slice_clock_hang_top: no detached slice clock pins"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc ::hang_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc ::hang_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The top registers' median clock arrival
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {![string match SDF* $name] && ![string match DFF* $name] && ![string match ASYNC_DFF* $name]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set arrival [get_property [get_pins [::hang_pin_name $iterm]] arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} continue
  lappend arrivals $arrival
}
if {[llength $arrivals] < 1000} {
  error "slice_clock_hang_top: only [llength $arrivals] clocked top registers found"
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {$median - $slice_insertion}]
puts [format "slice_clock_hang_top: %d top registers, clock arrival %.1f to %.1f ps, median %.1f ps; slice pins aimed at %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median $target]

# The ungated tree nets: from the clock port through buffers only
set root [$block findNet clk_core]
if {$root eq "NULL"} {
  error "slice_clock_hang_top: no clk_core net"
}
set candidates [list $root]
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match CLKBUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend candidates [$out getNet]
        lappend queue [$out getNet]
      }
    }
  }
}
puts "slice_clock_hang_top: [llength $candidates] ungated tree nets"

# Pick and connect
# Each slice pin gets a driver of its own, placed just south of the pin, so
# that the tree net that feeds it sees one buffer input and the wire to the
# slice is short and strongly driven. The driver's input joins the tree net,
# among those with a pin within the reach, whose arrival there plus the
# driver's delay and the stub comes nearest the aim. Long stubs are left
# out: the first hangs, straight onto tree nets (runs mgu_top_route_02 and
# _03), put pins up to 672 um from their nets, and they arrived up to
# 1,395 ps after the net's sinks there.
set reach [expr {[info exists ::env(TOP_SLICE_HANG_REACH)] ? $::env(TOP_SLICE_HANG_REACH) : 60.0}]
set driver_delay 25.0
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$driver_master eq "NULL"} {
  error "slice_clock_hang_top: no BUFx12f_ASAP7_75t_L"
}
proc ::hang_pick {bx by delay target reach candidates} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set best ""
  set best_cost 0
  # The reach widens only while nothing within it comes within 30 ps of
  # the aim: at the strip's ends the tree's nets near a slice arrive late.
  foreach limit [list $reach [expr {2 * $reach}] [expr {4 * $reach}]] {
    foreach net $candidates {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [::hang_center $iterm] x y
        set distance [expr {(abs($x - $bx) + abs($y - $by)) / $dbu}]
        if {$distance > $limit} continue
        set arrival [get_property [get_pins [::hang_pin_name $iterm]] arrival_max_rise]
        if {$arrival eq ""} continue
        # stub delay: about 0.45 ps a micron plus 0.0025 ps a square
        # micron, fitted to the first hangs
        set stub [expr {0.45 * $distance + 0.0025 * $distance * $distance}]
        set cost [expr {abs($arrival + $stub + $delay - $target)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_arrival $arrival
          set best_distance $distance
          set best_stub $stub
        }
      }
    }
    if {$best ne "" && $best_cost < 30.0} break
  }
  if {$best eq ""} {
    return ""
  }
  return [list $best $best_arrival $best_distance [expr {$best_arrival + $best_stub + $delay}]]
}

set hung {}
foreach entry $::slice_clock_pins {
  lassign $entry pin old_net
  lassign [::hang_center $pin] px py
  # the driver sits 3 um south of the pin, in the spine's top rows
  set bx $px
  set by [expr {int($py - 3.0 * $dbu)}]
  set pick [::hang_pick $bx $by $driver_delay $target $reach $candidates]
  if {$pick eq ""} {
    error "slice_clock_hang_top: no tree net within [expr {4 * $reach}] um of [::hang_pin_name $pin]"
  }
  lassign $pick best best_arrival best_distance predicted
  set slice [[$pin getInst] getName]
  set driver [odb::dbInst_create $block $driver_master ${slice}_clock_driver]
  set driven [odb::dbNet_create $block ${slice}_clock]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm Y] connect $driven
  $pin connect $driven
  $driver setLocation [expr {$bx - [$driver_master getWidth] / 2}] $by
  $driver setPlacementStatus PLACED
  lappend hung $pin $driver $predicted $bx $by
  puts [format "slice_clock_hang_top: %s driven from %s, sink arrival there %.1f ps, %.1f um away" \
    [::hang_pin_name $pin] [$best getName] $best_arrival $best_distance]
}

# Second and third passes
# With the trunk (clock_trunk_top.tcl), the stub fit put five of the eight
# pins 92 to 142 ps ahead of the aim (run mgu_top_route_05): a trunk net
# is driven harder than the tree's leaves it was fitted to. Each pin's
# arrival is measured, and its driver is fed again with the driver delay
# corrected by that pin's error. One correction left slices 2 and 6 97 ps
# late (same run), because the second pick was a net of another kind than
# the first, so the correction runs twice.
set hang_delay [dict create]
foreach {pin driver predicted bx by} $hung {
  dict set hang_delay [::hang_pin_name $pin] $driver_delay
}
for {set pass 2} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set again {}
  foreach {pin driver predicted bx by} $hung {
    set name [::hang_pin_name $pin]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set delay [expr {[dict get $hang_delay $name] + $arrival - $predicted}]
    dict set hang_delay $name $delay
    puts [format "slice_clock_hang_top: before pass %d %s at %.1f ps (predicted %.1f, aim %.1f)" \
      $pass $name $arrival $predicted $target]
    # A pin already within 15 ps of the aim stays: a third pass that moved
    # slices 1 and 5 from 582 and 577 ps to other nets left them 70 ps late
    # (same run, its tree on the routed slice's views).
    if {abs($arrival - $target) < 15.0} {
      puts [format "slice_clock_hang_top: pass %d %s kept" $pass $name]
      lappend again $pin $driver $arrival $bx $by
      continue
    }
    set input [$driver findITerm A]
    $input disconnect
    set pick [::hang_pick $bx $by $delay $target $reach $candidates]
    if {$pick eq ""} {
      error "slice_clock_hang_top: no tree net within [expr {4 * $reach}] um of $name"
    }
    lassign $pick best best_arrival best_distance predicted
    $input connect $best
    puts [format "slice_clock_hang_top: pass %d %s from %s, sink arrival there %.1f ps, %.1f um away, expected %.1f ps" \
      $pass $name [$best getName] $best_arrival $best_distance $predicted]
    lappend again $pin $driver $predicted $bx $by
  }
  set hung $again
}

# The pins' arrivals once connected
estimate_parasitics -placement
foreach entry $::slice_clock_pins {
  set pin [lindex $entry 0]
  set arrival [get_property [get_pins [::hang_pin_name $pin]] arrival_max_rise]
  puts [format "slice_clock_hang_top: %s arrives at %.1f ps (aim %.1f)" [::hang_pin_name $pin] $arrival $target]
}
