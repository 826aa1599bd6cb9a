# Global routing capacity and layers, after FASTROUTE_TCL
#
# Sourced by pre_global_route.tcl, and again wherever a later session routes
# globally once more, so that every global route of a level sees the same
# capacity.

# Metal2 carries the cell pins and crowds the detailed router, so it keeps
# most of its tracks in reserve. The upper layers keep little.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ADJUSTMENT)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(CLOCK_ROUTING_LAYERS)
}
