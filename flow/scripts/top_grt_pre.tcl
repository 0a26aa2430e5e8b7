# ============================================================================
# top_grt_pre.tcl : the top's global routing layers and adjustments
# ============================================================================

# Sourced by ORFS's global route before it routes: the top's layers and
# reserves (top_fastroute.tcl), then the SRAMs' Metal4 (top_sram_layers.tcl).

source [file join [file dirname [info script]] top_fastroute.tcl]
source [file join [file dirname [info script]] top_sram_layers.tcl]
