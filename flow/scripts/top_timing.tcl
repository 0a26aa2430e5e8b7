# ============================================================================
# top_timing.tcl : top slack at both corners after global route
# ============================================================================

# Reads the top's database with the partition's and SRAM's views of each
# corner and judges it on global-route parasitics before detailed routing.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
foreach library $::env(OLT_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(OLT_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(OLT_ODB)

set ::clock_tree_built 1
read_sdc $::env(OLT_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    puts "top_timing: $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

source [file join [file dirname [info script]] top_reset_arcs.tcl]
top_reset_arcs_on
top_reset_arcs_report "global route"
report_design_area
