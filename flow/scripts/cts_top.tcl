# Unit top after the clock tree

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# the built tree, kept so that the steps below can be tried again on it
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
# Size up the slow clock leaves
# Sign-off found 2,276 clock pins over 60 ps at TT behind the clock gates
# (run mgu_top_route_08), so the slice's leaf sizing runs here too, at the
# top's own value at SS on placement parasitics, and before the taps are
# balanced. It sizes only clock gates and the tree builder's leaf buffers:
# on every clock net it also sized the trunk's buffers after they were
# balanced (796 drivers in the first try of run mgu_top_route_09).
set ::clock_leaf_drivers 1
proc ::clock_leaf_driver_wanted {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_leaf_* [$inst getName]]}]
}
set ::env(SLICE_CLOCK_SLEW_PS) [expr {[info exists ::env(TOP_CLOCK_SLEW_PS)] ? $::env(TOP_CLOCK_SLEW_PS) : 45.0}]
source [file join [file dirname [info script]] clock_leaf_size.tcl]

if {![info exists ::env(TOP_CLOCK_TRUNK)] || $::env(TOP_CLOCK_TRUNK) != 0} {
  source [file join [file dirname [info script]] clock_balance_top.tcl]
}
source [file join [file dirname [info script]] slice_clock_hang_top.tcl]
# clock pins that the tree builder left on no net (clock_sink_check.tcl)
source [file join [file dirname [info script]] clock_sink_check.tcl]

# Bring the port registers' clocks together
source [file join [file dirname [info script]] port_skew_top.tcl]

# Tie the supplies of the tree's cells
# The tree builder's buffers, the trunk, the clock-gate copies, the balance
# chains and the slice pins' drivers reached sign-off with 2,472 supply pins
# on no net (run mgu_top_route_07). global_connect skips cells marked do
# not touch (ODB-0383), so it runs before they are, and before the
# parasitics are estimated again (EST-0104 after it).
global_connect

# Read the constraints again, since the port budgets' reference moves with
# the balanced tree
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -setup
report_clock_skew -hold

source [file join [file dirname [info script]] hold_cells.tcl]

# Keep repair off the tree
# Repair swapped 26 buffers of the clock gates' tree to SLVT (run
# mgu_top_route_04: none in the built tree, 26 after repair), which clocked
# the gates about 120 ps earlier still and cost their enables as much. The
# tree's buffers are left alone.
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match *_clock_driver $name] || [string match clk_trunk_* $name]} {
    $inst setDoNotTouch 1
    incr tree_cells
  }
}
puts "cts_top: $tree_cells clock tree cells kept from repair"

# Repair timing and legalize
# TOP_FIRST_PASS = 1 caps setup repair at 150 moves and leaves hold repair
# out, so that a first pass reaches routing. The tree of run
# mgu_top_route_01 clocked the top's registers 650 ps after the clock gates
# and slice pins, and unbounded repair made no progress past -280 ps in 730
# moves (20 minutes).
# Otherwise TOP_SETUP_MOVES, where set, caps setup repair, and hold is
# repaired in full.
# Slew and capacitance are repaired first: the clock-gate copies' test
# enables join the scan_en tree after it was buffered, and 6,027 pins, most
# of them those enables, were over the slew limit at sign-off (run
# mgu_top_route_07). The tree's cells are kept from it as from the rest.
repair_design_helper
if {[info exists ::env(TOP_FIRST_PASS)] && $::env(TOP_FIRST_PASS) == 1} {
  puts "cts_top: first pass, setup repair capped at 150 moves, no hold repair"
  repair_timing_helper -setup -max_iterations 150
} else {
  if {[info exists ::env(TOP_SETUP_MOVES)] && $::env(TOP_SETUP_MOVES) ne ""} {
    puts "cts_top: setup repair capped at $::env(TOP_SETUP_MOVES) moves, then hold repair"
    repair_timing_helper -setup -max_iterations $::env(TOP_SETUP_MOVES)
  } else {
    repair_timing_helper -setup
  }
  repair_timing_helper -hold
}
detailed_placement -max_displacement {1000 200}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
