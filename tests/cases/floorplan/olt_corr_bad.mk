# ============================================================================
# olt_corr_bad.mk : partition settings that break the floorplan targets
# ============================================================================

# Signals routed up to Metal5, which is the partition's grid layer
export MAX_ROUTING_LAYER = Metal5

# Three chains in place of four
export OLT_SCAN_CHAINS = clk:0:3
