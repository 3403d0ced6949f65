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
# An input-side register whose own setup slack is short keeps the other
# aim: on the first tree of trial fp8, aiming every input-side register
# early cost the list distributor's head and skid cost registers, behind the
# destination decode at the pins, up to 136 ps of setup.
set setup_floor [expr {[info exists ::env(TOP_PORT_EARLY_SLACK_PS)] ? $::env(TOP_PORT_EARLY_SLACK_PS) : 100.0}]
set aims [dict create]
set early_count 0
dict for {name clock} $port_pins {
  set aim $other_aim
  if {![dict exists $output_side $name]} {
    set slack ""
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} continue
      set value [get_property $pin slack_max]
      if {$value eq "" || [string toupper $value] eq "INF" || $value > 1e6} continue
      set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
    }
    if {$slack ne "" && $slack >= $setup_floor} {
      set aim $input_aim
      incr early_count
    }
  }
  dict set aims $name $aim
}
puts "port_skew_top: $early_count input-side registers with at least $setup_floor ps of setup slack aimed at $input_aim ps"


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

# Hang a late leaf driver on an earlier tree net
# The leaf driver (a clock gate or the tree builder's leaf buffer) gets a
# BUFx12f of its own beside it, fed from the ungated tree net whose arrival,
# with that buffer and its stub, comes nearest the driver's aim, picked as
# the slices' clock pins are (slice_clock_hang_top.tcl). Moving the driver's
# input straight onto its parent net instead (first trees of trials fp8
# and fp9) put the list distributor's gates in the north channel on a net
# at the spine, 120 um away, and left their registers 220 ps late once
# repaired.
proc ::hang_leaf {net_name shift serial reach candidates} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match clk_trunk_* [$driver getName]]} {
    return 0
  }
  set input [$driver findITerm CLK]
  if {$input eq "NULL"} {
    set input [$driver findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set pin_name "[$driver getName]/[[$input getMTerm] getName]"
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  set target [expr {$arrival - $shift}]
  lassign [::hang_center $input] bx by
  set pick [::hang_pick $bx $by 25.0 $target $reach $candidates]
  if {![llength $pick]} {
    return 0
  }
  lassign $pick best best_arrival distance predicted
  if {abs($predicted - $target) > 15.0 || $predicted > $arrival - 10.0} {
    return 0
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkbuf_port_$serial]
  set driven [odb::dbNet_create $block clkbuf_port_${serial}_out]
  $driven setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $driven
  $input disconnect
  $input connect $driven
  $buffer setLocation [expr {$bx - [$master getWidth] / 2}] $by
  $buffer setPlacementStatus PLACED
  return 1
}

# The loop: late leaf drivers are hung earlier, and early registers get a
# buffer. The first version of this step only delayed early registers and
# left the late ones where they were (route 09), and moving late drivers
# onto their parent nets overshot or ran long stubs (first trees of
# trials fp8 and fp9).
set added 0
set hung 0
set hung_nets [dict create]
set reach 60.0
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
      set excess [expr {$offset - $aim}]
      if {[dict exists $late $net_name]} {
        set excess [expr {min($excess, [dict get $late $net_name])}]
      }
      dict set late $net_name $excess
    } elseif {$offset < $aim - $tolerance} {
      dict lappend early $net_name $name
    }
  }
  puts [format "port_skew_top: round %d, worst %.1f ps from the mean, %d leaf nets late, %d early" \
    $round $worst [dict size $late] [dict size $early]]

  # hang late drivers earlier, once each
  set moved 0
  dict for {net_name excess} $late {
    if {[dict exists $hung_nets $net_name]} continue
    dict set hung_nets $net_name 1
    if {[::hang_leaf $net_name $excess $hung $reach $candidates]} {
      incr hung
      incr moved
    }
  }
  # The resizer stops on connections changed since the last estimate
  # (EST-0104), so the new nets are estimated before any buffer goes in.
  if {$moved > 0} {
    estimate_parasitics -placement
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
puts "port_skew_top: $hung leaf drivers hung earlier, $added delay buffers added on port registers' leaf nets"
