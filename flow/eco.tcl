# ECO ON THE ROUTED DATABASE
# Run by 'make eco' through the flow's run target, in the flow variant 'eco'. It starts from the
# routed database ECO_START (the base variant's 5_route.odb, or the 6_1_fill.odb of an earlier ECO
# round), times it with the parasitics that the sign-off extracted from that layout (one SPEF for
# each corner, in ECO_SPEF_DIR), and then:
#   1. removes the fill cells and opens an incremental global route on the stored guides;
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

# STORED GUIDES
# A pin that lies outside every guide of its net breaks the router's estimate for that net: the
# 6_1_fill.odb of run r07e had 20 such pins, on cells that its ECO round had resized, and
# repair_design stopped on one of them (RSZ-0074).
proc pins_outside_guides { nets } {
  set count 0
  foreach net $nets {
    if { [$net isSpecial] || [$net getTermCount] < 2 } {
      continue
    }
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set covered 0
      foreach box $boxes {
        if { [$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin]
             && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin] } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        incr count
      }
    }
  }
  return $count
}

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

# A place for a buffer just outside the macro edge that holds the pin, about 2 um off; the
# legaliser moves it to the nearest free site.
proc pin_side_location { iterm master } {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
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
  return [list $x $y]
}

proc buffer_macro_inputs { iterms } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set index 0
  foreach iterm $iterms {
    set buffer [odb::dbInst_create $block $master eco_antenna_buf_$index]
    set net [odb::dbNet_create $block eco_antenna_net_$index]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[pin_side_location $iterm $master]
    $buffer setPlacementStatus PLACED
    utl::info FLW 24 "[[$iterm getInst] getName] [[$iterm getMTerm] getName]: buffer eco_antenna_buf_$index beside the pin"
    incr index
  }
}

# MACRO OUTPUTS ON LONG WIRES
# The SRAM read outputs may drive 64 fF, and the sign-off extracts about 0.28 fF/um on their nets
# (99 fF on 355 um in run r07e). With ECO_MACRO_OUTPUT_SPAN set (in um), every macro output whose
# net spans more than that gets a buffer beside the pin, which then drives the long wire.
proc long_macro_outputs { limit_um } {
  set block [ord::get_db_block]
  set iterms {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set box [$net getTermBBox]
      if { ([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron]) > $limit_um } {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc buffer_macro_outputs { iterms } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set index 0
  foreach iterm $iterms {
    set location [pin_side_location $iterm $master]
    set buffer [odb::dbInst_create $block $master eco_output_buf_$index]
    set net [odb::dbNet_create $block eco_output_net_$index]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $old
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 26 "$index macro outputs on long wires get a buffer beside the pin"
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

# INCREMENTAL ROUTE AND PARASITICS
# The router reads the stored guides only at its first query, and only while every net has some:
# load them before the netlist changes, or no route is found (EST-0005).
remove_fillers
global_route -start_incremental
if { ![grt::have_routes] } {
  utl::warn FLW 27 "No stored guides: the changed nets are routed without the others' usage"
}

# Changed nets are timed by the router's estimate only where every pin lies inside its net's
# guides, as after a full global route. A later round's start has pins outside them, so there the
# estimate comes from placement, which needs no route. Either way, nets that the repair leaves
# alone keep the sign-off's parasitics.
set outside [pins_outside_guides [$block getNets]]
if { $outside == 0 && [grt::have_routes] } {
  set parasitics_source -global_routing
} else {
  set parasitics_source -placement
}
utl::info FLW 28 "$outside pins lie outside their nets' guides: changed nets get $parasitics_source parasitics"

# Buffers placed by hand must come ahead of the estimate, or repair_design stops (EST-0104). The
# long wire, now driven by the buffer beside the pin, keeps its extracted parasitics.
if { [env_var_exists_and_non_empty ECO_MACRO_OUTPUT_SPAN] } {
  buffer_macro_outputs [long_macro_outputs $::env(ECO_MACRO_OUTPUT_SPAN)]
}
estimate_parasitics $parasitics_source
read_signoff_parasitics
report_state "After the incremental route opened"

repair_design_helper
report_state "After repair_design"
repair_timing_helper -setup
report_state "After setup repair"
repair_timing_helper -hold
report_state "After hold repair"

# HOLD DELAYS BY NAME
# The repair can read a scan hop as met that the sign-off does not (run r13fe: -0.054 ns at the fast
# corner, read as +0.031 ns after the repair). A delay cell goes in front of each pin named in the
# file ECO_HOLD_PINS, one pin a line.
if { [env_var_exists_and_non_empty ECO_HOLD_PINS] } {
  set stream [open $::env(ECO_HOLD_PINS)]
  set hold_pins [split [string trim [read $stream]] "\n"]
  close $stream
  # insert_buffer crashes without names for the new cell and net
  set hold_index 0
  foreach pin_name $hold_pins {
    set pin [get_pins $pin_name]
    if { [llength $pin] != 1 } {
      utl::error FLW 56 "Hold pin $pin_name matches [llength $pin] pins"
    }
    incr hold_index
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
  }
  report_state "After [llength $hold_pins] hold delays by name"
}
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
proc changed_nets { before } {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
set touched [changed_nets $before]

# Each of those nets is also reconnected, which marks it for the incremental router in any case:
# the guides of run r07e missed pins of cells that its round had resized.
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    $iterm connect $net
  }
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { [lrange [dict get $before $name] 1 2] ne [$inst getLocation] } {
    incr moved
  }
}
set removed 0
foreach name [dict keys $before] {
  if { [$block findInst $name] eq "NULL" && ![string match "*fill*" [lindex [dict get $before $name] 0]] } {
    incr removed
  }
}
utl::info FLW 22 "$added cells added, $removed removed, $resized resized, $moved moved;\
  [dict size $touched] nets to route again"
global_route -end_incremental
utl::info FLW 29 "[pins_outside_guides [dict values $touched]] pins of the rerouted nets lie outside their guides"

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

# Reconnected nets and nets with new diodes have lost their parasitics by now: estimate every
# changed net again from placement.
foreach net [dict values [changed_nets $before]] {
  set sta_net [sta::find_net [$net getName]]
  if { $sta_net ne "NULL" } {
    est::estimate_parasitic_net $sta_net
  }
}
sta::delays_invalid
report_state "End, with the sign-off's parasitics for unchanged nets and estimates for the rest"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
