read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(CASE) {
  dense {
    # CHANNEL OF BANKS 0 AND 1 FILLED
    # Cells from the west south band are packed row by row over the whole channel between the
    # two halos, soft blockage included.
    foreach inst [$block getInsts] {
      if { [regexp {g_layer\D*([01])\D} [$inst getName] -> index] && [$inst isBlock] } {
        set bank($index) [$inst getBBox]
      }
    }
    set halo [ord::microns_to_dbu 5]
    set x0 [expr { [$bank(0) xMax] + $halo }]
    set x1 [expr { [$bank(1) xMin] - $halo }]
    set y0 [$bank(0) yMin]
    set y1 [$bank(0) yMax]
    set band_top [expr { [$bank(0) yMin] - $halo }]
    set x $x0
    set y $y0
    foreach inst [$block getInsts] {
      if { [$inst isBlock] || ![$inst isPlaced] || [[$inst getBBox] yMax] > $band_top } {
        continue
      }
      set master [$inst getMaster]
      if { $x + [$master getWidth] > $x1 } {
        set x $x0
        set y [expr { $y + [$master getHeight] }]
      }
      if { $y + [$master getHeight] > $y1 } {
        break
      }
      $inst setOrient R0
      $inst setLocation $x $y
      set x [expr { $x + [$master getWidth] }]
    }
  }
  heavy {
    # EVERY SMALL BUFFER AND INVERTER SWAPPED FOR THE LARGEST
    # This is what an oversized tree or repair does to the cell area. Swapping only the smallest
    # buffers added 200,000 um2, which after the tie cells were shared left the placement at 59.8%,
    # just under the limit, so inverters and the next buffer sizes go too (about 390,000 um2).
    set large_buffer [$db findMaster sg13g2_buf_16]
    set large_inverter [$db findMaster sg13g2_inv_16]
    foreach inst [$block getInsts] {
      switch -- [[$inst getMaster] getName] {
        sg13g2_buf_1 - sg13g2_buf_2 - sg13g2_buf_4 { $inst swapMaster $large_buffer }
        sg13g2_inv_1 - sg13g2_inv_2 { $inst swapMaster $large_inverter }
      }
    }
  }
  unplaced {
    foreach inst [$block getInsts] {
      if { ![$inst isBlock] } {
        $inst setPlacementStatus NONE
      }
    }
  }
  default {
    puts "unknown case $::env(CASE)"
    exit 1
  }
}

write_db $::env(BAD_ODB)
