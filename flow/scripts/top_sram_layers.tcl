# ============================================================================
# top_sram_layers.tcl : TopMetal1's usable tracks over the SRAMs
# ============================================================================

# Sourced after top_fastroute.tcl wherever the top is globally routed from
# global route on: ORFS's global route (top_grt_pre.tcl), the tree's
# insertion and the ECO stages. The placement and the H-tree's balance read
# top_fastroute.tcl alone.
#
# The global router counts TopMetal1 on its 2.28 um track pitch, and keeps
# no reserve on it, since over a partition its nets pass straight over. Over
# the spine's SRAMs the nets on TopMetal1 are short crossings that go down
# again within a few gcells, and a via on TopMetal1 needs 3.41 um from its
# neighbour (the router's line-to-via pitch), so only about two tracks in
# three can be used there. In run olt_top-c5's first detailed route, every
# violation left after ten iterations lay over slices 2 and 3's history
# SRAMs: TopMetal1 shorts and spacing between signal nets (64), and Metal4
# over the macro shorted to its supply stripes (98) where the router left
# TopMetal1 and Metal5; each iteration there held one worker ten minutes or
# more. Over each SRAM and one gcell round it, TopMetal1 gets a reserve of
# 1 - 2.28 / 3.41, about a third. Metal4 needs none: the router already
# gives it no capacity inside the macros (no Metal4 guide lies inside an
# SRAM in run olt_top-c4's global route).
set olt_gcell 7.2
set olt_tm1_reserve [format %.2f [expr {1.0 - 2.28 / 3.41}]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list \
        [expr {[$box xMin] / double($dbu) - $olt_gcell}] [expr {[$box yMin] / double($dbu) - $olt_gcell}] \
        [expr {[$box xMax] / double($dbu) + $olt_gcell}] [expr {[$box yMax] / double($dbu) + $olt_gcell}]] \
        -layer TopMetal1 -adjustment $olt_tm1_reserve
}
