read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# REGISTER BEHIND THE PORT
set net [[$block findBTerm "seg_valid\[0\]"] getNet]
for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "no driver found behind seg_valid\[0\]" }
    set register [$driver getInst]
    set master [[$register getMaster] getName]
    if {[string match sg13g2_sdf* $master]} break
    if {![string match sg13g2_buf_* $master]} { error "seg_valid\[0\] is driven through $master" }
    set net [[$register findITerm A] getNet]
}

# DELAY CHAIN
# Six delay cells put this port register well over a nanosecond late at either corner.
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 6} {incr stage} {
    set cell [odb::dbInst_create $block $delay clock_skew_bad_delay_$stage]
    $cell setLocation {*}[$register getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_skew_bad_clock_$stage]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net

puts "delayed register [$register getName]"
write_db $::env(BAD_ODB)
