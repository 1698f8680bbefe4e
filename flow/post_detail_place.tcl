source [file join [file dirname [file dirname [info script]]] scripts report_sram_reads.tcl]
report_sram_reads placement
