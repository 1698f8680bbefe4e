# The stock tree builder roots core_clk at the west edge and spreads the arrivals over about 2.2 ns
# along the strip. This hook lays an unloaded trunk from the port to the middle of the strip and a
# balanced binary tree from there to eight taps, each the root of one eighth of the strip. The tree
# builder then builds only the nets below the taps and behind the clock gates.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]

set driver_master [$db findMaster sg13g2_buf_16]
set driver_in A
set driver_out X

# The trunk and the tree run in the south band, under the macros, along one row. Their buffers are
# fixed, so that legalisation moves the cells around them and not the tree.
set tree_y [expr { $core_y0 + [ord::microns_to_dbu 130] }]
set trunk_x [expr { $core_x0 + [ord::microns_to_dbu 20] }]

# PLACEMENT ON THE SITE GRID
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_x0 [[$row getBBox] xMin]
set row_y0 [[$row getBBox] yMin]

proc tree_buffer { name x y } {
  upvar 1 block block driver_master driver_master site_width site_width row_height row_height row_x0 row_x0 row_y0 row_y0
  set inst [odb::dbInst_create $block $driver_master $name]
  set x [expr { $row_x0 + round(double($x - $row_x0) / $site_width) * $site_width }]
  set y [expr { $row_y0 + round(double($y - $row_y0) / $row_height) * $row_height }]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc tree_net { name driver } {
  upvar 1 block block driver_out driver_out
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm $driver_out] connect $net
  return $net
}

proc tree_load { inst net } {
  upvar 1 driver_in driver_in
  [$inst findITerm $driver_in] connect $net
}

# SINKS OF CORE_CLK
# The SRAM clock pins are taken off the net here and hung on their own branch after the tree.
set clock_net [$block findNet core_clk]
set ::segfind_sram_clock_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [$inst isBlock] } {
    lappend ::segfind_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } else {
    lappend sinks $iterm
  }
}

# PORT BUFFER AND TRUNK
set port_pin [lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0]
set port_y [[$port_pin getBBox] yMin]
set port_buffer [tree_buffer clktree_port $trunk_x $port_y]
tree_load $port_buffer $clock_net
set net [tree_net clktree_port_net $port_buffer]

set middle_x [expr { ($core_x0 + $core_x1) / 2 }]
set eighth [expr { ($core_x1 - $core_x0) / 8 }]
set trunk_points [list [list $trunk_x $tree_y]]
for { set step 1 } { $step < 5 } { incr step } {
  lappend trunk_points [list [expr { $trunk_x + $step * ($middle_x - $trunk_x) / 5 }] $tree_y]
}
set index 0
foreach point $trunk_points {
  set buffer [tree_buffer clktree_trunk_$index {*}$point]
  tree_load $buffer $net
  set net [tree_net clktree_trunk_${index}_net $buffer]
  incr index
}

# BALANCED TREE
# Root at the middle, a repeater halfway to each half's centre, then the half, quarter and tap
# buffers. Every tap sees the same cells and the same wire length from the root. A repeater stands
# where a quarter buffer does, so it takes the row two above.
set root [tree_buffer clktree_root $middle_x $tree_y]
tree_load $root $net
set root_net [tree_net clktree_root_net $root]

set tap_nets {}
foreach side {0 1} direction {-1 1} {
  set half_x [expr { $middle_x + $direction * 2 * $eighth }]
  set repeater [tree_buffer clktree_repeater_$side [expr { ($middle_x + $half_x) / 2 }] [expr { $tree_y + 2 * $row_height }]]
  tree_load $repeater $root_net
  set repeater_net [tree_net clktree_repeater_${side}_net $repeater]

  set half [tree_buffer clktree_half_$side $half_x $tree_y]
  tree_load $half $repeater_net
  set half_net [tree_net clktree_half_${side}_net $half]

  foreach quarter_side {0 1} quarter_direction {-1 1} {
    set quarter_index [expr { 2 * $side + $quarter_side }]
    set quarter_x [expr { $half_x + $quarter_direction * $eighth }]
    set quarter [tree_buffer clktree_quarter_$quarter_index $quarter_x $tree_y]
    tree_load $quarter $half_net
    set quarter_net [tree_net clktree_quarter_${quarter_index}_net $quarter]

    foreach tap_side {0 1} tap_direction {-1 1} {
      set tap_index [expr { 2 * $quarter_index + $tap_side }]
      set tap_x [expr { $quarter_x + $tap_direction * $eighth / 2 }]
      set tap [tree_buffer clktree_tap_$tap_index $tap_x $tree_y]
      tree_load $tap $quarter_net
      set tap_net($tap_index) [tree_net clktree_tap_${tap_index}_net $tap]
      lappend tap_nets [$tap_net($tap_index) getName]
    }
  }
}

# SINKS TO TAPS
# Each tap takes the registers and clock gates of its eighth of the strip.
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set tap_index [expr { min(7, max(0, ($x - $core_x0) / $eighth)) }]
  $iterm disconnect
  $iterm connect $tap_net($tap_index)
}

# NETS FOR THE TREE BUILDER
# With -clk_nets a net behind a clock gate gets a tree only if it is listed. The flow passes the
# list through one more round of Tcl substitution, which strips the escapes from hierarchical
# names, so the gated nets are renamed first.
set gated_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    set net [[$inst findITerm GCLK] getNet]
    $net rename clktree_gated_[llength $gated_nets]_net
    lappend gated_nets [$net getName]
  }
}
set clock_nets [concat $tap_nets $gated_nets fabric_clk]
utl::info FLW 10 "Clock tree: [llength $sinks] core_clk sinks on 8 taps,\
  [llength $gated_nets] gated nets, [llength $::segfind_sram_clock_pins] SRAM clock pins held back."

# The builder's own choice, sg13g2_buf_16 throughout, spends about 135,000 um2 on the tree. Leaves
# of eight flops need no more than sg13g2_buf_4. Levels are balanced across the clock gates.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -clk_nets [join $clock_nets " "]]
