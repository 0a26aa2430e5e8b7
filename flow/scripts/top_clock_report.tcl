# ============================================================================
# top_clock_report.tcl : clk tree figures of the top, one corner
# ============================================================================

# One corner a session, because with several loaded the tree's latencies mix

foreach library $::env(OLT_LIBS) { read_liberty $library }
read_db $::env(OLT_ODB)
read_sdc $::env(OLT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latency, skew and slack
# ----------------------------------------------------------------------------

report_clock_latency -clock clk -include_internal_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------

set arrivals {}
foreach pin [get_pins u_corr*/clk] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set arrival [expr {[$path arrival] * 1e9}]
    lappend arrivals $arrival
    puts [format "top_clock_report: %-12s tap arrival %.3f ns" [get_full_name $pin] $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "top_clock_report: tap spread %.3f ns" $spread]
