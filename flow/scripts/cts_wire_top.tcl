# Clock wire estimate

# Estimate clock wires on M5
# The platform's clock wire estimate is the M1-heavy average (51 ohm/um), and
# the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] release_regions_top.tcl]
source [file join [file dirname [info script]] dpl_reach_top.tcl]
if {![info exists ::env(TOP_ICG_SPLIT)] || $::env(TOP_ICG_SPLIT) > 0} {
  source [file join [file dirname [info script]] icg_split_top.tcl]
}
source [file join [file dirname [info script]] slice_clock_detach_top.tcl]
# TOP_CLOCK_TRUNK = 0 leaves the trunk out and the tree builder builds from
# the port, as in run mgu_top_route_04.
if {![info exists ::env(TOP_CLOCK_TRUNK)] || $::env(TOP_CLOCK_TRUNK) != 0} {
  source [file join [file dirname [info script]] clock_trunk_top.tcl]
}
