# Writes the netlist of a stitched database with two scan faults: the flop in the middle of chain 3
# has its scan enable tied low, and the first flop of chain 9 takes its scan input from its own output.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Scan flops of a chain in order, through the buffers after scan_in and after each Q.
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} { return $inst }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set found [next_flop [[$inst findITerm X] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc chain_flops {block chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set inst [next_flop $net]] ne ""} {
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    return $flops
}

# SCAN ENABLE HELD LOW
set flops [chain_flops $block 3]
set inst [lindex $flops [expr {[llength $flops] / 2}]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_shift_bad_tie]
set low [odb::dbNet_create $block scan_shift_bad_low]
[$tie findITerm L_LO] connect $low
[$inst findITerm SCE] disconnect
[$inst findITerm SCE] connect $low
puts "chain 3: scan enable of [$inst getName] tied low, flop [expr {[llength $flops] / 2 + 1}] of [llength $flops]"

# CHAIN CUT
set inst [lindex [chain_flops $block 9] 0]
[$inst findITerm SCD] disconnect
[$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
puts "chain 9: [$inst getName] shifts its own output"

write_verilog $::env(BAD_NETLIST)
