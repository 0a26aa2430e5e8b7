# ============================================================================
# place_repair.tcl : setup repair of a placed level
# ============================================================================

# Placed timing is judged after a setup-only repair. ORFS's own step repairs
# hold as well, which means nothing before the clock tree and strung chains
# of rebuffer cells across paths that were already critical.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
foreach library $::env(OLT_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(OLT_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(OLT_IN)
read_sdc $::env(OLT_SDC)
source $kit/setRC.tcl
set_dont_use $::env(OLT_DONT_USE)

estimate_parasitics -placement
report_worst_slack -max
report_tns

repair_timing -setup -repair_tns $::env(OLT_REPAIR_TNS) -verbose

# A chain of single-fanout rebuffers is pure delay. Each link after the first
# is bypassed and deleted by hand, because remove_buffers strips every buffer
# when a name fails to match, and the escaped names here often do.
proc leaf {inst} {
    return [lindex [split [$inst getName] /] end]
}

proc bypass {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set block   [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [leaf $inst]]} continue
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getITerms]] != 2} continue
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [leaf [$iterm getInst]]]} {
            lappend chained $inst
        }
    }
}
puts "place_repair: [llength $chained] rebuffers in chains"
foreach buffer $chained {
    bypass $buffer
}

# Sizing, swapping and cloning only from here on
estimate_parasitics -placement
repair_timing -setup -skip_buffering -repair_tns $::env(OLT_REPAIR_TNS) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area

write_db $::env(OLT_OUT)
