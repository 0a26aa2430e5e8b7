# ============================================================================
# corr_views_routed.tcl : routed partition abstract and one corner's view
# ============================================================================

# One corner per session: with several loaded, write_timing_model gives the
# fast view the slow corner's clock to output and hides hold at the top.

set corner  $::env(OLT_CORNER)
set library [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $kit/lib/$library
read_db $::env(OLT_ODB)

# The views carry no port driver, which write_timing_model would add to
# every arc. The budgets count from the built tree.
set ::olt_timing_view   1
set ::clock_tree_built  1
read_sdc $::env(OLT_ROOT)/constraints/olt_corr_func.sdc
set_propagated_clock [all_clocks]

# Sign-off's extraction of the corner, with its max and min RC
read_spef $::env(OLT_SPEF)

report_worst_slack -max
report_worst_slack -min

file mkdir $::env(OLT_VIEWS)
write_timing_model -library_name olt_corr_$corner -cell_name olt_corr $::env(OLT_VIEWS)/olt_corr_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OLT_VIEWS)/olt_corr.lef
}
