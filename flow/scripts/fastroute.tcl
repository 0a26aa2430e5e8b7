# ============================================================================
# fastroute.tcl : global routing layers and capacity adjustments
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowding Metal2 slows detailed routing the most, so it keeps the largest
# reserve. Metal3 keeps a large one only where Metal5 is there to take over.
set_global_routing_layer_adjustment Metal2 0.65
if {$::env(MAX_ROUTING_LAYER) eq "Metal4"} {
    set_global_routing_layer_adjustment Metal3 0.15
    set_global_routing_layer_adjustment Metal4 0.15
} else {
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
}

