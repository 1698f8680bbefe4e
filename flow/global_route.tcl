# GLOBAL ROUTE SETTINGS
# The floorplan's adjustments hold for global routing too: Metal2 and Metal3 keep room round the
# cells' pins, which shortens detailed routing on this kit, and Metal4 and Metal5 keep most of
# their tracks over the banks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# TOP LAYER OF THE GLOBAL ROUTER
# FastRoute blocks its top routing layer wherever a macro has an obstruction one layer below. With
# Metal5 on top, every Metal4 obstruction of the SRAMs became a Metal5 blockage, although their
# views hold no Metal5. Over each turned bank about two Metal5 tracks in 17 were left, and the
# Metal4 bar 47.3 to 53.15 um from the pin edge, which crosses the Metal5 tracks, closed one gcell
# column almost completely. The router therefore runs with TopMetal1 as its top layer at zero
# capacity, and each call puts Metal5 back as the database's top layer, which detailed routing
# reads. Antenna repair keeps Metal5 on top, so that its jumpers stay off TopMetal1.
proc segfind_route_to_top_metal { command args } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
  set_global_routing_layer_adjustment TopMetal1 1.0
  catch { uplevel 1 [list $command {*}$args] } result options
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  return -options $options $result
}

if { [info commands segfind_global_route] eq "" } {
  rename global_route segfind_global_route
  proc global_route { args } {
    segfind_route_to_top_metal segfind_global_route {*}$args
  }
}
