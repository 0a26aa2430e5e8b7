# ============================================================================
# top_grt_post.tcl : the steps after the top's global route, in order
# ============================================================================

# Sourced by ORFS's global route before it writes 5_1_grt.odb: antenna
# diodes first, so that the H-tree's nets, routed again alone on Metal5 and
# TopMetal1 afterwards, take in any diode put on them.

source [file join [file dirname [info script]] top_grt_antennas.tcl]
source [file join [file dirname [info script]] htree_route.tcl]

# The reset's assertion paths after the repair, and the SDC that
# top_grt_pre.tcl wrote before it turned them on: ORFS's write of
# 5_1_grt.sdc, which follows this script, copies it.
top_reset_arcs_report "global route"
proc ::orfs_write_sdc {output_file} {
    file copy -force $::top_grt_constraints $output_file
}
