# ECO ON THE ROUTED DATABASE
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set ::flow_dir [file dirname [file normalize [info script]]]
source [file join $::flow_dir global_route.tcl]
source [file join $::flow_dir rebuffer_chains.tcl]
source [file join $::flow_dir useful_skew.tcl]

set block [ord::get_db_block]

# PARASITICS
# One SPEF a corner, from a folder: the sign-off's extraction of the start, later the round's own.
set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
proc read_parasitics { folder } {
  global spef_files
  dict for { corner file } $spef_files {
    set path $folder/$file
    if { ![file readable $path] } {
      utl::error FLW 20 "No SPEF for the $corner corner: $path"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
    log_cmd read_spef -corner $corner $path
    sta::set_path_divider /
  }
}

proc report_state { title } {
  set figures {}
  foreach corner [dict keys $::spef_files] {
    lappend figures "$corner setup [format %.3f [worst_slack -max -corner $corner]] hold\
      [format %.3f [worst_slack -min -corner $corner]]"
  }
  utl::info FLW 21 "$title: [join $figures {, }] ns; setup TNS\
    [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
  report_check_types -max_slew -max_capacitance -violators -format end
}

# OWN EXTRACTION
# The round extracts its own routed result with OpenRCX, the kit's rules and the cut resistances
# that the sign-off's extraction sets, in a session of its own (flow/extract.tcl): extraction in
# this session would drop the router's patches from the database that the round writes. The rules
# give nominal capacitance; the slow and fast corners take it 12% up and down, through the SPEF's
# capacitance unit.
set corner_capacitance [dict create slow 1.12 fast 0.88]

proc extract_round { name } {
  global spef_files corner_capacitance
  set folder $::env(OBJECTS_DIR)/eco_extraction_$name
  file mkdir $folder
  write_db $folder/routed.odb
  exec env EXTRACT_DB=$folder/routed.odb EXTRACT_SPEF=$folder/nominal.spef $::env(OPENROAD_EXE) \
    -exit -no_init -threads $::env(NUM_CORES) [file join $::flow_dir extract.tcl] > $folder/extract.log 2>@1
  if { ![file readable $folder/nominal.spef] } {
    utl::error FLW 57 "The extraction of round $name wrote no SPEF: see $folder/extract.log"
  }
  file delete $folder/routed.odb
  dict for { corner file } $spef_files {
    exec sed "s/^\\*C_UNIT .*/*C_UNIT [dict get $corner_capacitance $corner] PF/" \
      $folder/nominal.spef > $folder/$file
  }
  file delete $folder/nominal.spef
  read_parasitics $folder
  rebudget_ports
  return $folder
}

# PORT BUDGETS
# The SDC written by the flow keeps the reference register that the clock tree step chose for the port
# budgets. The sign-off picks the register at the mean arrival again on each layout, so the SDC is
# read again whenever the parasitics change (fast-corner setup on bx_strobe differed by 33 ps on r16fe).
proc rebudget_ports { } {
  set ::clock_tree_built 1
  read_sdc $::env(SEGFIND_SDC)
  set_propagated_clock [all_clocks]
}

read_parasitics $::env(ECO_SPEF_DIR)
rebudget_ports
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

# Every instance's master and place, and every net's pins, so that changes can be found afterwards.
proc placements { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc net_pins { net } {
  lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc rewired_nets { pins_before } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
      lappend nets $net
    }
  }
  return $nets
}

proc estimate_nets { nets } {
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net ne "NULL" } {
      est::estimate_parasitic_net $sta_net
    }
  }
  sta::delays_invalid
}

set before [placements]
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# INCREMENTAL ROUTE AND PARASITICS
# The router reads the stored guides only at its first query, and only while every net has some:
# load them before the netlist changes, or no route is found (EST-0005).
remove_fillers
global_route -start_incremental
if { ![grt::have_routes] } {
  utl::warn FLW 27 "No stored guides: the changed nets are routed without the others' usage"
}

# Changed nets are timed by placement estimates, which need no route. The stored guides can miss a
# pin without any pin lying outside them by the test above: diodes and the cells that the antenna
# repair's legaliser moves come after the guides were saved. On such a net an estimate from the
# global route stops repair_design (RSZ-0074 on net31343 at the start of a clean rebuild's second
# round). The round's own extraction times every net again after routing.
set outside [pins_outside_guides [$block getNets]]
set parasitics_source -placement
utl::info FLW 28 "$outside pins lie outside their nets' guides by the box test; changed nets get placement parasitics"

# Buffers placed by hand must come ahead of the estimate, or repair_design stops (EST-0104). The
# long wire, now driven by the buffer beside the pin, keeps its extracted parasitics.
if { [env_var_exists_and_non_empty ECO_MACRO_OUTPUT_SPAN] } {
  buffer_macro_outputs [long_macro_outputs $::env(ECO_MACRO_OUTPUT_SPAN)]
}
estimate_parasitics $parasitics_source
read_parasitics $::env(ECO_SPEF_DIR)
report_state "After the incremental route opened"

# REPAIR
# Each repair times the nets that it touches by placement estimates, resized cells' nets too, which
# read better than their extraction: run r20e's view after the setup repair was +0.303 ns, and
# +0.025 ns once the nets that kept their pins had the sign-off's parasitics back. Each setup repair
# is therefore followed by that refresh, and by the removal of rebuffer chains, and repeated while
# it gains and stays under the setup margin.
proc refresh_parasitics { } {
  read_parasitics $::env(ECO_SPEF_DIR)
  estimate_nets [rewired_nets $::pins_before]
}

repair_design_helper
refresh_parasitics
report_state "After repair_design, with extracted parasitics for every net that kept its pins"

# DRIVERS OVER THE CAPACITANCE LIMIT
# repair_design judges nets by its own estimate, not by the SPEF, so a long hop behind a weak cell
# (a flow hold buffer) can stay over its limit. Each driver still over its limit by the extraction
# gets a buffer after it, which then drives the net.
proc capacitance_violators { } {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc buffer_over_limit { pins } {
  set index 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      utl::error FLW 71 "Capacitance violator $name is not one pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      utl::warn FLW 72 "$name: a macro output, left to repair_design"
      continue
    }
    set location [$inst getLocation]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]] \
      -buffer_name eco_cap_buf_$::env(FLOW_VARIANT)_$index -net_name eco_cap_net_$::env(FLOW_VARIANT)_$index
    utl::info FLW 73 "$name ([[$inst getMaster] getName]): buffer eco_cap_buf_$::env(FLOW_VARIANT)_$index after it"
    incr index
  }
  return $index
}

# CLOCK NETS ON DETOURS
# Global routing can move a tree net out of a crowded channel between banks and round the end of the
# bank row, which makes every register below it late. A tree net whose extracted wire exceeds 0.1 pF
# and three times what its pins' half perimeter gives at 0.25 fF/um is taken for such a detour: its
# driver becomes sg13g2_buf_16, and the net is routed again.
proc detour_clock_drivers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set box [$net getTermBBox]
    set span [expr { ([$box dx] + [$box dy]) / double($dbu) }]
    sta::redirect_string_begin
    report_net -digits 4 [string map {\\ {}} [$net getName]]
    set text [sta::redirect_string_end]
    # A range when the corners differ: the larger value is the slow corner's
    if { ![regexp {Wire capacitance:\s+([\d.]+)(?:-([\d.]+))?} $text -> low high] } {
      utl::error FLW 74 "No wire capacitance for [$net getName]"
    }
    set wire_ff [expr { 1000.0 * ($high eq "" ? $low : $high) }]
    if { $wire_ff > 100 && $wire_ff > 3 * 0.25 * $span } {
      lappend drivers [list [[$driver getInst] getName] [$net getName] $span $wire_ff]
    }
  }
  return $drivers
}

proc enlarge_detour_drivers { drivers } {
  set largest [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  foreach row $drivers {
    lassign $row name net span wire_ff
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if { $master eq "sg13g2_buf_16" } {
      utl::info FLW 75 "$net: [format %.0f $wire_ff] fF of wire on a [format %.0f $span] um span, driver $name already sg13g2_buf_16"
      continue
    }
    replace_cell $name sg13g2_buf_16
    utl::info FLW 76 "$net: [format %.0f $wire_ff] fF of wire on a [format %.0f $span] um span, driver $name $master swapped for sg13g2_buf_16"
    incr count
  }
  return $count
}

set detours [detour_clock_drivers]
set over_limit [capacitance_violators]
if { [enlarge_detour_drivers $detours] + [buffer_over_limit $over_limit] > 0 } {
  refresh_parasitics
  report_state "After the detour and capacitance repairs"
}

for { set round 1 } { $round <= 3 } { incr round } {
  set start [worst_slack -max]
  repair_timing_helper -setup
  remove_rebuffer_chains refresh_parasitics
  report_state "After setup repair $round, with extracted parasitics for every net that kept its pins"
  if { [worst_slack -max] >= $::env(SETUP_SLACK_MARGIN) || [worst_slack -max] < $start + 0.005 } {
    break
  }
}
# What the setup repair leaves gets useful skew (flow/useful_skew.tcl): registers still under the
# setup margin at D are clocked later where their output paths keep the margin and D keeps 0.1 ns
# of hold, and the setup repair runs once more.
set skewed [useful_skew $::env(SETUP_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) 0.1 eco_$::env(FLOW_VARIANT)]
if { $skewed > 0 } {
  refresh_parasitics
  report_state "After useful skew on $skewed registers"
  repair_timing_helper -setup
  remove_rebuffer_chains refresh_parasitics
  report_state "After the last setup repair, with extracted parasitics for every net that kept its pins"
}
repair_timing_helper -hold
report_state "After hold repair, by the repair's own view"

# HOLD DELAYS
# Register inputs under the hold margin at either corner get a delay cell in front of the pin, as
# long as their setup slack covers the cell at the slow corner (about 0.75 ns) on top of the setup
# margin. Names are sorted, so that the order does not depend on the timer's handles.
proc add_hold_delays { pass margin } {
  set needed [expr { $::env(SETUP_SLACK_MARGIN) + 0.9 }]
  set names {}
  foreach pin [all_registers -data_pins] {
    if { [get_property $pin slack_min] < $margin } {
      lappend names [get_full_name $pin]
    }
  }
  set added {}
  set skipped 0
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    if { [get_property $pin slack_max] < $needed } {
      incr skipped
      continue
    }
    # insert_buffer crashes without names for the new cell and net
    set index [llength $added]
    set cell_name eco_hold_$::env(FLOW_VARIANT)_${pass}_$index
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -buffer_name $cell_name -net_name eco_hold_net_$::env(FLOW_VARIANT)_${pass}_$index
    lappend added $name
  }
  utl::info FLW 32 "Hold delays, pass $pass: [llength $added] endpoints got a delay cell,\
    $skipped lack the setup slack for one"
  foreach name $added {
    puts "  $name"
  }
  return [llength $added]
}

# HOLD BY EXTRACTED PARASITICS
# A hold buffer that the repair backs out leaves its driver's net with the router's estimate. On
# r16fe a scan hop (g_counter[6].count[9] to g_entry[1].count[1] SCD) went from 73 fF extracted to
# 132 fF estimated at the fast corner, its data arrived 80 ps later, and the repair read -0.061 ns
# as +0.043 ns and left it. Nets whose pins are as they were get the sign-off's parasitics back
# here, so that only rewired nets are timed by estimates.
read_parasitics $::env(ECO_SPEF_DIR)
estimate_nets [rewired_nets $pins_before]
report_state "After hold repair, with extracted parasitics for every net that kept its pins"
if { [add_hold_delays 1 $::env(HOLD_SLACK_MARGIN)] > 0 } {
  estimate_nets [rewired_nets $pins_before]
  report_state "After hold delays"
}
buffer_macro_inputs $macro_antennas

# LEGALISE AND ROUTE THE CHANGES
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

proc reroute { before } {
  set block [ord::get_db_block]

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

  # Each of those nets is also reconnected, which marks it for the incremental router in any case:
  # the guides of run r07e missed pins of cells that its round had resized.
  set touched [changed_nets $before]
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
}

# LOADS WITH A LARGER GATE
# A net that the diode rounds leave over the limit gets a larger gate on its violating pin: the load
# is swapped for the next size of the same cell (its name's last number), where that size exists and
# is not barred. The ratio is the wire's area over the gate's, so a larger gate lowers it (run r22's
# base: sg13g2_buf_1 to sg13g2_buf_2, input gate 0.1807 to 0.2132 um2, ratio about 215 to 182).
proc antenna_load_iterms { report } {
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
    if { $inst eq "NULL" } {
      utl::error FLW 64 "Antenna report names an unknown instance: $inst_name"
    }
    if { ![[$inst getMaster] isBlock] } {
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

proc larger_master { master } {
  if { ![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size] } {
    return NULL
  }
  set barred [expr { [env_var_exists_and_non_empty DONT_USE_CELLS] ? $::env(DONT_USE_CELLS) : {} }]
  foreach next {2 4 8 16} {
    if { $next <= $size } {
      continue
    }
    set name $stem$next
    set candidate [[ord::get_db] findMaster $name]
    if { $candidate eq "NULL" } {
      continue
    }
    set allowed 1
    foreach pattern $barred {
      if { [string match $pattern $name] } {
        set allowed 0
      }
    }
    if { $allowed } {
      return $candidate
    }
  }
  return NULL
}

proc enlarge_antenna_loads { iterms } {
  set count 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set larger [larger_master $master]
    if { $larger eq "NULL" } {
      utl::warn FLW 65 "[$inst getName] ([$master getName]): no larger size for its antenna pin"
      continue
    }
    if { ![$inst swapMaster $larger] } {
      utl::error FLW 66 "[$inst getName]: swapping [$master getName] for [$larger getName] failed"
    }
    utl::info FLW 67 "[$inst getName] [[$iterm getMTerm] getName]: [$master getName] swapped for [$larger getName]"
    incr count
  }
  return $count
}

# ANTENNA ROUNDS
# Diode rounds go on while they lower the count of violating nets: each costs a detailed route of
# about ten minutes, and on r06 the one net left after the flow's rounds stayed through three more.
# Nets left after them get larger loads, in rounds that also go on only while the count falls.
proc antenna_rounds { } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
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
  for { set round 1 } { $round <= 2 && $violations > 0 } { incr round } {
    set report $::env(REPORTS_DIR)/eco_antennas_left_$round.log
    check_antennas -report_file $report
    set swap_before [placements]
    global_route -start_incremental
    if { [enlarge_antenna_loads [antenna_load_iterms $report]] == 0 } {
      global_route -end_incremental
      break
    }
    reroute $swap_before
    set left [check_antennas]
    utl::info FLW 68 "Larger-load round $round: $violations nets before, $left after"
    if { $left >= $violations } {
      break
    }
    set violations $left
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

proc route_changes { before } {
  reroute $before
  antenna_rounds
}

route_changes $before

# ROUND'S OWN EXTRACTION
# The round ends on its own extraction of the routed result, and hold is repaired against it. A pass
# that adds delay cells routes them and extracts again; the figures of the last extraction are the
# round's result. This extraction read the same slacks as the sign-off's within 1 ps (run r18), so
# its passes need only 10 ps of hold margin, where the estimates before routing need the flow's.
set extracted_margin 0.01
set extraction [extract_round 1]
report_state "After routing, by the round's own extraction"
for { set pass 2 } { $pass <= 3 } { incr pass } {
  if { [worst_slack -min] >= $extracted_margin } {
    break
  }
  estimate_parasitics -placement
  read_parasitics $extraction
  rebudget_ports
  set pass_before [placements]
  set pins_before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  if { [add_hold_delays $pass $extracted_margin] == 0 } {
    global_route -end_incremental
    break
  }
  estimate_nets [rewired_nets $pins_before]
  report_state "After hold delays of pass $pass"
  route_changes $pass_before
  set extraction [extract_round $pass]
  report_state "After pass $pass, by the round's own extraction"
}

filler_placement $::env(FILL_CELLS)
global_connect
report_state "End, by the round's own extraction"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
