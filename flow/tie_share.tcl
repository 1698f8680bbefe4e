# SHARED TIE CELLS FOR RESET PINS
# Every flop of the kit has a reset pin, and the flow gave each flop without a reset its own tie
# cell: about 10,300 of them in run r07, a tenth of the dense bins' area. Flops within one bin share
# a tie cell, up to the Liberty fanout limit of 8. Tie cells beside macro pins keep their own.
set block [ord::get_db_block]
set bin [ord::microns_to_dbu 25]
set fanout_limit 8

set loads_by_bin [dict create]
set ties 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_tiehi" } {
    continue
  }
  set output [$inst findITerm L_HI]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if { [llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" \
    || [[[lindex $loads 0] getMTerm] getName] ne "RESET_B" } {
    continue
  }
  set load [lindex $loads 0]
  lassign [[$load getInst] getLocation] x y
  dict lappend loads_by_bin "[expr { $x / $bin }] [expr { $y / $bin }]" [list $load $inst $net]
  incr ties
}

set removed 0
dict for {key members} $loads_by_bin {
  set members [lsort -command { apply {{a b} {
    lassign [[[lindex $a 0] getInst] getLocation] ax ay
    lassign [[[lindex $b 0] getInst] getLocation] bx by
    expr { $ay != $by ? $ay - $by : $ax - $bx }
  }} } $members]
  for { set first 0 } { $first < [llength $members] } { incr first $fanout_limit } {
    set group [lrange $members $first [expr { $first + $fanout_limit - 1 }]]
    lassign [lindex $group 0] load kept_tie kept_net
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member load tie net
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      if { $tie ne $kept_tie } {
        $load disconnect
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        $load connect $kept_net
        incr removed
      }
    }
    $kept_tie setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
  }
}
utl::info FLW 47 "Reset tie cells: $ties before, [expr { $ties - $removed }] after sharing."
