# ============================================================================
# top_route_layers.tcl : top detailed routing layers
# ============================================================================

# The global router's range reaches TopMetal2 with no capacity there, so
# that TopMetal1 stays open over the partitions. Signals stop at TopMetal1.
set_routing_layers -signal Metal2-TopMetal1
