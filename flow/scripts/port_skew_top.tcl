# Bring the port registers' clocks to their aims
#
# Port budgets count from the mean clock arrival at the registers, and
# sign-off allows each port register 44.4 ps from that mean. After the
# balanced tree of run mgu_top_route_08 the result bank was clocked up to
# 105 ps before the mean and the list distributor up to 60 ps after it. The
# tree builder ignores latencies on pins, so here, after the tree, in rounds
# that measure again, a leaf net with late port registers has its driver
# moved one level up the tree, and early port registers are moved behind a
# buffer on their own leaf net. Delaying only the early ones (runs
# mgu_top_route_08 and _09) left the late ones where they were, 89 ps after
# the mean at the list distributor's skid registers once routed. The
# buffers are named delaybuf_port_*, so that repair leaves them alone with
# the rest of the tree (cts_top.tcl).
# Needs the constraints read and parasitics estimated.
set block [ord::get_db_block]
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
set output_side [dict create]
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
        if {[get_property $port direction] ne "input"} {
          dict set output_side [get_full_name $pin] 1
        }
      }
    }
  }
}
puts "port_skew_top: [dict size $port_pins] port registers"
if {[dict size $port_pins] == 0} {
  error "port_skew_top: no port register found"
}

proc ::port_arrival {name} {
  set pin [get_pins $name]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Split the port registers by side
# A register that only takes inputs is aimed early, since its inputs are held
# from 0 ps of the mean and 5% derates on both clock paths cost about a
# tenth of the insertion delay: in run mgu_top_route_09 the list inputs into
# u_list_dist/skid_beat missed hold by 100.9 ps at SS, clocked 89 ps after
# the mean through the clock gate that loads them. Other port registers are
# aimed just before the mean, where output setup gains and output hold
# still holds.
set input_aim [expr {[info exists ::env(TOP_PORT_INPUT_AIM_PS)] ? $::env(TOP_PORT_INPUT_AIM_PS) : -30.0}]
set other_aim [expr {[info exists ::env(TOP_PORT_OTHER_AIM_PS)] ? $::env(TOP_PORT_OTHER_AIM_PS) : -5.0}]
set tolerance 12.0
set aims [dict create]
dict for {name clock} $port_pins {
  dict set aims $name [expr {[dict exists $output_side $name] ? $other_aim : $input_aim}]
}

# The mean over every register of each clock, as the port budgets count it
proc ::register_means {} {
  set sums [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set clock [get_property [lindex $clocks 0] full_name]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {$arrival > 1e6} continue
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $arrival}]
    dict incr counts $clock
  }
  set means [dict create]
  dict for {clock sum} $sums {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
  }
  return $means
}

# Find where a clock leaf's driver would move one level up the tree
# Its clock input would leave its net for the net ahead of that net's
# buffer. Trunk buffers are passed over only at the taps' balance chains.
# Returns the driver's input, the net it would join and the arrival that it
# would gain, or nothing.
proc ::advance_target {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set input [$driver findITerm CLK]
  if {$input eq "NULL"} {
    set input [$driver findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return {}
  }
  set upper ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set upper [$iterm getInst]
    }
  }
  if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
    return {}
  }
  set upper_name [$upper getName]
  if {[string match clk_trunk_* $upper_name] && ![string match clk_trunk_tap_*_delay_* $upper_name]} {
    return {}
  }
  set upper_input [$upper findITerm A]
  if {[$upper_input getNet] eq "NULL"} {
    return {}
  }
  set now [get_property [get_pins "[$driver getName]/[[$input getMTerm] getName]"] arrival_max_rise]
  set then [get_property [get_pins "$upper_name/A"] arrival_max_rise]
  return [list $input [$upper_input getNet] [expr {$now - $then}]]
}

# The loop: late leaf drivers move up where that leaves no register more
# than the floor before the mean, and early registers get a buffer. The
# first version of this step moved every late driver up and left the port
# registers 74.6 ps from the mean in the middle rounds and 43.4 ps at the
# end (first tree of trial fp8).
set added 0
set advanced 0
set floor 40.0
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  set means [::register_means]

  # arrivals against each clock's mean
  set offsets [dict create]
  set worst 0.0
  dict for {name clock} $port_pins {
    if {![dict exists $means $clock]} continue
    set offset [expr {[::port_arrival $name] - [dict get $means $clock]}]
    dict set offsets $name $offset
    set worst [expr {max($worst, abs($offset))}]
  }

  # leaf nets with late or early port registers
  set late [dict create]
  set early [dict create]
  dict for {name offset} $offsets {
    set aim [dict get $aims $name]
    set net_name [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
    if {$offset > $aim + $tolerance} {
      set lowest $offset
      if {[dict exists $late $net_name]} {
        set lowest [expr {min($lowest, [dict get $late $net_name])}]
      }
      dict set late $net_name $lowest
    } elseif {$offset < $aim - $tolerance} {
      dict lappend early $net_name $name
    }
  }
  puts [format "port_skew_top: round %d, worst %.1f ps from the mean, %d leaf nets late, %d early" \
    $round $worst [dict size $late] [dict size $early]]

  # move late drivers up
  set moved 0
  dict for {net_name lowest} $late {
    set target [::advance_target $net_name]
    if {![llength $target]} continue
    lassign $target input source gain
    if {$lowest - $gain < -$floor} continue
    $input disconnect
    $input connect $source
    incr advanced
    incr moved
  }

  # one buffer ahead of each early group
  set delayed 0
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
      -location [list $x $y] -buffer_name delaybuf_port_$added
    incr added
    incr delayed
  }
  if {$moved == 0 && $delayed == 0} break
}

# the spread left, by side
estimate_parasitics -placement
set means [::register_means]
foreach side {input other} {
  set values {}
  dict for {name clock} $port_pins {
    set is_input [expr {![dict exists $output_side $name]}]
    if {($side eq "input") != $is_input || ![dict exists $means $clock]} continue
    lappend values [expr {[::port_arrival $name] - [dict get $means $clock]}]
  }
  if {[llength $values]} {
    set values [lsort -real $values]
    puts [format "port_skew_top: %s-side port registers %d, %.1f to %.1f ps from the mean" \
      $side [llength $values] [lindex $values 0] [lindex $values end]]
  }
}
puts "port_skew_top: $advanced leaf drivers moved up the tree, $added delay buffers added on port registers' leaf nets"
