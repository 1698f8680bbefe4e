# EXTRACTION IN A SESSION OF ITS OWN
# Called by the ECO round (flow/eco.tcl) with EXTRACT_DB and EXTRACT_SPEF set. OpenRCX's
# extract_parasitics rewrites the wires of the database that it reads: on run r20's routed base
# (base/5_route.odb) the DEF written after it held 428 RECT patches, against 130,617 before, and the
# ECO layout that had been extracted in its own session then failed the sign-off's Min_Area rule
# (15,000 on Metal2). The round therefore writes its database, and this script extracts a copy.
# The kit's rules give nominal capacitance; the cut resistances (ohm) are those that the sign-off's
# extraction sets.
foreach name { EXTRACT_DB EXTRACT_SPEF PDK_ROOT } {
  if { ![info exists ::env($name)] } {
    puts stderr "extract.tcl: $name is not set"
    exit 1
  }
}
read_db $::env(EXTRACT_DB)
set tech [ord::get_db_tech]
set cut_resistances [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
dict for { layer ohms } $cut_resistances {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
