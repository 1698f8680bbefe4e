# SRAM READ WIRES
# The longest wire from an SRAM output to its read register, and the largest output load at each
# corner. The read path closes only with the register beside its pin (run r07e).
proc report_sram_reads { stage } {
  set longest 0
  set longest_pin ""
  set outputs 0
  set loads {}
  foreach scene [sta::scenes] {
    dict set loads $scene {0.0 ""}
  }
  foreach macro [[ord::get_db_block] getInsts] {
    if { ![$macro isBlock] } {
      continue
    }
    foreach output [$macro getITerms] {
      set net [$output getNet]
      if { ![string match *DOUT* [[$output getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] < 2 } {
        continue
      }
      incr outputs
      set name "[$macro getName]/[[$output getMTerm] getName]"
      lassign [$output getAvgXY] found x0 y0
      foreach load [$net getITerms] {
        if { $load eq $output } {
          continue
        }
        lassign [$load getAvgXY] found x y
        set distance [expr { abs($x - $x0) + abs($y - $y0) }]
        if { $distance > $longest } {
          set longest $distance
          set longest_pin $name
        }
      }
      set sta_net [sta::find_net [$net getName]]
      if { $sta_net eq "NULL" } {
        utl::error FLW 43 "Net [$net getName] is unknown to timing."
      }
      foreach scene [sta::scenes] {
        set cap [expr { [$sta_net capacitance [sta::find_scene $scene] max] * 1e15 }]
        if { $cap > [lindex [dict get $loads $scene] 0] } {
          dict set loads $scene [list $cap $name]
        }
      }
    }
  }
  if { $outputs == 0 } {
    utl::error FLW 44 "No connected SRAM output found."
  }
  utl::info FLW 45 [format "SRAM reads after %s: %d outputs, longest pin-to-load distance %.1f um (%s)" \
    $stage $outputs [ord::dbu_to_microns $longest] $longest_pin]
  dict for {scene worst} $loads {
    utl::info FLW 46 [format "SRAM reads after %s: largest output load at %s %.1f fF (%s)" \
      $stage $scene {*}$worst]
  }
}
