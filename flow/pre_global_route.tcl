set flow_dir [file dirname [info script]]
source [file join $flow_dir sram_inputs.tcl]
source [file join $flow_dir global_route.tcl]
