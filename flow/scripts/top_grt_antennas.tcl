# ============================================================================
# top_grt_antennas.tcl : antenna diodes on the top's global route
# ============================================================================

# Sourced after the top's global route, before the H-tree's own nets are
# routed again (top_grt_post.tcl).
#
# With antennas repaired after detailed routing only, the routed top of run
# olt_top-c4 had 221 antenna violations; their 458 diodes, placed among
# routed cells, moved 103 cells and left 6,063 routing violations, and the
# router's rounds on them ran for hours (one iteration held over 45 minutes
# in a single worker). Diodes placed here are legalized before the detailed
# route and routed with every other net. Only diodes are inserted: the
# repair's jumpers left four gcells one track over at global route, and its
# incremental route stopped the stage (run olt_top-c1). The ratio margin
# covers the detailed route's longer wires against the global route's, so
# that few violations are left for the repair after detailed routing.

set grt_antenna_margin 20
set found [check_antennas]
puts "top_grt_antennas: $found nets over the antenna ratio on the global route"
repair_antennas -diode_only -ratio_margin $grt_antenna_margin -iterations 5
check_placement -verbose
set left [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "top_grt_antennas: $left nets over the antenna ratio after the diodes (margin $grt_antenna_margin%)"
