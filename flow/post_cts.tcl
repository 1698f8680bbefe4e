# TAP BALANCE
# The eight local trees differ in depth, the centre's being about 250 ps later than the ends' at the
# slow corner. Buffers between a tap and its local tree bring each tree's mean register arrival to
# the latest one, so the taps themselves stay balanced.
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [$inst isBlock] } {
      continue
    }
    if { [regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc tap_means { block } {
  estimate_parasitics -placement
  set means {}
  for { set tap 0 } { $tap < 8 } { incr tap } {
    set total 0.0
    set count 0
    foreach name [clock_sinks [$block findNet clktree_tap_${tap}_net]] {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if { [string is double -strict $arrival] && $arrival > -1e6 } {
        set total [expr { $total + $arrival }]
        incr count
      }
    }
    lappend means [expr { $count ? $total / $count : 0.0 }]
  }
  return $means
}

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set means [tap_means $block]
utl::info FLW 11 "Tap means before balance: [lmap mean $means { format %.3f $mean }]"
set latest [tcl::mathfunc::max {*}$means]
set delay_master [$db findMaster sg13g2_buf_8]
set step 0.12
for { set tap 0 } { $tap < 8 } { incr tap } {
  set count [expr { int(([lindex $means $tap] - $latest) / -$step + 0.5) }]
  set tap_net [$block findNet clktree_tap_${tap}_net]
  set location [[$block findInst clktree_tap_$tap] getLocation]
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  set net $tap_net
  for { set index 0 } { $index < $count } { incr index } {
    set buffer [odb::dbInst_create $block $delay_master clktree_delay_${tap}_$index]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clktree_delay_${tap}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set local_net($tap) $net
}
detailed_placement
set means [tap_means $block]
utl::info FLW 12 "Tap means after balance: [lmap mean $means { format %.3f $mean }]"

# SRAM CLOCK BRANCH
# The macros' input hold is up to 1.0 ns at the slow corner, so their clock pins hang on the tap
# nets ahead of the tree below the taps, and lead the registers around them by its insertion delay.
set core [$block getCoreArea]
set eighth [expr { ([$core xMax] - [$core xMin]) / 8 }]
set branch_master [$db findMaster sg13g2_buf_8]
set sram_pins {}
foreach entry $::segfind_sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lappend sram_pins [get_pins "$inst_name/$pin_name"]
  if { ![info exists branch($inst_name)] } {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set tap_index [expr { min(7, max(0, ($x - [$core xMin]) / $eighth)) }]
    set index [array size branch]
    set buffer [odb::dbInst_create $block $branch_master clktree_sram_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $local_net($tap_index)
    set net [odb::dbNet_create $block clktree_sram_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set branch($inst_name) $net
  }
  $iterm connect $branch($inst_name)
}
detailed_placement

# FABRIC_CLK LEAVES
# The builder's H-tree spans the fabric_clk registers from the west column to the channel between
# banks 2 and 3, and the hit banks push its leaf buffers into the channel beside bank 0, up to 800 um
# from their registers. Registers over 150 um from their leaf buffer get a buffer among them instead.
proc leaf_nets { net } {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_buf} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif { ![regexp {^sg13g2_inv} [[$inst getMaster] getName]] } {
      incr registers
    }
  }
  if { $registers } {
    lappend leaves $net
  }
  return $leaves
}

proc distance { a b } {
  expr { abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin]) }
}

set leaf_master [$db findMaster sg13g2_buf_4]
set leaf_reach [ord::microns_to_dbu 150]
set group_reach [ord::microns_to_dbu 80]
set leaf_buffers 0
foreach net [leaf_nets [$block findNet fabric_clk]] {
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver_box [$iterm getBBox]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    if { [distance [$iterm getBBox] $driver_box] > $leaf_reach } {
      lappend far $iterm
    }
  }
  while { [llength $far] } {
    set seed [[lindex $far 0] getBBox]
    set group {}
    set rest {}
    foreach iterm $far {
      if { [llength $group] < 8 && [distance [$iterm getBBox] $seed] <= $group_reach } {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set x 0
    set y 0
    foreach iterm $group {
      set x [expr { $x + [[$iterm getBBox] xMin] }]
      set y [expr { $y + [[$iterm getBBox] yMin] }]
    }
    set buffer [odb::dbInst_create $block $leaf_master clktree_fabric_$leaf_buffers]
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set group_net [odb::dbNet_create $block clktree_fabric_${leaf_buffers}_net]
    $group_net setSigType CLOCK
    [$buffer findITerm X] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    incr leaf_buffers
  }
}
utl::info FLW 15 "fabric_clk: $leaf_buffers buffers beside registers far from their leaf buffer."
detailed_placement

# PORT REGISTERS
# Port budgets count from the mean arrival, so a port register that the local tree clocks early
# gets buffers on its own clock pin until it sits within 150 ps of the mean. One over 250 ps late,
# such as a scan chain end behind a list gate of the ranking, moves up its own branch to the latest
# net that arrives by the mean, never past its clock gate. Each move delays the other registers on
# that net a little, so only clear outliers move. The scan ports count as well.
proc clock_branch { pin } {
  set branch {}
  while { 1 } {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      break
    }
    lappend branch [list [sta::sta_to_db_net $net] [get_property $driver arrival_max_rise]]
    if { ![string match "sg13g2_buf_*" [get_property [$driver instance] ref_name]] } {
      break
    }
    set pin [get_pins -of_objects [$driver instance] -filter "direction==input"]
  }
  return $branch
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"]
set total 0.0
set count 0
set core_registers [dict create]
foreach pin $register_pins {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && $arrival > -1e6 } {
    set total [expr { $total + $arrival }]
    incr count
    dict set core_registers [get_full_name [$pin instance]] 1
  }
}
set mean [expr { $total / $count }]
set port_registers {}
foreach pin [concat \
    [get_fanin -to [get_ports {seg_valid[*] seg_data[*] scan_out[*]}] -startpoints_only -flat] \
    [get_fanout -from [get_ports {hit_valid[*] hit_cell[*] hit_time[*] bx_id[*] bx_strobe core_rst_n scan_in[*]}] -endpoints_only -flat]] {
  if { ![$pin is_top_level_port] && [dict exists $core_registers [get_full_name [$pin instance]]] } {
    lappend port_registers [$pin instance]
  }
}
set skew_master [$db findMaster sg13g2_buf_2]
set moved 0
foreach cell [lsort -unique $port_registers] {
  set inst [sta::sta_to_db_inst $cell]
  set clock_iterm [$inst findITerm CLK]
  if { $clock_iterm eq "NULL" } {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
  set arrival [get_property $clock_pin arrival_max_rise]
  if { ![string is double -strict $arrival] || ($arrival > $mean - 0.15 && $arrival < $mean + 0.25) } {
    continue
  }
  if { $arrival > $mean } {
    set target ""
    foreach entry [lrange [clock_branch $clock_pin] 1 end] {
      lassign $entry net net_arrival
      if { [llength [$net getITerms]] > 8 } {
        continue
      }
      set target $net
      set target_arrival $net_arrival
      if { $net_arrival <= $mean } {
        break
      }
    }
    if { $target eq "" } {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $target
    utl::info FLW 16 "[$inst getName] at [format %.3f $arrival] ns against a mean of [format %.3f $mean] ns moves to\
      [$target getName], driven at [format %.3f $target_arrival] ns."
    continue
  }
  set count [expr { int(($mean - $arrival - 0.15) / 0.1) + 1 }]
  set net [$clock_iterm getNet]
  set location [$inst getLocation]
  for { set index 0 } { $index < $count } { incr index } {
    set buffer [odb::dbInst_create $block $skew_master clktree_port_${moved}_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clktree_port_${moved}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $clock_iterm disconnect
  $clock_iterm connect $net
  utl::info FLW 13 "[$inst getName] at [format %.3f $arrival] ns against a mean of [format %.3f $mean] ns gets $count buffers."
  incr moved
}
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The ideal lead that the SDC put on the SRAM clock pins before the tree stays in the session
# unless it is removed, so it is taken off before the SDC is read again.
unset_clock_latency [concat {*}$sram_pins]
set ::clock_tree_built 1
read_sdc $::env(SEGFIND_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk
foreach pin [lrange $sram_pins 0 3] {
  report_checks -from $pin -path_delay min -format full_clock_expanded -digits 3
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [file dirname [info script]]] scripts report_sram_reads.tcl]
report_sram_reads "clock tree"
