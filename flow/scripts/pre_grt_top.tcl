# Unit top before global routing: HB cells for hold repair, and the
# legalizer's reach for the buffers that repair adds
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] dpl_reach_top.tcl]
source [file join [file dirname [info script]] slice_grid_top.tcl]
