# ============================================================================
# top_sram_layers.tcl : no Metal4 capacity over the SRAMs' interior
# ============================================================================

# Sourced after top_fastroute.tcl wherever the top is globally routed from
# global route on: ORFS's global route (top_grt_pre.tcl), the tree's
# insertion and the ECO stages. The placement and the H-tree's balance read
# top_fastroute.tcl alone.

# An SRAM's Metal4 is its VDD!, VSS! and VDDARRAY! stripes (2.81 um on a
# 5.62 um pitch) and obstructions over 45% of its width, so the tracks that
# the global router counts between them are hardly usable. In run olt_top-c5's first detailed route, every violation
# left after ten iterations lay over slices 2 and 3's history SRAMs (Metal4
# shorts and spacing to the macros' supplies, with the TopMetal1 and Metal5
# traffic crossing them), and each iteration there held one worker for ten
# minutes or more. The interior of each SRAM, one gcell in from its edges
# so that its pins keep their access, gets no Metal4 capacity; the crossing
# nets take TopMetal1 and Metal5 over the macro instead.
set olt_gcell 7.2
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set_global_routing_region_adjustment [list \
        [expr {[$box xMin] / double($dbu) + $olt_gcell}] [expr {[$box yMin] / double($dbu) + $olt_gcell}] \
        [expr {[$box xMax] / double($dbu) - $olt_gcell}] [expr {[$box yMax] / double($dbu) - $olt_gcell}]] \
        -layer Metal4 -adjustment 1.0
}
