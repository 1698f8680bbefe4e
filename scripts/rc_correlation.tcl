# Usage: RC_ODB=<db> RC_SPEF=<sign-off SPEF> RC_OUT=<folder> openroad -no_splash -no_init -threads 1 -exit scripts/rc_correlation.tcl
# Optional: RC_SDC (default constraints/segfind_flow.sdc), RC_LAYER_TCL (sourced after the platform's setRC.tcl),
# RC_CLOCK_TREE_BUILT (0 before the clock tree; default 0 for a 1_ to 3_ database, else 1).

proc fail {message} {
  puts stderr "rc_correlation: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} { return "" }
  set middle [expr {$count / 2}]
  if {$count % 2} { return [lindex $sorted $middle] }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  if {![llength $sorted]} { return "" }
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1) + 0.5)}]]
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
proc ui {value} { format %.3f $value }
proc figure {value} { expr {$value eq "" ? "-" : [format %.3f $value]} }

# SPEF READER
# Every net's wire capacitance (pF, coupling grounded), largest driver-to-sink resistance (ohm),
# total resistance (ohm) and largest Elmore delay (ps), keyed by the net's name without escapes.
proc read_spef_nets {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path r]
  fconfigure $channel -buffersize 1048576
  set cap_scale 1.0
  set res_scale 1.0
  set names {}
  set nets {}
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set first [lindex $line 0]
    switch -- $first {
      *C_UNIT {
        set unit [string toupper [lindex $line 2]]
        set scale [dict get {PF 1.0 FF 1e-3} $unit]
        set cap_scale [expr {[lindex $line 1] * $scale}]
        continue
      }
      *R_UNIT {
        set unit [string toupper [lindex $line 2]]
        set scale [dict get {OHM 1.0 KOHM 1e3} $unit]
        set res_scale [expr {[lindex $line 1] * $scale}]
        continue
      }
      *NAME_MAP { set section map; continue }
      *D_NET {
        set name [lindex $line 1]
        if {[dict exists $names $name]} { set name [dict get $names $name] }
        set net [string map {\\ {}} $name]
        set total [expr {[lindex $line 2] * $cap_scale}]
        set driver ""
        set sinks {}
        set node_cap [dict create]
        set edges [dict create]
        set res_total 0.0
        set section ""
        continue
      }
      *CONN { set section conn; continue }
      *CAP { set section cap; continue }
      *RES { set section res; continue }
      *END {
        lassign [elmore $driver $sinks $node_cap $edges] res_max delay_max
        dict set nets $net [list $total [expr {$res_max * $res_scale}] [expr {$res_total * $res_scale}] [expr {$delay_max * $res_scale}] [llength $sinks]]
        set section ""
        continue
      }
    }
    switch -- $section {
      map { dict set names $first [lindex $line 1] }
      conn {
        set pin [lindex $line 1]
        set direction [lindex $line 2]
        if {($first eq "*I" && $direction eq "O") || ($first eq "*P" && $direction eq "I")} {
          set driver $pin
        } else {
          lappend sinks $pin
        }
      }
      cap { dict set node_cap [lindex $line 1] [expr {[lindex $line end] * $cap_scale + ([dict exists $node_cap [lindex $line 1]] ? [dict get $node_cap [lindex $line 1]] : 0.0)}] }
      res {
        lassign $line - from to value
        dict lappend edges $from [list $to $value]
        dict lappend edges $to [list $from $value]
        set res_total [expr {$res_total + $value}]
      }
    }
  }
  close $channel
  return $nets
}

# Tree walk from the driver: path resistance and Elmore delay (R unit x pF) to each sink.
# A loop in the network is cut where the walk first closes it.
proc elmore {driver sinks node_cap edges} {
  if {$driver eq "" || ![dict exists $edges $driver]} { return {0.0 0.0} }
  set order [list $driver]
  set parent($driver) ""
  set resistance($driver) 0.0
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    foreach edge [dict get $edges $node] {
      lassign $edge next value
      if {[info exists parent($next)]} continue
      set parent($next) $node
      set edge_res($next) $value
      set resistance($next) [expr {$resistance($node) + $value}]
      lappend order $next
    }
  }
  foreach node $order { set downstream($node) [expr {[dict exists $node_cap $node] ? [dict get $node_cap $node] : 0.0}] }
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    set node [lindex $order $index]
    set downstream($parent($node)) [expr {$downstream($parent($node)) + $downstream($node)}]
  }
  set delay($driver) 0.0
  foreach node [lrange $order 1 end] {
    set delay($node) [expr {$delay($parent($node)) + $edge_res($node) * $downstream($node)}]
  }
  set res_max 0.0
  set delay_max 0.0
  foreach sink $sinks {
    if {![info exists delay($sink)]} continue
    set res_max [expr {max($res_max, $resistance($sink))}]
    set delay_max [expr {max($delay_max, $delay($sink))}]
  }
  return [list $res_max $delay_max]
}

# TIMING SNAPSHOT
proc timing_summary {} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 19]
  if {![llength $ends]} { fail "no timing path found; check the SDC" }
  return [list [expr {min($wns, 0.0)}] $tns $ends]
}

proc endpoint_slack {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  if {![llength $object]} { return "" }
  set slack [get_property $object slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
  return $slack
}

# INPUTS
set odb_file [env_or RC_ODB ""]
set spef_file [env_or RC_SPEF ""]
set out_dir [env_or RC_OUT ""]
set sdc_file [env_or RC_SDC [file normalize [file join [file dirname [info script]] .. constraints segfind_flow.sdc]]]
set layer_tcl [env_or RC_LAYER_TCL ""]
set stage [file tail $odb_file]
set clock_tree_built [env_or RC_CLOCK_TREE_BUILT [expr {[regexp {^[123]_} $stage] ? 0 : 1}]]
foreach {label path} [list RC_ODB $odb_file RC_SPEF $spef_file RC_SDC $sdc_file] {
  if {$path eq "" || ![file readable $path]} { fail "$label: '$path' is missing or unreadable" }
}
if {$out_dir eq ""} { fail "RC_OUT is not set" }
if {$layer_tcl ne "" && ![file readable $layer_tcl]} { fail "RC_LAYER_TCL: '$layer_tcl' is unreadable" }
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $platform }
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# DESIGN AND SLOW LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $odb_file
source $platform/setRC.tcl
if {$layer_tcl ne ""} { source $layer_tcl }
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# SIGNAL NETS
# Names are compared without escapes, as the SPEF writers escape differently.
# Pin bounding box (HPWL) for binning, since it is the one length every stage shares.
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set name [string map {\\ {}} [$net getName]]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set hpwl($name) [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set db_net($name) $net
  set pin_count($name) [llength $xs]
  lappend signal_nets $name
}
puts "rc_correlation: [llength $signal_nets] signal nets with two or more pins in $stage"

# ROUTED LENGTH BY LAYER
# Detailed wires where the database has them, else global routes.
set routed [grt::have_detailed_route $block]
set global_routes [expr {!$routed && [grt::have_routes]}]
set layer_source [expr {$routed ? "detailed" : ($global_routes ? "global" : "none")}]
if {$routed} {
  set decoder [odb::dbWireDecoder]
  foreach name $signal_nets {
    set wire [$db_net($name) getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set last {}
    set lengths {}
    set vias 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {[llength $last]} {
          dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        incr vias
        set layer [[$decoder getLayer] getName]
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
    }
    set layer_length($name) $lengths
    set via_count($name) $vias
  }
} elseif {$global_routes} {
  set tech_layers [[ord::get_db_tech] getLayers]
  foreach name $signal_nets {
    set lengths {}
    set vias 0
    foreach layer $tech_layers value [lrange [grt::route_layer_lengths $db_net($name)] 0 [llength $tech_layers]-1] {
      if {$value eq "" || $value == 0} continue
      if {[$layer getType] eq "CUT"} { incr vias $value } else { dict set lengths [$layer getName] $value }
    }
    set layer_length($name) $lengths
    set via_count($name) $vias
  }
}

# SIGN-OFF SPEF
set reference [read_spef_nets $spef_file]
set matched 0
foreach name $signal_nets { if {[dict exists $reference $name]} { incr matched } }
set missing_in_spef [expr {[llength $signal_nets] - $matched}]
set missing_in_db 0
dict for {name values} $reference { if {![info exists db_net($name)]} { incr missing_in_db } }
puts "rc_correlation: SPEF has [dict size $reference] nets, $matched match this database, $missing_in_spef database nets are not in it, $missing_in_db SPEF nets are not in the database"
if {$matched < 0.5 * [llength $signal_nets]} {
  fail "the SPEF matches $matched of [llength $signal_nets] signal nets; it is not an extraction of this design"
}

# ESTIMATES AND TIMING
# The SDC is read after the first estimate, so that its reference registers are picked from a timed tree.
set sources [list placement]
if {[grt::have_routes]} { lappend sources global_routing }
set ::clock_tree_built $clock_tree_built
set ::env(SEGFIND_SDC) $sdc_file
set sdc_read 0
foreach source $sources {
  estimate_parasitics -$source -spef_file $out_dir/estimate_$source.spef
  if {!$sdc_read} {
    read_sdc $sdc_file
    set sdc_read 1
  }
  set timing($source) [timing_summary]
  set estimate($source) [read_spef_nets $out_dir/estimate_$source.spef]
  file delete $out_dir/estimate_$source.spef
  if {![dict size $estimate($source)]} { fail "estimate_parasitics -$source wrote no net" }
}

set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [string map {\\ {}} [$net getName]] 1 }

# The sign-off SPEF last: nets it lacks keep the last estimate.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set timing(spef) [timing_summary]

set endpoints {}
foreach source [concat $sources spef] {
  foreach end [lindex $timing($source) 2] { dict set endpoints [lindex $end 0] 1 }
}
foreach name [dict keys $endpoints] { set spef_slack($name) [endpoint_slack $name] }

# PER-NET TABLE
set table [open $out_dir/nets.tsv w]
set columns [list net clock sinks hpwl_um]
foreach layer $routing_layers { lappend columns ${layer}_um }
lappend columns vias spef_cap_pf spef_res_ohm spef_res_total_ohm spef_elmore_ps
foreach source $sources { lappend columns ${source}_cap_pf ${source}_res_ohm ${source}_res_total_ohm ${source}_elmore_ps }
puts $table "# [file tail [info script]] on $stage, layer lengths from $layer_source routes, SPEF $spef_file"
puts $table [join $columns \t]
# A net whose pin count differs from the SPEF's was rebuffered or repaired after this stage and is left out.
set ratios {}
set skipped_zero 0
set skipped_changed 0
foreach name $signal_nets {
  if {![dict exists $reference $name]} continue
  lassign [dict get $reference $name] spef_cap spef_res spef_res_total spef_delay sinks
  if {$sinks != $pin_count($name) - 1} {
    incr skipped_changed
    continue
  }
  set clock [dict exists $clock_nets $name]
  set row [list $name $clock $sinks [format %.2f $hpwl($name)]]
  foreach layer $routing_layers {
    set length 0
    if {[info exists layer_length($name)] && [dict exists $layer_length($name) $layer]} { set length [dict get $layer_length($name) $layer] }
    lappend row [format %.2f [expr {double($length) / $dbu}]]
  }
  lappend row [expr {[info exists via_count($name)] ? $via_count($name) : 0}]
  lappend row [format %.6g $spef_cap] [format %.6g $spef_res] [format %.6g $spef_res_total] [format %.6g $spef_delay]
  foreach source $sources {
    if {![dict exists $estimate($source) $name]} { lappend row - - - -; continue }
    lassign [dict get $estimate($source) $name] cap res res_total delay
    lappend row [format %.6g $cap] [format %.6g $res] [format %.6g $res_total] [format %.6g $delay]
    if {$spef_cap <= 1e-6 || $cap <= 1e-6} { incr skipped_zero; continue }
    set dominant -
    if {[info exists layer_length($name)] && [dict size $layer_length($name)]} {
      set dominant [lindex [lsort -stride 2 -index 1 -integer -decreasing $layer_length($name)] 0]
    }
    lappend ratios [list $source $clock $hpwl($name) $dominant [expr {$cap / $spef_cap}] \
      [expr {$spef_res > 1.0 ? $res / $spef_res : ""}] [expr {$spef_delay > 0.01 ? $delay / $spef_delay : ""}] $cap $spef_cap]
  }
  puts $table [join $row \t]
}
close $table

# RATIO STATISTICS
set report [open $out_dir/summary.txt w]
proc say {args} { puts $::report [join $args]; puts [join $args] }
say "Parasitic correlation on $stage (generated by rc_correlation.tcl)"
say "Database $odb_file"
say "Sign-off SPEF $spef_file"
say "SDC $sdc_file, clock tree built $clock_tree_built"
say "Extra RC [expr {$layer_tcl eq "" ? "none" : $layer_tcl}]"
say "Signal nets [llength $signal_nets], in the SPEF $matched, missing from the SPEF $missing_in_spef, SPEF nets not in the database $missing_in_db"
say "Nets left out as their pins changed since this stage $skipped_changed"
say "Net-source pairs skipped for zero wire capacitance $skipped_zero, layer lengths from $layer_source routes"
if {![llength $ratios]} { fail "no net could be compared" }
say ""

set bins {{0 20} {20 50} {50 100} {100 200} {200 500} {500 1e9}}
proc bin_label {bin} { lassign $bin low high; expr {$high > 1e8 ? ">$low um" : "$low-$high um"} }
proc statistics {rows} {
  set caps {}
  set resistances {}
  set delays {}
  set sum_estimate 0.0
  set sum_spef 0.0
  foreach row $rows {
    lassign $row - - - - cap_ratio res_ratio delay_ratio cap spef_cap
    lappend caps $cap_ratio
    if {$res_ratio ne ""} { lappend resistances $res_ratio }
    if {$delay_ratio ne ""} { lappend delays $delay_ratio }
    set sum_estimate [expr {$sum_estimate + $cap}]
    set sum_spef [expr {$sum_spef + $spef_cap}]
  }
  if {![llength $caps]} { return "" }
  return [format "%7d %7s %7s %7s %7s %8s %8s" [llength $caps] [figure [quantile $caps 0.1]] [figure [median $caps]] \
    [figure [quantile $caps 0.9]] [figure [expr {$sum_spef > 0 ? $sum_estimate / $sum_spef : ""}]] \
    [figure [median $resistances]] [figure [median $delays]]]
}
set heading [format "%-22s %7s %7s %7s %7s %7s %8s %8s" group nets cap_p10 cap_med cap_p90 cap_sum res_med elm_med]
set long_rows_by_source {}
foreach source $sources {
  say "Estimate -$source against the SPEF (ratio estimate / sign-off)"
  say $heading
  set rows [lsearch -all -inline -index 0 $ratios $source]
  set signal_rows [lsearch -all -inline -index 1 $rows 0]
  set clock_rows [lsearch -all -inline -index 1 $rows 1]
  say [format "%-22s %s" "signal, all" [statistics $signal_rows]]
  foreach bin $bins {
    lassign $bin low high
    set selected {}
    foreach row $signal_rows { if {[lindex $row 2] >= $low && [lindex $row 2] < $high} { lappend selected $row } }
    if {[llength $selected]} { say [format "%-22s %s" "signal, HPWL [bin_label $bin]" [statistics $selected]] }
  }
  set long {}
  foreach row $signal_rows { if {[lindex $row 2] >= 200} { lappend long $row } }
  dict set long_rows_by_source $source $long
  if {[llength $long]} { say [format "%-22s %s" "signal, HPWL >200 um" [statistics $long]] }
  if {$layer_source ne "none"} {
    foreach layer $routing_layers {
      set selected [lsearch -all -inline -index 3 $signal_rows $layer]
      if {[llength $selected]} { say [format "%-22s %s" "signal, mostly $layer" [statistics $selected]] }
    }
  }
  if {[llength $clock_rows]} { say [format "%-22s %s" "clock nets" [statistics $clock_rows]] }
  say ""
}
say "res and elm are the largest driver-to-sink resistance and Elmore delay; cap_sum is the ratio of the summed capacitances"
say ""

# TIMING TABLE
say "Setup timing, slow corner (ns)"
say [format "%-16s %9s %9s" parasitics WNS TNS]
foreach source [concat $sources spef] {
  lassign $timing($source) wns tns
  say [format "%-16s %9s %9s" [expr {$source eq "spef" ? "sign-off SPEF" : "-$source"}] [ns $wns] [ns $tns]]
}
if {$missing_in_spef} { say "With the SPEF, the $missing_in_spef nets it lacks keep the -[lindex $sources end] estimate." }
say ""
foreach source $sources {
  say "Worst 20 endpoints under -$source, and their slack with the sign-off SPEF (ns)"
  foreach end [lindex $timing($source) 2] {
    lassign $end name slack
    set reference_slack [expr {$spef_slack($name) eq "" ? "-" : [ui $spef_slack($name)]}]
    say [format "  %9s %9s  %s" [ui $slack] $reference_slack $name]
  }
  say ""
}
say "Worst 20 endpoints with the sign-off SPEF (ns)"
foreach end [lindex $timing(spef) 2] {
  lassign $end name slack
  say [format "  %9s  %s" [ui $slack] $name]
}
close $report
