set hook_dir [file dirname [info script]]
source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir scan_enable.tcl]
source [file join $hook_dir spares.tcl]
