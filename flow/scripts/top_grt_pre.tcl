# ============================================================================
# top_grt_pre.tcl : the top's global routing layers and adjustments
# ============================================================================

# Sourced by ORFS's global route before it routes: the top's layers and
# reserves (top_fastroute.tcl), then the SRAMs' Metal4 (top_sram_layers.tcl).
# Then the reset's assertion paths are turned on for the global route's
# repair (top_reset_arcs.tcl), so that its hold cells leave them their
# setup. The SDC as loaded is written first; top_grt_post.tcl has ORFS
# write that copy as 5_1_grt.sdc, without the arcs' exceptions.

source [file join [file dirname [info script]] top_fastroute.tcl]
source [file join [file dirname [info script]] top_sram_layers.tcl]

set ::top_grt_constraints $::env(RESULTS_DIR)/5_1_grt_constraints.sdc
write_sdc -no_timestamp $::top_grt_constraints
source [file join [file dirname [info script]] top_reset_arcs.tcl]
top_reset_arcs_on
