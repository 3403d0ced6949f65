# Long setup-critical hops of the top, chosen on the tree's database with
# placement parasitics (see upper_layers_top.tcl), written one net a line to
# UPPER_LAYERS_FILE. Run as a session of its own from pre_grt_top.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] upper_layers_top.tcl]
set stream [open $::env(UPPER_LAYERS_FILE) w]
foreach net [upper_layers_select] {
  puts $stream [$net getName]
}
close $stream
