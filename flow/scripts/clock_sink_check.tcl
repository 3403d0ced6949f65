# Clock pins on no net
# On trial fp10 the tree builder counted 1,403 sinks on tap 8 and left one
# of them, the clock-gate copy u_rsp_xbar/g_alloc[6].u_alloc/_5198__split18,
# with its CLK pin on no net, so that its nine registers had no clock
# (found by the scan trace on the routed top, run mgu_top_route_12; the
# database written straight after clock_tree_synthesis already shows it).
# Every CLK pin of a clock gate, flop or latch, and every slice's clk_core
# pin, that is on no net is joined here to the nearest leaf net of the tree
# (a net named clknet_leaf_*, nearest by its driver's place). With
# CLOCK_SINK_CHECK_FAIL = 1 a pin on no net stops the run instead.
# ::clock_sink_fixed_nets lists the nets joined, for the caller to route.

set ::clock_sink_fixed_nets {}
set sink_block [ord::get_db_block]

proc ::clock_sink_pin {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "mgu_slice"} {
    return clk_core
  }
  foreach pattern {ICG* DFF* SDF* DHL* DLL* ASYNC_DFF*} {
    if {[string match $pattern $master]} {
      return CLK
    }
  }
  return ""
}

set leaf_drivers {}
foreach net [$sink_block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend leaf_drivers [list $net \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}

set loose {}
foreach inst [$sink_block getInsts] {
  set pin [::clock_sink_pin $inst]
  if {$pin eq ""} continue
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
  lappend loose $iterm
}

set dbu [$sink_block getDbUnitsPerMicron]
foreach iterm $loose {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[info exists ::env(CLOCK_SINK_CHECK_FAIL)] && $::env(CLOCK_SINK_CHECK_FAIL) == 1} {
    error "clock_sink_check: $name is on no net"
  }
  if {[llength $leaf_drivers] == 0} {
    error "clock_sink_check: $name is on no net, and the design has no leaf net"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach entry $leaf_drivers {
    lassign $entry net dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  lappend ::clock_sink_fixed_nets [$best getName]
  puts [format "clock_sink_check: %s was on no net, joined to %s (driver %.1f um away)" \
    $name [$best getName] [expr {double($best_distance) / $dbu}]]
}
puts "clock_sink_check: [llength $loose] clock pins on no net"
