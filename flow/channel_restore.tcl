# CHANNEL BLOCKAGES BACK
# Also removes the south bands' fillers of flow/band_reserve.tcl.
set block [ord::get_db_block]
set removed 0
set reserve_removed 0
foreach inst [$block getInsts] {
  if { [string match channel_fill_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  } elseif { [string match reserve_fill_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr reserve_removed
  }
}
foreach box $::channel_boxes {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
utl::info FLW 52 "Removed $removed channel fillers, [llength $::channel_boxes] soft blockages restored;\
  $reserve_removed south band fillers removed."
