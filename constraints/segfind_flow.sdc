# The flow reads a copy of this file from its results folder, so the functional SDC is found through SEGFIND_SDC.
set constraints [expr {[info exists ::env(SEGFIND_SDC)] ? [file dirname $::env(SEGFIND_SDC)] : "constraints"}]
source [file join $constraints segfind_func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that it gets a port buffer and a timed fanout tree. Sign-off holds it in each mode.
# It is given the whole core cycle, a quarter of the shift cycle, and the fabric chain is left to
# the shift mode, which times it at 40 ns.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$core -max 0.0 [get_ports scan_en]
# Scan enable to the fabric registers only changes between shift and capture, never in a fabric cycle.
set_false_path -from [get_ports scan_en] -to [get_clocks fabric_clk]

# SRAM CLOCK LEAD
# The tree schedules the SRAM clock pins about 1.0 ns ahead of the registers around them. Until it is
# built, the ideal clock carries that lead on the macro pins, so placement sees the read paths as the
# tree will leave them.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set_clock_latency -1.0 [get_pins -of_objects $sram_cells -filter "name == A_CLK || name == B_CLK"]
}
