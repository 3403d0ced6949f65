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
