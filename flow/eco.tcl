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

# MACRO INPUT ANTENNAS
# Diodes did not mend antennas on the SRAMs' data inputs in runs r06 and r07: rounds of repair left
# the same nets. Each such pin gets a buffer beside it instead, so that the long wire ends on the
# buffer's input and only a short one reaches the macro. The pins come from the routed start.
proc macro_antenna_iterms { report } {
  set block [ord::get_db_block]
  set iterms {}
  set pin ""
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master] } {
      continue
    }
    if { $pin eq "" || ![string match "*VIOLATED*" $line] } {
      continue
    }
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr { $slash - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
      set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
      if { $iterm ne "NULL" && $iterm ni $iterms } {
        lappend iterms $iterm
      }
    }
    set pin ""
  }
  close $file
  return $iterms
}

proc buffer_macro_inputs { iterms } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set index 0
  foreach iterm $iterms {
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    # Outside the macro edge that holds the pin, about 2 um off.
    set gap 2000
    if { [$pin xMin] - [$macro xMin] < 1000 } {
      set x [expr { [$macro xMin] - $gap - [$master getWidth] }]
    } elseif { [$macro xMax] - [$pin xMax] < 1000 } {
      set x [expr { [$macro xMax] + $gap }]
    } elseif { [$pin yMin] - [$macro yMin] < 1000 } {
      set y [expr { [$macro yMin] - $gap - [$master getHeight] }]
    } else {
      set y [expr { [$macro yMax] + $gap }]
    }
    set buffer [odb::dbInst_create $block $master eco_antenna_buf_$index]
    set net [odb::dbNet_create $block eco_antenna_net_$index]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 24 "[[$iterm getInst] getName] [[$iterm getMTerm] getName]: buffer eco_antenna_buf_$index beside the pin"
    incr index
  }
}

set antenna_start $::env(REPORTS_DIR)/eco_antennas_start.log
check_antennas -report_file $antenna_start
set macro_antennas [macro_antenna_iterms $antenna_start]
utl::info FLW 25 "[llength $macro_antennas] macro inputs break an antenna rule at the start"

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
buffer_macro_inputs $macro_antennas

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
