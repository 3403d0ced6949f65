# Unit top ECO revision

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_eco_input.odb 6_eco.sdc
set_propagated_clock [all_clocks]

# Fill is taken out before any estimate, since removed afterwards the
# repair stopped with EST-0104 (inconsistent parasitics state) on the slice.
remove_fillers

# Read the base parasitics
# Every net is estimated from placement first, so that a net that the ECO
# changes can be estimated again on its own (est::estimate_parasitic_net
# crashes in a session that has no estimate). The extracted values then
# replace the estimate on every other net. ECO_SPEF_CORNERS may name the
# slow corner alone where memory is short, and the fast corner then keeps
# the placement estimate.
estimate_parasitics -placement
set spef_corners [expr {[info exists ::env(ECO_SPEF_CORNERS)] ? $::env(ECO_SPEF_CORNERS) : $::env(CORNERS)}]
foreach corner $spef_corners {
  puts "top_eco: reading the base parasitics at $corner"
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

source [file join [file dirname [info script]] eco_cells.tcl]

proc is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

# Report the worst slack of each changed interface
# The slices' own pins are reported too, since their budgets hold only while
# the top's side of each slice port keeps its slack.
proc report_port_slack {stage} {
  set slices [get_cells u_slice_*]
  set groups [list \
    "list inputs" -from [get_ports {list_tdata* list_tkeep* list_tdest* list_tlast list_tvalid}] \
    "list_tready" -to [get_ports list_tready] \
    "result outputs" -to [get_ports {res_tdata* res_tkeep* res_tlast res_tvalid}] \
    "res_tready" -from [get_ports res_tready] \
    "slice inputs" -to [get_pins -of_objects $slices -filter "direction == input"] \
    "slice outputs" -through [get_pins -of_objects $slices -filter "direction == output"]]
  foreach {name direction ports} $groups {
    set figures {}
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths $direction $ports -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "top_eco: no [expr {$side eq "max" ? "setup" : "hold"}] path for $name"
      }
      lappend figures [format %.1f $worst]
    }
    puts "top_eco: $stage, $name: setup [lindex $figures 0] ps, hold [lindex $figures 1] ps"
  }
}

# estimate the nets of the given cells again from placement
proc estimate_cell_nets {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  set missing 0
  foreach name [dict keys $nets] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      incr missing
      continue
    }
    est::estimate_parasitic_net $net
  }
  if {$missing} {
    error "top_eco: $missing nets of the changed cells not found by the timer"
  }

  # A new estimate does not reach the timer's stored delays by itself.
  sta::delays_invalid
  return [dict size $nets]
}

# Record the base
set before [eco_record $block]
set clock_cells [dict create]
foreach inst [$block getInsts] {
  if {[eco_standard_cell $inst] && [eco_clock_cell $inst]} {
    dict set clock_cells [$inst getName] 1
  }
}
puts "top_eco: base holds [dict size $before] standard cells, [dict size $clock_cells] of them registers and clock cells"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_port_slack "base with the ECO constraints"

# Start the router's incremental mode before the edits
# Started after them, the guides of the removed wires were missing (run
# mgu_slice_eco_01). The router then holds the base's routes, read back from
# the guides in the database, and lays again at the end only the nets whose
# pins have changed since this point.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Move the result pins a third of the strip east
# The shift is a whole number of M5 pitches, so every pin stays on its track
# and the base order and pitch are kept.
set grid [$block findTrackGrid [[$block getTech] findLayer M5]]
lassign [$grid getGridPatternX 0] origin count pitch
set shift [expr {round([$die dx] / 3.0 / $pitch) * $pitch}]
set result_terms {}
foreach bterm [$block getBTerms] {
  if {[string match res_t* [$bterm getName]]} {
    lappend result_terms $bterm
  }
}
if {[llength $result_terms] != 867} {
  error "top_eco: [llength $result_terms] result ports, 867 expected"
}
foreach bterm $result_terms {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "top_eco: [$bterm getName] has [llength $pins] pins"
  }
  set pin [lindex $pins 0]
  set boxes {}
  foreach box [$pin getBoxes] {
    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer west south east north
    if {$east + $shift > [$die xMax]} {
      error "top_eco: [$bterm getName] would leave the die"
    }
    odb::dbBox_create $pin $layer [expr {$west + $shift}] $south [expr {$east + $shift}] $north
  }
  $pin setPlacementStatus LOCKED
}
puts "top_eco: [llength $result_terms] result pins moved [format %.3f [expr {double($shift) / $dbu}]] um east"

# Move the port buffers to the pins and turn each output's repeaters round
# Each result register lies midway between its base and ECO pins, so the
# repeaters that carried a bit west to its base pin are reflected about the
# register and carry it east by the same distance. A repeater within
# ECO_REFLECT_MIN_UM of the register stays, and so does every repeater from
# the first one whose output feeds other cells too.
set reflect_min [expr {round([expr {[info exists ::env(ECO_REFLECT_MIN_UM)] ? $::env(ECO_REFLECT_MIN_UM) : 10.0}] * $dbu)}]
set bottom [expr {[[$block getCoreArea] yMin] + round(0.54 * $dbu)}]
set core [$block getCoreArea]
set moved_cells {}
set reflected 0
foreach bterm $result_terms {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [$bterm getNet]

  # res_tready: its input buffer
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [$iterm getInst]
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      error "top_eco: [$bterm getName] has no single input buffer"
    }
    set buffer [lindex $loads 0]
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $bottom
    lappend moved_cells $buffer
    continue
  }

  # outputs: walk back from the pin to the launching cell
  set chain {}
  set private {}
  while {1} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "top_eco: net [$net getName] behind [$bterm getName] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    if {![is_repeater $inst]} break
    lappend private [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2}]
    lappend chain $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {![llength $chain]} {
    error "top_eco: [$bterm getName] has no port buffer"
  }
  set launch_box [$inst getBBox]
  set launch_x [expr {([$launch_box xMin] + [$launch_box xMax]) / 2}]
  set position 0
  foreach repeater $chain alone $private {
    if {!$alone} break
    set width [[$repeater getMaster] getWidth]
    lassign [$repeater getLocation] x y
    if {$position == 0} {
      set x [expr {$pin_x - $width / 2}]
      set y $bottom
    } else {
      set centre [expr {$x + $width / 2}]
      if {abs($centre - $launch_x) < $reflect_min} continue
      set x [expr {2 * $launch_x - $centre - $width / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      incr reflected
    }
    $repeater setPlacementStatus PLACED
    $repeater setLocation $x $y
    lappend moved_cells $repeater
    incr position
  }
}
puts "top_eco: [llength $moved_cells] cells moved, $reflected of them repeaters reflected about their register"

# Unroute the nets of the moved cells
# Their wires no longer reach the pins. Once a net is unrouted, repair_timing
# no longer takes the block as routed, so it keeps the placement parasitics
# and Steiner trees instead of building its buffer trees on the router's
# routes, which are the base's guides read back.
puts "top_eco: [eco_unroute $moved_cells] nets of the moved cells unrouted"
puts "top_eco: [estimate_cell_nets $moved_cells] nets estimated again"
report_port_slack "pins moved"

# Keep repair to the changed interfaces
# Only the cells on paths from the list inputs, to list_tready, to the
# result outputs and from res_tready may change, and never a register or a
# clock cell. Every other cell and net is marked do not touch for the
# repair and released after it.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] .. flow scripts hold_cells.tcl]
set list_inputs [get_ports {list_tdata* list_tkeep* list_tdest* list_tlast list_tvalid}]
set result_outputs [get_ports {res_tdata* res_tkeep* res_tlast res_tvalid}]
set scope [dict create]
foreach cell [concat \
    [get_fanout -from $list_inputs -flat -only_cells] \
    [get_fanin -to [get_ports list_tready] -flat -only_cells] \
    [get_fanin -to $result_outputs -flat -only_cells] \
    [get_fanout -from [get_ports res_tready] -flat -only_cells]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || ![eco_standard_cell $inst] || [dict exists $clock_cells [$inst getName]]} continue
  dict set scope [$inst getName] 1
}
set held [eco_hold_outside $block $scope]
puts "top_eco: [dict size $scope] cells open to repair, [llength [lindex $held 0]] cells and [llength [lindex $held 1]] nets held"

# Repair slew, setup and hold on those paths
# Setup repair keeps every buffer. When a buffer is removed in incremental
# mode, the router joins the two nets' routes at the buffer's pins, and it
# stops with GRT-0703 where a route read back from the base's guides ends
# one grid cell away from the cell that it now finds the pin in, as for a
# pin on a cell boundary.
set setup_moves [expr {[info exists ::env(ECO_SETUP_ITERATIONS)] ? $::env(ECO_SETUP_ITERATIONS) : 300}]
repair_design -slew_margin 10 -verbose
report_port_slack "slew repaired"
repair_timing -setup -skip_buffer_removal -max_iterations $setup_moves -verbose
report_port_slack "setup repaired"

# Release the registers and clock gates for hold repair
# Hold buffers go in front of register and clock gate pins, and
# repair_timing -hold stops with RSZ-3009 (insert_buffer failed) when every
# load that needs the delay is on a held cell. Every sequential master is
# barred first, so that none of these cells can be resized.
set_dont_use {*DFF* DHL* DLL* SDF* ICG*}
set released 0
foreach inst [lindex $held 0] {
  if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "top_eco: $released registers and clock gates released for hold repair"
repair_timing -hold -hold_margin 5 -verbose
report_port_slack "hold repaired"

eco_release $held

# Legalize and count the new, resized and moved cells
set changed [eco_changed $block $before]
eco_legalize $block $changed {200 40}
set limit [expr {[info exists ::env(ECO_CELL_SHARE)] ? $::env(ECO_CELL_SHARE) : 0.15}]
eco_count top_eco $block $before $clock_cells $limit
puts "top_eco: [estimate_cell_nets $changed] nets of the changed cells estimated at their legal places"
report_port_slack "legalized"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Reroute the nets of every changed cell
puts "top_eco: [eco_unroute $changed] nets unrouted for rerouting"
# The result nets now cross about 540 um more of the core (run
# mgu_top_eco_rev_02: -314.3 ps at the result outputs and -390.9 ps from
# res_tready after repair on placement estimates, which know only the
# platform's average wire). As in the base's global routes
# (upper_layers_top.tcl), the long point-to-point nets short of setup are
# typed as clock nets for this route, so that they take M4 to M7.
# ECO_UPPER_LAYERS = 0 leaves this out.
if {![info exists ::env(ECO_UPPER_LAYERS)] || $::env(ECO_UPPER_LAYERS) != 0} {
  source [file join [file dirname [info script]] .. flow scripts upper_layers_top.tcl]
  set upper [upper_layers_mark]
} else {
  set upper {}
}
global_route -end_incremental -allow_congestion -congestion_iterations 2
upper_layers_restore $upper

# The detailed route runs in a session of its own (top_eco_route.tcl),
# without the parasitics, which held the router's first iteration at 45 GB
# on trial fp7 of run mgu_top_route_09 against 42 GB alone.
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_grt.sdc

# Judge the interfaces on the global route's own wires
# Placement estimates know only the platform's average wire, not the layers
# that the router gave the long result nets (above). The global route's
# parasitics do, so the interfaces are reported on them once the database
# is written. These replace the extracted values on the nets that were not
# rerouted as well, which then take the base's guides as their wires.
estimate_parasitics -global_routing
report_port_slack "global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
