# LANE REGIONS
# Each lane's twelve-stage loop spread over 1,700 um of the centre in run r07, its 95-bit state
# laid out bit by bit along x, so the prediction adder of lane 0 sat 800 um from both the state
# register that feeds it and the bank requests it sets (setup -0.14 ns at sign-off). Each lane
# keeps to a box of 900 um around its gain table. The region is inclusive, so other cells may still
# use the space that the lane leaves. Global placement does not count the table inside the box, and
# legalisation then moves the cells that it left over the table to its far side. A box that ended
# at the table's pins (1,200 um wide) left the placer a target density of 0.95 there, and it did
# not converge.
set block [ord::get_db_block]
set width [ord::microns_to_dbu 900]

set tables {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] && [regexp {^g_lane\\\[(\d+)\\\]} [$inst getName] -> lane] } {
    lappend tables [list $lane $inst]
  }
}

set y0 [[$block getCoreArea] yMin]
foreach entry [lsort -integer -index 0 $tables] {
  lassign $entry lane table
  set box [$table getBBox]
  set x0 [expr { ([$box xMin] + [$box xMax] - $width) / 2 }]
  set y1 [$box yMax]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 [expr { $x0 + $width }] $y1
  set group [odb::dbGroup_create $region lane_$lane]
  set prefix "g_lane\\\[$lane\\\]"
  set members 0
  foreach inst [$block getInsts] {
    if { ![$inst isBlock] && [string first $prefix [$inst getName]] == 0 } {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 48 "Lane $lane region [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]\
    [ord::dbu_to_microns [expr { $x0 + $width }]] [ord::dbu_to_microns $y1] um, $members cells."
  set y0 $y1
}
