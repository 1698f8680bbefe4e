# TIE CELLS AT THE MACRO PINS
# About 2,800 macro pins are tied off (bit masks, BIST inputs, the read ports' data). The flow gives
# each its own tie cell, and global placement left nine in ten of them over 50 um away, so their
# nets climbed the pin channels and crossed the banks where only Metal5 is free. Each such tie cell
# is put beside its pin, for detailed placement to legalise.
set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_x0 [[$row getBBox] xMin]
set row_y0 [[$row getBBox] yMin]
set gap [ord::microns_to_dbu 0.5]

set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { $load ne $iterm } {
          lappend loads $load
        }
      }
    }
  }
  if { [llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock] } {
    continue
  }
  set pin [[lindex $loads 0] getBBox]
  set macro [[[lindex $loads 0] getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  if { [$pin xMax] >= [$macro xMax] } {
    set x [expr { [$macro xMax] + $gap }]
  } elseif { [$pin xMin] <= [$macro xMin] } {
    set x [expr { [$macro xMin] - $gap - $width }]
  } elseif { [$pin yMin] <= [$macro yMin] } {
    set y [expr { [$macro yMin] - $gap - $row_height }]
  } else {
    set y [expr { [$macro yMax] + $gap }]
  }
  set x [expr { $row_x0 + round(double($x - $row_x0) / $site_width) * $site_width }]
  set y [expr { $row_y0 + round(double($y - $row_y0) / $row_height) * $row_height }]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 14 "Moved $moved tie cells beside their macro pins."
