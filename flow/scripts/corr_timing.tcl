# ============================================================================
# corr_timing.tcl : partition slack at both corners after global route
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(OLT_ODB)

set ::clock_tree_built 1
read_sdc $::env(OLT_ROOT)/constraints/olt_corr_func.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    puts "corr_timing: $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
