# RELEASE THE READ REGISTERS
# flow/read_registers.tcl held them FIRM through global placement. Detailed placement legalises
# them from there like any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 42 "Released $released held cells for detailed placement."

# LANE REGIONS OFF
# The lane regions shape global placement only. Repair and clock buffers join no group, and
# detailed placement keeps every cell out of a region that it does not belong to (DPL-0036 on the
# lanes' repair buffers), so the regions go before legalisation.
set regions 0
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
  incr regions
}
utl::info FLW 50 "Removed $regions placement regions."
