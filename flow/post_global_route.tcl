source [file join [file dirname [file dirname [info script]]] scripts report_sram_reads.tcl]
report_sram_reads "global route"

# PIN ACCESS DATA
# The repairs above update pin access for the cells they touch, and new cell classes take their
# masters' next pattern index in an order that changes from run to run, so the database would not
# repeat. Detailed routing computes pin access again for every pin and reads none from the
# database, so it is dropped here, as the clock tree's database has none.
set block [ord::get_db_block]
set access_points [$block getAccessPoints]
foreach access_point $access_points {
  odb::dbAccessPoint_destroy $access_point
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
  $inst setPinAccessIdx -1
}
utl::info FLW 69 "[llength $access_points] pin access points dropped"
