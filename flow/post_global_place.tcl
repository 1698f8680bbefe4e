set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir tie_cells.tcl]
source [file join $flow_dir tie_share.tcl]
