# Top post-route repair
#
# The whole sign-off run of the routed top (run mgu_top_route_08) found
# 6,231 pins over the 320 ps slew limit at SS, most of them scan-flop SE
# pins in the response crossbar's slots, 2,276 clock pins over 60 ps at TT
# behind the clock gates, and hold misses on scan hops and list inputs
# (-77.2 ps SS, -84.1 ps FF). The flow repairs on placement parasitics only,
# and not after global routing. This stage reads the routed database with
# its extracted parasitics, sizes up slow clock leaves, repairs slew with a
# margin, then hold and setup, legalizes only the new and resized cells,
# reroutes only the nets whose pins changed, globally here and in detail in
# repair_route_top.tcl, which fills again and writes 6_1_fill.odb, from which
# the final report and the GDS follow (make top-repair).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_repair_input.odb 6_repair_input.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics for each corner, since with one read the
# fast corner keeps the slow one's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_repair_input.spef
}

set block [ord::get_db_block]
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 10}]
# Setup moves: on fp9, 300 moves reached -85.9 ps and 1,000 moves -72.3 ps
# by the resizer's count, in 5 and 18 minutes (run mgu_top_repair_02).
set setup_moves [expr {[info exists ::env(TOP_REPAIR_SETUP_MOVES)] ? $::env(TOP_REPAIR_SETUP_MOVES) : 1000}]

# what each cell is before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] dpl_reach_top.tcl]
remove_fillers

# Start the router's incremental mode before the edits, so that it gives
# guides to the nets whose wires are removed below (as in repair_slice.tcl).
# With -allow_congestion here as well, the incremental route of the first
# trial on run mgu_top_route_08 stopped with GRT-0703 (no segment reaches a
# pin); without it, the same edits routed.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Time the nets that the repair changes on placement estimates. The
# unchanged nets keep the extracted parasitics read above; without a
# source, the changed nets were timed with no wire at all (EST-0027), and on
# trial fp7 (run mgu_top_eco_01) the repair's own -3.1 ps of setup came out
# as -501.1 ps in sign-off's timing of the rerouted database.
# TOP_REPAIR_PARASITICS = none keeps that behaviour for comparison.
# The global router's incremental routes (global_routing) cannot serve:
# read back from the routed database's guides, a 50-pin net's route reached
# one pin, and repair_design stopped with RSZ-0074 (trial fp9, run
# mgu_top_route_10). So the changed nets are timed on placement estimates.
set parasitics_source [expr {[info exists ::env(TOP_REPAIR_PARASITICS)] ? $::env(TOP_REPAIR_PARASITICS) : "placement"}]
if {$parasitics_source ne "none"} {
  est::set_parasitics_src $parasitics_source
  puts "repair_top: changed nets timed on $parasitics_source parasitics"
}
source [file join [file dirname [info script]] upper_layers_top.tcl]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -format end

# Size up the slow clock leaves
# The tree's cells are kept from repair by do-not-touch, which also stops
# replace_cell, so it is lifted for this step alone. SS slews lie above
# TT's, so the value is the sign-off limit at TT less a margin. As after
# the tree (cts_top.tcl), only clock gates and leaf buffers are sized, so
# that the trunk's balance holds.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
set ::clock_leaf_drivers 1
# One round only, since a second would need the wires estimated from
# placement, which would replace the extracted parasitics.
set ::clock_leaf_rounds 1
proc ::clock_leaf_driver_wanted {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_leaf_* [$inst getName]]}]
}
set ::env(SLICE_CLOCK_SLEW_PS) [expr {[info exists ::env(TOP_REPAIR_CLOCK_SLEW_PS)] ? $::env(TOP_REPAIR_CLOCK_SLEW_PS) : 55.0}]
source [file join [file dirname [info script]] clock_leaf_size.tcl]

# Buffer below the largest gates whose leaves stay slow
# TOP_REPAIR_CLOCK_SPLIT = 0 leaves it out.
if {![info exists ::env(TOP_REPAIR_CLOCK_SPLIT)] || $::env(TOP_REPAIR_CLOCK_SPLIT) != 0} {
  source [file join [file dirname [info script]] clock_leaf_split.tcl]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_split_* [$inst getName]]} {
      lappend kept $inst
    }
  }
}

# Bring the port registers' clocks together again, on the routed wires
# After the tree the port registers lay 44.8 ps from their mean on
# placement parasitics (trial fp9), and 83.3 ps in sign-off's clock checks
# of the routed top (run mgu_top_route_10; 518 of 1,712 over 44.4 ps: the
# result bank up to 70 ps early, u_fill_dist and u_list_dist up to 72 ps
# late by make check-top-physical). The alignment of the tree stage
# (port_skew_top.tcl) runs again here on the extracted parasitics, at the
# slow corner, with buffers of its own name that are kept from repair.
# TOP_REPAIR_PORT_SKEW = 0 leaves it out.
if {![info exists ::env(TOP_REPAIR_PORT_SKEW)] || $::env(TOP_REPAIR_PORT_SKEW) != 0} {
  set ::port_skew_keep_parasitics 1
  set ::port_skew_prefix delaybuf_portr_
  set ::port_skew_arrival max
  if {[info exists ::env(TOP_REPAIR_PORT_WINDOW_PS)]} {
    set ::port_skew_window_ps $::env(TOP_REPAIR_PORT_WINDOW_PS)
  }
  source [file join [file dirname [info script]] port_skew_top.tcl]
  foreach inst [$block getInsts] {
    if {[string match delaybuf_portr_* [$inst getName]]} {
      lappend kept $inst
    }
  }
}
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Read the constraints again on the routed tree
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), and the SDC that the flow writes freezes the register
# chosen after the tree. On trial fp9r, sign-off chose another register and
# found list_tdest[3] missing hold into u_list_dist/skid_select by 60.5 ps
# at SS, where the repair had read -11.6 ps on the frozen one (run
# mgu_top_repair_03). The port alignment above moves the mean again. So
# the project's constraints are read again here, as sign-off reads them,
# before slew, hold and setup are repaired.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Size up the small repeaters of failing long hops
# Sign-off's worst setup path on fp9r (-89.2 ps, run mgu_top_repair_03) is
# the list tree's east hop, u_lin_tree root_data to g_branch[3].copy_data,
# through BUFx3 repeaters each driving 23 to 31 fF of routed wire at 89 to
# 143 ps a stage, while setup repair spent its moves on a clock-gate enable
# that it could not mend. Every BUFx2, BUFx3 or BUFx4 whose output slew is
# over TOP_REPAIR_HOP_SLEW_PS at SS and whose setup slack is negative is
# replaced by a BUFx6f of the same threshold voltage, before the resizer
# runs. TOP_REPAIR_HOP_SLEW_PS = 0 leaves it out.
set hop_slew [expr {[info exists ::env(TOP_REPAIR_HOP_SLEW_PS)] ? $::env(TOP_REPAIR_HOP_SLEW_PS) : 60.0}]
if {$hop_slew > 0} {
  set hop_sized 0
  set hop_candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[234]_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
    set pin [get_pins -quiet "[$inst getName]/Y"]
    if {![llength $pin]} {
      error "repair_top: no output pin on [$inst getName]"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= 0} continue
    if {[get_property $pin slew_max] <= $hop_slew} continue
    lappend hop_candidates [list [$inst getName] BUFx6f_ASAP7_75t_$flavour]
  }
  foreach candidate $hop_candidates {
    lassign $candidate name larger
    replace_cell $name $larger
    incr hop_sized
  }
  puts "repair_top: $hop_sized repeaters on failing paths over $hop_slew ps of slew sized up to BUFx6f"
  report_worst_slack -max -digits 1
}

# Repair slew, then hold, then setup within a bound
repair_design -slew_margin $slew_margin -verbose
repair_timing -hold -hold_margin 0.005 -allow_setup_violations -verbose
# Setup repair keeps every buffer: removed in incremental mode, a buffer
# stopped the ECO revision's global route with GRT-0703 (eco/top_eco.tcl).
repair_timing -setup -skip_buffer_removal -max_iterations $setup_moves -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# Hold again, now without giving setup away
# On fp9r2 the hold pass ended at +0.007 ps and the setup pass after it
# left -28.2 ps, and sign-off found the list inputs 33.5 ps short of hold at
# FF (run mgu_top_repair_03). A second hold pass that may not make setup
# worse takes back what it can.
repair_timing -hold -hold_margin 0.005 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "repair_top: [llength $changed] cells new or resized"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets of every changed cell
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "repair_top: $rerouted nets unrouted for rerouting"

# New long hops short of setup go on M4 to M7 (upper_layers_top.tcl).
set upper [upper_layers_mark]
global_route -end_incremental -allow_congestion -congestion_iterations 2
upper_layers_restore $upper

# The detailed route runs in a session of its own (repair_route_top.tcl),
# since this one holds both corners' parasitics: on trial fp7 of run
# mgu_top_route_09 the router reached 45 GB in its first iteration here,
# against 42 GB for the whole route in a session of its own. The guides
# stay in the database.
orfs_write_db $::env(RESULTS_DIR)/6_repair_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_repair_grt.sdc

# Judge the repair on the global route's wires
# The resizer's figures above time the changed nets on placement estimates.
# Once the database is written, every net is estimated from the global
# route (the unchanged ones from the guides kept in the database), which
# knows the layers the router gave the long hops, as a second reading
# before the detailed route. TOP_REPAIR_REPORT_GRT = 0 leaves it out.
if {![info exists ::env(TOP_REPAIR_REPORT_GRT)] || $::env(TOP_REPAIR_REPORT_GRT) != 0} {
  estimate_parasitics -global_routing
  puts "repair_top: on global-route parasitics"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
