# GLOBAL ROUTE SETTINGS
# Metal4 and Metal5 are the only layers over the banks and stay below a third full, so they keep
# nearly all their tracks. Metal2 and Metal3 give up less than at the floorplan, because routes
# round the bank groups run through the south band: 59 overflows after five rounds at 0.65 and
# 0.5, 36 at 0.5 and 0.4.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Gcell columns over each macro, about 50 um from its pin edge, show no Metal5 track to the
# router even with the supply via stacks removed, and overflow gathers there. With the settings
# above the first route still ends clean after 18 rounds, but the flow's incremental rounds after
# repair stop on any overflow (GRT-0232), so every global_route call allows congestion and
# detailed routing resolves what might be left.
if { [info commands segfind_global_route] eq "" } {
  rename global_route segfind_global_route
  proc global_route { args } {
    segfind_global_route -allow_congestion {*}$args
  }
}

# Antenna repair reroutes the nets that it gives diodes, and stops the same way on any overflow
# left in those columns (GRT-0232, seen once one overflow was left after the first route).
if { [info commands segfind_repair_antennas] eq "" } {
  rename repair_antennas segfind_repair_antennas
  proc repair_antennas { args } {
    segfind_repair_antennas -allow_congestion {*}$args
  }
}
