# ============================================================================
# top_clock_eco.tcl : clk tree of the routed top balanced on its extraction
# ============================================================================

# Reads the routed top with sign-off's extraction of it, adds delay stages in
# the clk tree (top_clock_balance.tcl), routes the changed nets again and
# writes the database with its fill. The result is extracted in a session of
# its own (top_eco_extract.tcl, for the reason given there) and read back,
# so that the log ends with the tree's windows and the slack on the new
# extraction. The timing ECO (top_eco.tcl) then starts from this database
# and that extraction.

set kit   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set start [clock seconds]
set here  [file dirname [info script]]

proc elapsed {step} {
    puts [format "top_clock_eco: %-24s %5d s" $step [expr {[clock seconds] - $::start}]]
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "top_clock_eco: %-8s %-5s setup %+7.3f  tns %8.3f  hold %+7.3f  tns %8.3f" $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    puts "top_clock_eco: $stage capacitance violations [sta::max_capacitance_violation_count],\
          slew violations [sta::max_slew_violation_count]"
}

define_corners slow fast
foreach library $::env(OLT_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(OLT_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(OLT_ODB)

set ::clock_tree_built 1
read_sdc $::env(OLT_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_dont_use $::env(OLT_DONT_USE)

set block [ord::get_db_block]
source $here/top_eco_patches.tcl
source $here/top_clock_balance.tcl
set input_patches [patch_count]

# The partition's clock-tree paths, from its slow view
set view [lsearch -inline $::env(OLT_SLOW_LIBS) *olt_corr_slow.lib]
set text [read [open $view]]
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> inner_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> inner_max]} {
    error "top_clock_eco: no clock-tree path in $view"
}

# The view's clock-tree paths carry no derate, while the arrivals that the
# balance reads at the top (late, max) carry the SDC's late derate, and flat
# timing derates the partition's own tree alike. On run olt_top-c5e's final
# top at the slow corner, the clk pins' arrivals and the view's paths gave
# the partitions' registers 4.059 to 4.516 ns, and flat timing gave 4.132 to
# 4.612 ns: the view's paths times 1.05 come within 0.02 ns of it, the
# paths as written 0.1 ns short at the latest register, so the balance set
# the partitions' window end 0.1 ns after the top's latest register and
# flat timing read 4.612 ns against the 4.6 ns insertion limit. The paths
# are therefore scaled by the SDC's late derate (cell and net alike).
set sdc_text [read [open $::env(OLT_SDC)]]
if {![regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*$} $sdc_text -> late_cell] ||
    ![regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-net_delay\s*$} $sdc_text -> late_net] ||
    $late_cell != $late_net} {
    error "top_clock_eco: no single late derate for cells and nets in $::env(OLT_SDC)"
}
puts [format "top_clock_eco: partition clock-tree paths %.3f to %.3f ns, times the late derate %.2f" $inner_min $inner_max $late_cell]
set inner_min [expr {$inner_min * $late_cell}]
set inner_max [expr {$inner_max * $late_cell}]

remove_fillers
source $here/top_fastroute.tcl
source $here/top_sram_layers.tcl

read_spef -corner slow $::env(OLT_SLOW_SPEF)
read_spef -corner fast $::env(OLT_FAST_SPEF)
report_corners before
elapsed "read"

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2
global_route -start_incremental
set touched [clock_balance $inner_min $inner_max]

# OLT_CLOCK_DRY=1 reports the stages that the balance would add and stops
if {[info exists ::env(OLT_CLOCK_DRY)] && $::env(OLT_CLOCK_DRY)} {
    puts "top_clock_eco: dry run, nothing written"
    exit
}

# Only the new stages move
set locked {}
foreach inst [$block getInsts] {
    if {[string match clock_balance_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "top_clock_eco: [llength $touched] nets to reroute"
global_route -end_incremental
elapsed "global route"

# ----------------------------------------------------------------------------
# Detailed route, as the timing ECO routes
# ----------------------------------------------------------------------------

proc route {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
    set arguments [list -output_drc $::env(OLT_REPORTS)/clock_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {tee -variable log [list detailed_route {*}$arguments]} failure]} {
            set counts [regexp -all -inline {Number of violations = (\d+)} $log]
            set ::violations [expr {[llength $counts] ? [lindex $counts end] : -1}]
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![llength $pins]} { error $failure }
        set nets {}
        foreach {line pin} $pins {
            set split [string last / $pin]
            set inst  [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
            lappend nets [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        }
        puts "top_clock_eco: DRT-1231 on [llength $nets] nets, rerouting them"
        foreach net [lsort -unique $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    error "top_clock_eco: detailed route failed three times"
}

route
elapsed "detailed route"
set antenna_report $::env(OLT_REPORTS)/clock_eco_antennas.log
set antennas [check_antennas -report_file $antenna_report]
for {set attempt 1} {$antennas > 0 && $attempt <= 3} {incr attempt} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2
    if {![repair_antennas]} break
    route
    elapsed "antennas $attempt"
    set antennas [check_antennas -report_file $antenna_report]
}

filler_placement $::env(OLT_FILL_CELLS)
global_connect
check_placement
check_patches $input_patches "clock balance"
write_db $::env(OLT_OUT)
write_sdc -no_timestamp $::env(OLT_OUT_SDC)
elapsed "written"
puts "top_clock_eco: routing violations $::violations, antenna violations $antennas"
if {$::violations != 0 || $antennas != 0} {
    error "top_clock_eco: the routed result is not clean"
}

# ----------------------------------------------------------------------------
# Extraction of the result, in a session of its own, and the tree read again
# ----------------------------------------------------------------------------

set ::env(OLT_EXTRACT_ODB)    $::env(OLT_OUT)
set ::env(OLT_EXTRACT_PREFIX) $::env(OLT_REPORTS)/clock_eco
exec openroad -no_init -exit -threads [ord::thread_count] \
    $here/top_eco_extract.tcl >& $::env(OLT_REPORTS)/clock_eco_extract.log
read_spef -corner slow $::env(OLT_REPORTS)/clock_eco_slow.spef
read_spef -corner fast $::env(OLT_REPORTS)/clock_eco_fast.spef
report_corners after
set ::env(OLT_CLOCK_WINDOW) 1e9
lassign [cb_walk [[$block findBTerm clk] getNet]] low high
puts [format "top_clock_eco: after, sinks %.3f to %.3f ns at the slow corner" $low $high]
elapsed "extracted"
