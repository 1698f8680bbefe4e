# HAND-OFF TIMING VIEW AND ABSTRACT
# Run by 'make handoff' through the flow's run target in the eco variant, once for each corner and
# each in a session of its own (CORNERS holds one corner, or is empty for the typical libraries):
# with several corners loaded, a view written for one corner can take another corner's
# clock-to-output delays. Writes HANDOFF_DIR/segfind_CORNER.lib and, with the typical corner,
# HANDOFF_DIR/segfind.lef. With HANDOFF_MODE
# set, it writes only that mode's constraints, resolved, as HANDOFF_DIR/segfind_MODE.sdc.
source $::env(SCRIPTS_DIR)/util.tcl
set view_corner [expr { [env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : "typ" }]
if { [llength $view_corner] != 1 } {
  utl::error FLW 30 "One corner a session, not '$view_corner'"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
# The views follow the functional mode of the specification, as the sign-off times it.
set ::clock_tree_built 1
# The mode's driving cell on the clock ports would count into every arc of the timing view (run r20,
# release 1.0's layout: the slow view's arcs moved by up to 60 ps with it). The integrator's tree
# drives those ports, so a timing view is written with the driving cell on the other inputs only.
# The mode SDC is written from the constraints as they stand.
if { [env_var_exists_and_non_empty HANDOFF_MODE] } {
  read_sdc $::env(HANDOFF_SDC)
} else {
  set sdc_in [open $::env(HANDOFF_SDC)]
  set sdc_text [read $sdc_in]
  close $sdc_in
  set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $sdc_text \
    {\1[all_inputs -no_clocks]} rewritten]
  if { $count != 1 } {
    utl::error FLW 31 "Expected one set_driving_cell on all inputs in $::env(HANDOFF_SDC), found $count"
  }
  file mkdir $::env(HANDOFF_DIR)
  set sdc_path [file join $::env(HANDOFF_DIR) view_constraints.tmp.sdc]
  set sdc_out [open $sdc_path w]
  puts -nonewline $sdc_out $rewritten
  close $sdc_out
  read_sdc $sdc_path
  file delete $sdc_path
}
# Each corner's view is timed with that corner's parasitics: the sign-off's extraction of the layout
# at maximum RC for slow and minimum RC for fast (HANDOFF_SPEF_DIR), the flow's nominal extraction
# for the typical view and the mode SDCs.
set corner_spef [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
if { [dict exists $corner_spef $view_corner] } {
  set spef_path [file join $::env(HANDOFF_SPEF_DIR) [dict get $corner_spef $view_corner]]
  if { ![file readable $spef_path] } {
    utl::error FLW 70 "No $view_corner parasitics for the view: $spef_path"
  }
} else {
  set spef_path $::env(RESULTS_DIR)/6_final.spef
}
log_cmd read_spef $spef_path
set_propagated_clock [all_clocks]

file mkdir $::env(HANDOFF_DIR)
if { [env_var_exists_and_non_empty HANDOFF_MODE] } {
  # The mode's constraints as the tools resolved them, free of the project's Tcl.
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
} else {
  # The integrator's tree drives the clock ports: no driving cell of ours, no source latency.
  set_input_transition 0 [get_ports {core_clk fabric_clk}]
  set_clock_latency -source 0 [all_clocks]
  if { [env_var_exists_and_non_empty CORNERS] } {
    log_cmd write_timing_model -scene $view_corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
  } else {
    log_cmd write_timing_model $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
    log_cmd write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
  }
}
