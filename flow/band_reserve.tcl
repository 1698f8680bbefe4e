# ROOM FOR THE TREE IN THE SOUTH BANDS
# The bands below the two bank groups hold the superlayers' seed finders and hit ports, drawn to the
# banks' pins. Global placement filled the west band to 58.0 and 59.4% of its free area (runs r20
# and r22 trials), and the clock tree and hold repair then added 3.6 to 4 points there (8,350 um2
# of clock buffers and 1,750 of hold buffers in run r20's base), beyond the 60% that the utilization
# check allows a band. For global placement each band gets fixed filler cells on 8% of its rows'
# length (an sg13g2_fill_8 every 48 um, staggered from row to row), so that the cells it holds
# leave that room. flow/channel_restore.tcl removes them after global placement, before the cells
# are legalised.
set block [ord::get_db_block]
set reserve_master [[ord::get_db] findMaster sg13g2_fill_8]
set reserve_pitch [ord::microns_to_dbu 48]
set reserve_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reserve_site [[[lindex [$block getRows] 0] getSite] getWidth]
set reserve_core [$block getCoreArea]

foreach inst [$block getInsts] {
  if { [$inst isBlock] && [string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]
       && [regexp {^g_layer\\\[(\d+)\\\]} [$inst getName] -> index] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr { $halo eq "NULL" ? 0 : [$halo xMin] }]
    set bank_box($index) [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }]]
  }
}
if { [array size bank_box] != 8 } {
  utl::error FLW 62 "Band reserve: found [array size bank_box] hit banks, expected 8."
}

set ::reserve_fillers 0
foreach group {west east} first {0 4} last {3 7} {
  set x0 [lindex $bank_box($first) 0]
  set x1 [lindex $bank_box($last) 2]
  set y1 [lindex $bank_box($first) 1]
  for { set index $first } { $index <= $last } { incr index } {
    set y1 [expr { min($y1, [lindex $bank_box($index) 1]) }]
  }
  set y0 [$reserve_core yMin]
  set x0 [expr { max($x0, [$reserve_core xMin]) }]
  set x1 [expr { min($x1, [$reserve_core xMax]) }]
  set count 0
  set row 0
  for { set y $y0 } { $y + $reserve_row_height <= $y1 } { incr y $reserve_row_height } {
    set offset [expr { ($row * $reserve_pitch / 3) % $reserve_pitch }]
    set start [expr { ($x0 + $offset + $reserve_site - 1) / $reserve_site * $reserve_site }]
    for { set x $start } { $x + [$reserve_master getWidth] <= $x1 } { incr x $reserve_pitch } {
      set inst [odb::dbInst_create $block $reserve_master reserve_fill_$::reserve_fillers]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr ::reserve_fillers
      incr count
    }
    incr row
  }
  utl::info FLW 63 [format "South band %s %.2f %.2f %.2f %.2f um: %d fixed fillers for global placement." \
    $group [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] \
    [ord::dbu_to_microns $y1] $count]
}
