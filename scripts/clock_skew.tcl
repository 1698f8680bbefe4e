set failures 0
set clocks {core_clk fabric_clk}
set port_limit_ps 300
set tap_limit_ps 100
set worst_count 10

proc verdict {item failed message} {
    global failures
    if {$failed} {
        incr failures
        puts "FAIL $item: $message"
    } else {
        puts "PASS $item: $message"
    }
}

# Middle of the early and late rise arrival, in ns, or empty where no clock arrives. The SDC's derates
# are symmetric, so this is the latency without them.
proc arrival {pin} {
    if {![llength [get_property $pin clocks]]} { return "" }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    if {abs($early) > 1e3 || abs($late) > 1e3} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ps {ns} {
    return [format %.0f [expr {$ns * 1000.0}]]
}

# INPUTS
set root [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$root/constraints/segfind_func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

switch -- $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        puts "FAIL inputs: CORNER must be slow or fast, not '$corner'"
        exit 1
    }
}
foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

set missing {}
foreach file [concat [list $odb $sdc] $libs [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {$file eq "" || ![file readable $file]} { lappend missing [expr {$file eq "" ? "ODB (not set)" : $file}] }
}
if {[llength $missing]} {
    puts "FAIL inputs: missing [join $missing {, }]"
    exit 1
}

# DESIGN AND PARASITICS
# Only this corner's Liberty is read. With both corners loaded OpenSTA mixes their clock delays.
if {[catch {
    foreach lib $libs { read_liberty $lib }
    read_db $odb
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "SPEF $spef"
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        if {[grt::have_routes]} {
            estimate_parasitics -global_routing
            set parasitics "estimated from global routing"
        } else {
            estimate_parasitics -placement
            set parasitics "estimated from placement"
        }
    }
} message]} {
    puts "FAIL inputs: $message"
    exit 1
}

puts ""
puts "Clock skew, $corner corner"
puts "  database    $odb"
puts "  constraints $sdc"
puts "  parasitics  $parasitics"
puts "  arrival     rise at the pin, middle of early and late, ns"

set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macros [$master getName] }
    }
}

# REGISTER ARRIVAL
set register_clock [dict create]
set register_arrival [dict create]
set means [dict create]
puts ""
puts [format "%-12s %9s %9s %9s %9s %10s" clock registers "min" "max" mean "spread ps"]
if {[catch {
    set problems {}
    foreach clock $clocks {
        if {![llength [get_clocks -quiet $clock]]} {
            lappend problems "no clock $clock in the constraints"
            continue
        }
        set times {}
        set unread 0
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set instance [$pin instance]
            if {[[$instance cell] name] in $macros} continue
            set time [arrival $pin]
            if {$time eq ""} {
                incr unread
                continue
            }
            set name [get_full_name $instance]
            dict set register_clock $name $clock
            dict set register_arrival $name $time
            lappend times $time
        }
        if {![llength $times]} {
            lappend problems "no register on $clock"
            puts [format "%-12s %9d" $clock 0]
            continue
        }
        if {$unread} { lappend problems "$unread register clock pins of $clock without an arrival" }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set means $clock [mean $times]
        puts [format "%-12s %9d %9.3f %9.3f %9.3f %10s" $clock [llength $times] $low $high [dict get $means $clock] [ps [expr {$high - $low}]]]
    }
    set summary [join [lmap clock [dict keys $means] { format "%s mean %.3f ns" $clock [dict get $means $clock] }] ", "]
    verdict "register arrival" [llength $problems] [expr {[llength $problems] ? [join $problems "; "] : $summary}]
} message]} {
    verdict "register arrival" 1 $message
}

# PORT REGISTERS
# First register level behind each input and last before each output. scan_en is held at 0 by the
# functional constraints and has no fan-out there.
puts ""
if {[catch {
    if {[dict size $means] != [llength $clocks]} { error "no mean arrival for every clock" }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set port_registers [dict create]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set register [get_full_name [$pin instance]]
            if {[dict exists $register_clock $register]} { dict lappend port_registers $register $name }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            set register [get_full_name [$pin instance]]
            if {[dict exists $register_clock $register]} { dict lappend port_registers $register $name }
        }
    }

    set ranked {}
    dict for {register ports} $port_registers {
        set clock [dict get $register_clock $register]
        set offset [expr {[dict get $register_arrival $register] - [dict get $means $clock]}]
        lappend ranked [list $register $clock $offset [lsort -unique $ports] [expr {abs($offset)}]]
    }
    set ranked [lsort -real -decreasing -index 4 [lsort -index 0 $ranked]]

    puts [format "%-12s %9s %12s %12s %12s" clock "port regs" "earliest ps" "latest ps" "over limit"]
    set problems {}
    set over 0
    foreach clock $clocks {
        set offsets [lmap entry $ranked { if {[lindex $entry 1] ne $clock} continue; lindex $entry 2 }]
        if {![llength $offsets]} {
            lappend problems "no port register on $clock"
            puts [format "%-12s %9d" $clock 0]
            continue
        }
        set count [llength [lmap offset $offsets { if {abs($offset) * 1000.0 <= $port_limit_ps} continue; set offset }]]
        incr over $count
        puts [format "%-12s %9d %12s %12s %12d" $clock [llength $offsets] \
            [ps [tcl::mathfunc::min {*}$offsets]] [ps [tcl::mathfunc::max {*}$offsets]] $count]
    }
    puts ""
    puts [format "%-10s %-12s %9s %10s  %s" worst clock "arrival" "offset ps" "register (ports)"]
    foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
        lassign $entry register clock offset ports
        set label [lindex $ports 0][expr {[llength $ports] > 1 ? " and [expr {[llength $ports] - 1}] more" : ""}]
        set mark [expr {abs($offset) * 1000.0 > $port_limit_ps ? "over" : "within"}]
        puts [format "%-10s %-12s %9.3f %10s  %s (%s)" $mark $clock [dict get $register_arrival $register] [ps $offset] $register $label]
    }
    if {$over} {
        lassign [lindex $ranked 0] register clock offset
        lappend problems "$over of [llength $ranked] more than $port_limit_ps ps from their clock's mean, worst $register at [ps $offset] ps"
    }
    verdict "port registers" [llength $problems] [expr {[llength $problems] ? [join $problems "; "] : \
        "[llength $ranked] within $port_limit_ps ps of their clock's mean"}]
} message]} {
    verdict "port registers" 1 $message
}

# CLOCK TREE TAPS
puts ""
if {[catch {
    set block [ord::get_db_block]
    set taps {}
    foreach cell [concat [get_cells -quiet clktree_tap_*] [get_cells -quiet clktree_fabric]] {
        set name [get_full_name $cell]
        set x [ord::dbu_to_microns [lindex [[$block findInst $name] getLocation] 0]]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} { error "$name has [llength $output] outputs" }
        lappend taps [list $name $x [arrival $output] [get_full_name $output]]
    }
    set taps [lsort -real -index 1 $taps]
    set taps [concat [lsearch -all -inline -not -index 0 $taps clktree_fabric] [lsearch -all -inline -index 0 $taps clktree_fabric]]
    set core_times [lmap tap $taps { if {[lindex $tap 0] eq "clktree_fabric"} continue; lindex $tap 2 }]
    set problems {}
    if {![llength $core_times]} {
        lappend problems "no clktree_tap_* cell in the database"
    } elseif {"" in $core_times} {
        lappend problems "a tap output has no clock arrival"
    } else {
        set tap_mean [mean $core_times]
        set spread [expr {[tcl::mathfunc::max {*}$core_times] - [tcl::mathfunc::min {*}$core_times]}]
    }
    puts [format "%-18s %9s %9s %10s" tap "x um" "arrival" "offset ps"]
    foreach tap $taps {
        lassign $tap name x time
        set offset [expr {$time eq "" || ![info exists tap_mean] || $name eq "clktree_fabric" ? "-" : [ps [expr {$time - $tap_mean}]]}]
        puts [format "%-18s %9.1f %9s %10s" $name $x [expr {$time eq "" ? "-" : [format %.3f $time]}] $offset]
    }
    if {[info exists spread] && [ps $spread] > $tap_limit_ps} {
        lappend problems "core_clk taps differ by [ps $spread] ps, more than $tap_limit_ps ps"
    }
    verdict "tree taps" [llength $problems] [expr {[llength $problems] ? [join $problems "; "] : \
        "[llength $core_times] core_clk taps within [ps $spread] ps"}]
} message]} {
    verdict "tree taps" 1 $message
}

# SRAM CLOCK PINS
# The lead is the clock's mean register arrival less the pin's arrival. It is reported against the
# plan's 1.0 ns and has no limit here.
puts ""
if {[catch {
    set rows {}
    set problems {}
    set unclocked {}
    foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
        foreach pin [get_pins -of_objects $cell -filter "name == A_CLK || name == B_CLK"] {
            set time [arrival $pin]
            set pin_clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
            if {$time eq "" || [llength $pin_clocks] != 1 || ![dict exists $means $pin_clocks]} {
                lappend unclocked [get_full_name $pin]
                lappend rows [list [get_full_name $pin] [join $pin_clocks ,] "" ""]
                continue
            }
            lappend rows [list [get_full_name $pin] $pin_clocks $time [expr {[dict get $means $pin_clocks] - $time}]]
        }
    }
    puts [format "%-50s %-10s %9s %9s" "SRAM clock pin" clock arrival "lead"]
    foreach row [lsort -index 0 $rows] {
        lassign $row pin clock time lead
        if {$time eq ""} {
            puts [format "%-50s %-10s %9s %9s" $pin $clock - -]
        } else {
            puts [format "%-50s %-10s %9.3f %9.3f" $pin $clock $time $lead]
        }
    }
    set leads [lmap row $rows { if {[lindex $row 3] eq ""} continue; lindex $row 3 }]
    if {![llength $rows]} { lappend problems "no A_CLK or B_CLK pin of an RM_IHPSG13_* macro" }
    if {[llength $unclocked]} { lappend problems "[llength $unclocked] pins without a single clock arrival, first [lindex $unclocked 0]" }
    verdict "SRAM clock lead" [llength $problems] [expr {[llength $problems] ? [join $problems "; "] : \
        [format "%d pins, lead %.3f to %.3f ns, mean %.3f ns (report only)" [llength $leads] \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [mean $leads]]}]
} message]} {
    verdict "SRAM clock lead" 1 $message
}

puts ""
if {$failures} {
    puts "clock skew, $corner corner: $failures of 4 items failed"
    exit 1
}
puts "clock skew, $corner corner: passed"
exit 0
