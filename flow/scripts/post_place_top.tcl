# Unit top after global placement

# Free the broadcast copies, put the result port buffers at their pins,
# then stitch the chains by the final locations
set script_dir [file dirname [info script]]
source [file join $script_dir release_copies_top.tcl]
source [file join $script_dir port_buffers_top.tcl]
source [file join $script_dir scan_stitch_top.tcl]
