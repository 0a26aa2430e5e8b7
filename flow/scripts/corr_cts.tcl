# ============================================================================
# corr_cts.tcl : partition timing repair on the built clock tree
# ============================================================================

# The SDC's port budgets follow the mean clock arrival once the tree exists,
# so it is read again here. ORFS sources this hook inside a proc and has
# unset SDC_FILE by now.
# Test pins
# Both modes hold scan_en and test_mode constant, so repair_design left them
# unbuffered (scan_en reaches 7,530 pins). They are freed here for one round
# of repair_design, and the SDC read below sets them again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -verbose

set ::clock_tree_built 1

# The SDC's set_load on [get_ports *] takes in VDD and VSS, and OpenSTA
# crashes on a supply port once the timing graph exists. The SDC is read with
# set_load limited to signal ports, and the command is restored after.
rename set_load sta_set_load
proc set_load {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni {VDD VSS}} {
            lappend ports $port
        }
    }
    sta_set_load {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(OLT_SDC)
rename set_load ""
rename sta_set_load set_load
set_propagated_clock [all_clocks]

estimate_parasitics -placement
puts "corr_cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "corr_cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_clock_skew
report_design_area
