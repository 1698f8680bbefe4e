# GATED WORD LEAVES
# The builder's H-tree spreads a gate's leaves evenly over the box of its sinks and gives each up to
# eight of them. Where a word's flops sit in clumps, a leaf then reaches flops up to 1,400 um away
# (run r08: 330 ps of slew at the typical corner behind the ranking's queue word gates). Such a
# subtree is built again from compact groups of sinks upwards, with a repeater every 350 um. Delay
# buffers after the gate bring the subtree's mean arrival back to the builder's where it is earlier.
proc gated_subtree { net buffers_name sinks_name } {
  upvar $buffers_name buffers $sinks_name sinks
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_buf} [[$inst getMaster] getName]] } {
      lappend buffers $inst
      gated_subtree [[$inst findITerm X] getNet] buffers sinks
    } else {
      lappend sinks $iterm
    }
  }
}

proc centre { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc mean_arrival { iterms } {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if { [string is double -strict $arrival] && $arrival > -1e6 } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  expr { $count ? $total / $count : 0.0 }
}

proc gated_buffer { master x y } {
  set block [ord::get_db_block]
  set name clktree_word_$::gated_buffers
  incr ::gated_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# A buffer at x y fed from net, whose driver stands at from, with repeaters on the way.
proc gated_feed { net from x y master } {
  lassign $from x0 y0
  set length [expr { abs($x - $x0) + abs($y - $y0) }]
  set hops [expr { int(ceil(double($length) / $::gated_repeat)) }]
  for { set hop 1 } { $hop < $hops } { incr hop } {
    set repeater [gated_buffer sg13g2_buf_8 [expr { $x0 + ($x - $x0) * $hop / $hops }] \
      [expr { $y0 + ($y - $y0) * $hop / $hops }]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  set inst [gated_buffer $master $x $y]
  [$inst findITerm A] connect $net
  return $inst
}

# Groups by recursive bisection: a set of points is cut across its longer side, the first part
# taking a multiple of size, until each part has at most size points within reach (half-perimeter
# of its box). Greedy groups round the westmost point (runs r09 to r21) left 997 leaves for 2,718
# sinks, 175 of them with a single sink, and 548 buffers above them, because a word's flops sit
# among other words' flops: 27,400 um2 of buffers, most of them over the ranking (run r20's base).
proc gated_extent { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }] \
    [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc gated_groups { points reach size } {
  set count [llength $points]
  lassign [gated_extent $points] dx dy
  if { $count <= 1 || ($count <= $size && $dx + $dy <= $reach) } {
    return [list $points]
  }
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr { 1 - $axis }] $points]]
  if { $count > $size } {
    set first [expr { $size * int(ceil(ceil(double($count) / $size) / 2.0)) }]
  } else {
    set first [expr { ($count + 1) / 2 }]
  }
  concat [gated_groups [lrange $sorted 0 [expr { $first - 1 }]] $reach $size] \
    [gated_groups [lrange $sorted $first end] $reach $size]
}

proc gated_centre { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
}

# Leaves of up to eight sinks within 200 um, then levels of up to eight buffers each, the reach
# doubling from 400 um until one buffer is left. Every sink sees the same number of levels.
proc gated_build { net from sinks } {
  set points [lmap iterm $sinks { list {*}[centre $iterm] $iterm }]
  set level {}
  foreach group [gated_groups $points [ord::microns_to_dbu 200] 8] {
    lassign [gated_centre $group] x y
    lappend level [list $x $y leaf [lmap point $group { lindex $point 2 }]]
  }
  set reach [ord::microns_to_dbu 400]
  set levels [list $level]
  while { [llength $level] > 1 } {
    set next {}
    foreach group [gated_groups $level $reach 8] {
      lassign [gated_centre $group] x y
      lappend next [list $x $y node $group]
    }
    lappend levels $next
    set level $next
    set reach [expr { $reach * 2 }]
  }
  gated_make $net $from [lindex $level 0]
}

proc gated_make { net from node } {
  lassign $node x y kind children
  if { $kind eq "leaf" } {
    set leaf [gated_feed $net $from $x $y sg13g2_buf_4]
    foreach iterm $children {
      $iterm disconnect
      $iterm connect [[$leaf findITerm X] getNet]
    }
    return
  }
  set buffer [gated_feed $net $from $x $y sg13g2_buf_8]
  foreach child $children {
    gated_make [[$buffer findITerm X] getNet] [list $x $y] $child
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::gated_buffers 0
set ::gated_repeat [ord::microns_to_dbu 350]
set gated_reach [ord::microns_to_dbu 300]
set rebuilt {}
foreach gate [$block getInsts] {
  if { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  gated_subtree $net buffers sinks
  set span 0
  foreach inst $buffers {
    set box [[[$inst findITerm X] getNet] getTermBBox]
    set span [expr { max($span, [$box dx] + [$box dy]) }]
  }
  if { $span <= $gated_reach } {
    continue
  }
  set before [mean_arrival $sinks]
  foreach inst $buffers {
    set old [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  gated_build $net [centre [$gate findITerm GCLK]] $sinks
  lappend rebuilt [list $gate $sinks $before [ord::dbu_to_microns $span]]
}
detailed_placement
estimate_parasitics -placement

set delay_master [$db findMaster sg13g2_buf_8]
set gated_step 0.12
set delays 0
foreach entry $rebuilt {
  lassign $entry gate sinks before span
  set after [mean_arrival $sinks]
  set count [expr { int(round(($before - $after) / $gated_step)) }]
  set net [[$gate findITerm GCLK] getNet]
  for { set k 0 } { $k < $count } { incr k } {
    lassign [centre [$gate findITerm GCLK]] x y
    set delay [gated_buffer sg13g2_buf_8 $x $y]
    set next [[$delay findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $next
      }
    }
    [$delay findITerm A] connect $net
    incr delays
  }
  utl::info FLW 53 "[$gate getName]: leaf span [format %.0f $span] um, [llength $sinks] sinks rebuilt,\
    mean arrival [format %.3f $before] ns before and [format %.3f $after] ns after, $count delay buffers."
}
detailed_placement
utl::info FLW 54 "Gated subtrees rebuilt: [llength $rebuilt], $::gated_buffers buffers with $delays for delay."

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
# In the order of the registers' names: each buffer changes the arrivals of the registers after it,
# and the handles that STA returns sort by their memory address, which changes from run to run
# (runs r13 and r16 of the same sources differed from here on; run r16, section Repeatability).
set port_register_by_name [dict create]
foreach cell $port_registers {
  dict set port_register_by_name [get_full_name $cell] $cell
}
foreach name [lsort [dict keys $port_register_by_name]] {
  set cell [dict get $port_register_by_name $name]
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

# CLOCK SLEW
# A leaf of the builder can still run a few hundred microns to clock gates (run r08: a buf_4 on tap
# 2 fed four gates over 540 um). The driver of any clock pin whose slew exceeds 150 ps at the slow
# corner, about 115 ps at the typical one, is made one size larger, up to sg13g2_buf_16.
estimate_parasitics -placement
set larger [dict create sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
set upsized 0
for { set round 0 } { $round < 3 } { incr round } {
  set drivers {}
  foreach pin [get_pins -of_objects [get_nets {clknet_* clktree_* core_clk fabric_clk}] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] || $slew <= 0.15 } {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set changed 0
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if { [dict exists $larger $master] } {
      replace_cell $cell [lindex [get_lib_cells */[dict get $larger $master]] 0]
      incr changed
    }
  }
  incr upsized $changed
  if { !$changed } {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 55 "Clock slew: $upsized clock drivers made larger."
detailed_placement

# REPAIR
# The setup repair strings rebuffer cells in series on single-load nets beside their load, and then
# fails on that path: run g7 had 116 in ten chains, one of 40 sg13g2_buf_1 within 45 um in front of
# one gate of the fanout unit. Its worst slack after the tree read -1.00 ns with them and -0.47 ns
# once they were removed (run r20, probe on g7's clock-tree database). Chains of three or more such
# cells are removed after each of two setup repairs, before the hold repair.
# A chain is a series of rebuffer cells, each with one load and no port on its output, so that once
# it is removed its driver drives the last cell's one load.
proc rebuffer_chains { } {
  set block [ord::get_db_block]
  set load_of [dict create]
  foreach inst [$block getInsts] {
    if { ![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [continue] : [$iterm getInst] } }]
    if { [llength $loads] == 1 } {
      dict set load_of [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set next [dict create]
  set previous [dict create]
  dict for { name load } $load_of {
    if { [dict exists $load_of $load] } {
      dict set next $name $load
      dict set previous $load $name
    }
  }
  set chains {}
  foreach head [lsort [dict keys $next]] {
    if { [dict exists $previous $head] } {
      continue
    }
    set chain [list $head]
    while { [dict exists $next [lindex $chain end]] } {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if { [llength $chain] >= 3 } {
      lappend chains $chain
    }
  }
  return $chains
}

# Each chain comes out by odb: its last cell's load joins the first cell's input net. remove_buffers
# is not used, since with an argument that it cannot match it removes every buffer, the clock tree's
# too (run r20: -170 ns after a removal through it).
proc remove_rebuffer_chains { } {
  set block [ord::get_db_block]
  set before [worst_slack -max]
  set removed 0
  foreach chain [rebuffer_chains] {
    set first [$block findInst [lindex $chain 0]]
    set last [$block findInst [lindex $chain end]]
    set input_net [[$first findITerm A] getNet]
    set load [lindex [lmap iterm [[[$last findITerm X] getNet] getITerms] \
      { expr { [$iterm isOutputSignal] ? [continue] : $iterm } }] 0]
    $load disconnect
    foreach name $chain {
      set inst [$block findInst $name]
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    $load connect $input_net
  }
  estimate_parasitics -placement
  utl::info FLW 56 "Rebuffer chains: $removed cells removed, worst setup slack\
    [format %.3f $before] ns before and [format %.3f [worst_slack -max]] ns after."
}

repair_timing_helper -setup
remove_rebuffer_chains
repair_timing_helper -setup
remove_rebuffer_chains
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [file dirname [info script]]] scripts report_sram_reads.tcl]
report_sram_reads "clock tree"
