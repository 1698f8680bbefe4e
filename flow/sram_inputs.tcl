# BUFFERS AT THE SRAM INPUTS
# Detailed routing runs the last stretch into an SRAM input along the macro edge on Metal2, and on
# long nets that stretch broke the antenna rule where no diode could help: run r07 spent four extra
# detailed routes on two such inputs, which only a buffer beside the pin mended (run r07e). Every
# SRAM input on a net longer than 150 um now gets that buffer before global routing.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set long_net [ord::microns_to_dbu 150]
set gap [ord::microns_to_dbu 2]

set count 0
foreach macro [$block getInsts] {
  if { ![$macro isBlock] } {
    continue
  }
  set box [$macro getBBox]
  foreach input [$macro getITerms] {
    set net [$input getNet]
    if { ![$input isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set span [$net getTermBBox]
    if { [$span xMax] - [$span xMin] + [$span yMax] - [$span yMin] <= $long_net } {
      continue
    }
    set pin [$input getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    if { [$pin xMax] >= [$box xMax] } {
      set x [expr { [$box xMax] + $gap }]
    } elseif { [$pin xMin] <= [$box xMin] } {
      set x [expr { [$box xMin] - $gap - [$buffer_master getWidth] }]
    } elseif { [$pin yMin] <= [$box yMin] } {
      set y [expr { [$box yMin] - $gap - [$buffer_master getHeight] }]
    } else {
      set y [expr { [$box yMax] + $gap }]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_input_buf_$count]
    set pin_net [odb::dbNet_create $block sram_input_net_$count]
    $input disconnect
    $input connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
global_connect
detailed_placement
utl::info FLW 49 "Buffered $count SRAM inputs on nets longer than [ord::dbu_to_microns $long_net] um."
