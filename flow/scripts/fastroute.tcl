# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep more room on Metal2 and Metal3, where the cell pins crowd, and little above them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set upper_layers {Metal4 Metal5 TopMetal1 TopMetal2}
set last_layer [lsearch $upper_layers $::env(MAX_ROUTING_LAYER)]
foreach layer [lrange $upper_layers 0 $last_layer] {
    set_global_routing_layer_adjustment $layer 0.15
}
