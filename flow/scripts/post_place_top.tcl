# Unit top after global placement

# Free the broadcast copies, then stitch the chains by the final locations
set script_dir [file dirname [info script]]
source [file join $script_dir release_copies_top.tcl]
source [file join $script_dir scan_stitch_top.tcl]
