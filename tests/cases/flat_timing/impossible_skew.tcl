# ============================================================================
# impossible_skew.tcl : flat timing targets that no clock tree meets
# ============================================================================

set target(skew_ns)       0.001
set target(tap_spread_ns) 0.0
