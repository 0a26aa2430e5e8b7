# ============================================================================
# top_fastroute.tcl : top global routing layers and adjustments
# ============================================================================

# The global router closes the highest routing layer over any macro that
# obstructs the layer beneath it, as a shelf without via access. With
# TopMetal1 on top, every partition would lose its only crossing layer, so
# TopMetal2 joins the range with no capacity and no signal is routed on it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2

# Reserves
set_global_routing_layer_adjustment Metal2              0.65
set_global_routing_layer_adjustment Metal3              0.50
set_global_routing_layer_adjustment Metal4-TopMetal1    0.15
set_global_routing_layer_adjustment TopMetal2           1.00
