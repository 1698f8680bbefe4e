# ECO ON THE ROUTED DATABASE
# Run by 'make eco' through the flow's run target, in the flow variant 'eco'. It starts from the
# routed database of the base variant (5_route.odb, fill cells in place), times it with the
# parasitics that the sign-off extracted from that layout (one SPEF for each corner, in
# ECO_SPEF_DIR), and then:
#   1. removes the fill cells and opens an incremental global route;
#   2. repairs slew and capacitance (repair_design), setup and hold (repair_timing);
#   3. legalises only the new and resized cells: every other cell is locked meanwhile;
#   4. takes the wires off each net whose pins changed or moved, routes those nets globally and in
#      detail, and repairs antennas on them;
#   5. puts the fill cells back and writes 6_1_fill.odb and .sdc, from which 'make do-6_report
#      do-gds' in the same variant writes the final database, netlist, SPEF and GDS.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] global_route.tcl]

set block [ord::get_db_block]

# The sign-off's SPEF for each corner of the flow.
set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
proc read_signoff_parasitics { } {
  global spef_files
  dict for { corner file } $spef_files {
    set path $::env(ECO_SPEF_DIR)/$file
    if { ![file readable $path] } {
      utl::error FLW 20 "No SPEF for the $corner corner: $path"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
    log_cmd read_spef -corner $corner $path
    sta::set_path_divider /
  }
}

proc report_state { title } {
  utl::info FLW 21 "$title: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, TNS\
    [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns; hold WNS\
    [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
  report_check_types -max_slew -max_capacitance -violators -format end
}

read_signoff_parasitics
report_state "Start, with the sign-off's parasitics"

# Record every instance's master and place, so that the changed ones can be found afterwards.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_signoff_parasitics
report_state "After the incremental route opened"

repair_design_helper
report_state "After repair_design"
repair_timing_helper -setup
report_state "After setup repair"
repair_timing_helper -hold
report_state "After hold repair"

# Legalise the new and resized cells only.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    incr added
  }
}
utl::info FLW 22 "$added cells added, [dict size $touched] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
# Antenna rounds go on while they lower the count of violating nets: each costs a detailed route of
# about ten minutes, and on r06 the one net left after the flow's rounds stayed through three more.
set violations [check_antennas]
for { set round 1 } { $round <= 3 && $violations > 0 } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
  set left [check_antennas]
  utl::info FLW 23 "Antenna round $round: $violations nets before, $left after"
  if { $left >= $violations } {
    break
  }
  set violations $left
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

report_state "End, with the sign-off's parasitics for unchanged nets and estimates for the rest"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
