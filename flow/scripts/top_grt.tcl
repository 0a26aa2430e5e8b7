# ============================================================================
# top_grt.tcl : top global route on the repaired tree
# ============================================================================

# ORFS's own step routes incrementally after its repairs even when they are
# skipped, and an incremental route refuses the congestion that the full
# route was allowed to leave (GRT-0116). This step routes once.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
foreach library $::env(OLT_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(OLT_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(OLT_IN)
read_sdc $::env(OLT_IN_SDC)
source $kit/setRC.tcl

pin_access
global_route -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose \
    -congestion_report_file $::env(OLT_REPORTS)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "top_grt: after global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas
# Antenna repair here reroutes its nets incrementally into the congestion
# left above, and its first round had not ended after 20 minutes. Diodes are
# left to the repair after detailed routing.
check_antennas -report_file $::env(OLT_REPORTS)/grt_antennas.log

write_guides $::env(OLT_GUIDES)
write_db $::env(OLT_OUT)
write_sdc -no_timestamp $::env(OLT_OUT_SDC)
