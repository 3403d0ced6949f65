# Delay the early port registers' clocks
#
# Port budgets count from the mean clock arrival at the port registers, and
# sign-off allows each port register 44.4 ps from that mean. After the
# balanced tree of run mgu_top_route_08 the result bank was clocked up to
# 105 ps before the mean and the list distributor up to 60 ps after it. The
# tree builder ignores latencies on pins, so here, after the tree, the port
# registers that lie more than a window before the latest ones are moved
# behind a buffer on their own leaf net, one leaf net at a time, in rounds
# that measure again. The latest ones are taken at the 99.5th percentile,
# so that a few stragglers do not set the window. On the tree of run
# mgu_top_route_08 (SS, placement parasitics), aiming at the mean left the
# late registers 57.9 ps from it, since only the early ones move, and a
# 40 ps window below the 98th percentile left 48.4 ps. The
# buffers are named delaybuf_port_*, so that repair leaves them alone with
# the rest of the tree (cts_top.tcl).
# Needs the constraints read and parasitics estimated.
# After routing (repair_top.tcl) the step runs again on the extracted
# parasitics: ::port_skew_keep_parasitics then keeps them, so that only the
# nets that the buffers change are estimated from placement (the session's
# parasitics source), and ::port_skew_prefix names its buffers apart from
# those added here after the tree.
set block [ord::get_db_block]
set window_ps [expr {[info exists ::env(TOP_PORT_WINDOW_PS)] ? $::env(TOP_PORT_WINDOW_PS) : 36.0}]
if {[info exists ::port_skew_window_ps]} {
  set window_ps $::port_skew_window_ps
}
set buffer_prefix [expr {[info exists ::port_skew_prefix] ? $::port_skew_prefix : "delaybuf_port_"}]
set keep_parasitics [expr {[info exists ::port_skew_keep_parasitics] && $::port_skew_keep_parasitics}]
set delay_cell BUFx4_ASAP7_75t_L

# Trace each functional port to its registers' clock pins. The test ports
# are left out, since scan_en is free in the flow and reaches every flop.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set port_pins [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_sources || [regexp {^(scan_|test_mode)} $name]} continue
  set term [$block findBTerm $name]
  if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  foreach end $ends {
    if {[get_property $end is_port]} continue
    set inst [get_cells -of_objects $end]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        dict set port_pins [get_full_name $pin] [get_property [lindex [get_property $pin clocks] 0] full_name]
      }
    }
  }
}
puts "port_skew_top: [dict size $port_pins] port registers"
if {[dict size $port_pins] == 0} {
  error "port_skew_top: no port register found"
}

# With both corners loaded, arrival_min_rise is the fast corner's and
# arrival_max_rise the slow one's, so their middle mixes the two. Sign-off's
# check is worst at SS (run mgu_top_route_10: 83.3 ps at SS, 66.3 TT, 56.2
# FF), so ::port_skew_arrival = max measures the slow corner alone; after
# the tree the middle is kept, as the trials so far were built with it.
set ::port_skew_use_max [expr {[info exists ::port_skew_arrival] && $::port_skew_arrival eq "max"}]
proc ::port_arrival {name} {
  set pin [get_pins $name]
  if {$::port_skew_use_max} {
    return [get_property $pin arrival_max_rise]
  }
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set added 0
for {set round 1} {$round <= 8} {incr round} {
  if {!$keep_parasitics} {
    estimate_parasitics -placement
  }

  # arrivals per clock
  set arrivals [dict create]
  set by_clock [dict create]
  dict for {name clock} $port_pins {
    set arrival [::port_arrival $name]
    dict set arrivals $name $arrival
    dict lappend by_clock $clock $arrival
  }

  # early registers, grouped by their clock net
  set early [dict create]
  set worst 0.0
  set latest [dict create]
  dict for {clock values} $by_clock {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [expr {max($worst, $mean - [lindex $sorted 0], [lindex $sorted end] - $mean)}]
    dict set latest $clock [lindex $sorted [expr {int(0.995 * ([llength $sorted] - 1))}]]
  }
  dict for {name clock} $port_pins {
    if {[dict get $arrivals $name] >= [dict get $latest $clock] - $window_ps} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict lappend early [[$iterm getNet] getName] $name
  }
  puts [format "port_skew_top: round %d, worst %.1f ps from the mean, %d leaf nets with early port registers" \
    $round $worst [dict size $early]]
  if {[dict size $early] == 0} break

  # one buffer ahead of each group
  dict for {net_name pins} $early {
    set xs {}
    set ys {}
    foreach name $pins {
      set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -net $net_name -buffer_cell $delay_cell -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name $buffer_prefix$added
    incr added
  }
}
puts "port_skew_top: $added delay buffers added on port registers' leaf nets"
