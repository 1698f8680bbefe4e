# REBUFFER CHAINS
# repair_timing strings rebuffer cells in series on single-load nets beside their load, and then
# fails on that path. In the routed ECO round of run r20e, 26 sg13g2_buf_1 in series (3.3 ns) stood
# between an adder input of the fanout unit and its register, and set the sign-off's worst setup
# slack (-0.634 ns); the final revision's round added 224 buffers and ended at -2.38 ns. A chain is a
# series of three or more rebuffer cells, each with one load and no port on its output; once it is
# removed, its driver drives the last cell's one load.
# The clock-tree stage (post_cts.tcl) holds the same two procedures, as built in run r20; this file
# serves the ECO round.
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
# too (run r20: -170 ns after a removal through it). The caller's refresh script gives the changed
# nets their parasitics again before the slack after the removal is read.
proc remove_rebuffer_chains { refresh } {
  set block [ord::get_db_block]
  set before [worst_slack -max]
  set removed 0
  set chains [rebuffer_chains]
  foreach chain $chains {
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
  uplevel #0 $refresh
  utl::info FLW 56 "Rebuffer chains: [llength $chains] chains of $removed cells removed, worst setup slack\
    [format %.3f $before] ns before and [format %.3f [worst_slack -max]] ns after."
  return $removed
}
