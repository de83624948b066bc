# ============================================================================
# route_layers.tcl : global routing capacity by layer
# ============================================================================

# Metal2 carries the pin access, so it gives up most of its capacity, and the
# upper layers only a little. The placer keeps the flat adjustment of
# fastroute.tcl, since these values would inflate its cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
foreach layer {Metal4 Metal5 TopMetal1} {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= \
      [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer 0.15
  }
}
