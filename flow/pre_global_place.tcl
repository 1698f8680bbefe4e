set flow_dir [file dirname [info script]]
source [file join $flow_dir channel_fill.tcl]
source [file join $flow_dir read_registers.tcl]

# WEAK HIGH-FANOUT NETS
# The timing-driven repair stopped global placement (RSZ-2008, "wire step options empty") while
# rebuffering size-1 inverters in lane 0 that drive 36 and 108 pins (run r17). Every lane net that a
# size-1 gate drives into 32 pins or more is kept from that repair, and flow/post_global_place.tcl
# hands them back to the repair after global placement. That repair only builds chains of small
# buffers, which cost the ranking 2 ns where its nets were kept too, so the rest are left alone.
set ::untouched_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 33 } {
    continue
  }
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if { [$term isOutputSignal] && [string match sg13g2_*_1 [$master getName]]
         && ![$master isSequential] && [string match g_lane* [[$term getInst] getName]] } {
      $net setDoNotTouch 1
      lappend ::untouched_nets $net
      break
    }
  }
}
utl::info FLW 54 "[llength $::untouched_nets] weak lane nets of fanout 32 or more kept from the\
  timing-driven repair."

# DENSITY TARGET
# The flow's lower bound is the uniform density of the top-level region alone. Global placement
# leaves the lane boxes out of the top level (they count as fixed there) along with their cells, so
# that bound moves whenever the boxes are resized. The bound is taken here for the whole core,
# before the regions exist, and the lane boxes are sized to it in flow/lane_regions.tcl.
set core_density [gpl::get_global_placement_uniform_density \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if { [env_var_exists_and_non_empty PLACE_DENSITY_LB_ADDON] } {
  set ::env(PLACE_DENSITY) [format %.3f [expr { $core_density \
    + (1.0 - $core_density) * $::env(PLACE_DENSITY_LB_ADDON) + 0.01 }]]
  unset ::env(PLACE_DENSITY_LB_ADDON)
}
utl::info FLW 53 "Uniform density of the core $core_density, target density $::env(PLACE_DENSITY)."

source [file join $flow_dir lane_regions.tcl]
source [file join $flow_dir band_reserve.tcl]
