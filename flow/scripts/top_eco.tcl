# ============================================================================
# top_eco.tcl : timing ECO rounds of the routed top
# ============================================================================

# The partition's ECO (corr_eco.tcl) with the top's libraries, the top's
# global-route layers (up to TopMetal2, which has no capacity) and its
# detailed-route layers (up to TopMetal1). The partitions and SRAMs are
# fixed macros, and only the top's own cells change.

set kit   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set start [clock seconds]

proc elapsed {step} {
    puts [format "top_eco: %-24s %5d s" $step [expr {[clock seconds] - $::start}]]
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "top_eco: %-8s %-5s setup %+7.3f  tns %8.3f  hold %+7.3f  tns %8.3f" $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    puts "top_eco: $stage capacitance violations [sta::max_capacitance_violation_count],\
          slew violations [sta::max_slew_violation_count]"
    report_check_types -max_capacitance -max_slew -violators
}

proc timing_met {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} { return 0 }
    }
    expr {[sta::max_capacitance_violation_count] == 0 && [sta::max_slew_violation_count] == 0}
}

# Worst negative setup and hold slack summed over both corners (ns), and the
# pins over their capacitance or slew limit
proc figures {} {
    set slack 0.0
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach path {max min} {
            set slack [expr {$slack + min(0.0, [sta::worst_slack_scene $scene $path] * 1e9)}]
        }
    }
    list $slack [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
}

# Slack decides first, because the repair aims at it. A round gains when its
# slack sum rises by at least 1 ps, or holds within 1 ps with fewer pins over
# their limits. A second round on run olt_top-r2 met setup and hold with one
# more pin at its capacitance limit (0.30 pF), and a rule that refused any
# new pin over a limit dropped it.
proc gains {before after} {
    lassign $before slack pins
    lassign $after  new_slack new_pins
    expr {$new_slack > $slack + 0.001 || ($new_slack >= $slack - 0.001 && $new_pins < $pins)}
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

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
source $::env(OLT_ROOT)/flow/scripts/top_eco_patches.tcl
set input_patches [patch_count]

# Nets named in sign-off's routing markers of the input ("RULE: NET at X Y um")
set marked_nets {}
if {[info exists ::env(OLT_ROUTING_MARKERS)] && [file exists $::env(OLT_ROUTING_MARKERS)]} {
    set markers [open $::env(OLT_ROUTING_MARKERS)]
    foreach line [split [read $markers] \n] {
        if {[regexp {^[^:]+: (\S+) at [-0-9.]+ [-0-9.]+ um$} $line -> name]} { lappend marked_nets $name }
    }
    close $markers
}
puts "top_eco: [llength $marked_nets] nets with sign-off routing markers"
puts "top_eco: input minimum-area patches $input_patches"

remove_fillers
source $::env(OLT_ROOT)/flow/scripts/top_fastroute.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The nets that the repair changes are estimated from placement, and the
# plain estimate read 21% less wire capacitance than the slow corner's
# extraction. Each corner's estimate is scaled by the ratio of extracted to
# estimated wire capacitance over the whole block. Any database edit between
# the estimate and the repair stops the repair with EST-0104.
proc wire_capacitance {corner} {
    set scene [sta::find_scene $corner]
    set total 0.0
    foreach net [get_nets *] {
        set total [expr {$total + [sta::Net_wire_capacitance $net $scene max]}]
    }
    return $total
}

proc read_parasitics {slow_spef fast_spef} {
    estimate_parasitics -placement
    set estimated [dict create slow [wire_capacitance slow] fast [wire_capacitance fast]]

    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef

    foreach corner {slow fast} {
        set scene       [sta::find_scene $corner]
        set scale       [expr {[wire_capacitance $corner] / [dict get $estimated $corner]}]
        set resistance  [est::wire_signal_resistance $scene]
        set capacitance [expr {[est::wire_signal_capacitance $scene] * $scale}]
        est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
        est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
        puts [format "top_eco: %-4s wire capacitance of estimates scaled by %.3f" $corner $scale]
    }
}

# A round's database is extracted in a session of its own, because
# extract_parasitics first orders every net's wire (odb's orderWires), and
# that rewrite skips the wire's RECT entries. On run olt_top-r2 it left none
# of 145,072 minimum-area patches, and the database written after it in run
# olt_top-e1 failed sign-off's routing check. This session's database is
# therefore never extracted.
proc extract {round database} {
    set ::env(OLT_EXTRACT_ODB)    $database
    set ::env(OLT_EXTRACT_PREFIX) $::env(OLT_REPORTS)/eco_$round
    exec openroad -no_init -exit -threads [ord::thread_count] \
        $::env(OLT_ROOT)/flow/scripts/top_eco_extract.tcl >& $::env(OLT_REPORTS)/eco_extract_$round.log
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc unroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

proc repair {round} {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set connections {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
    }

    # Untouched nets keep their extracted parasitics, and the nets that the
    # repair changes get the scaled placement estimates. On a routed block
    # repair_timing would switch to routed parasitics, which left the changed
    # nets almost without wire (0.18 ns optimistic) and crashed once in its
    # buffer removal. The routed check is therefore hidden while it runs.
    est::set_parasitics_src placement
    rename ::design_is_routed ::block_is_routed
    proc ::design_is_routed {args} { return 0 }

    # Registers keep their size, so that no clock net is rerouted
    set registers {sg13g2_dfrbp* sg13g2_sdf* sg13g2_dlh* sg13g2_dllr* sg13g2_lgcp_1 sg13g2_slgcp_1}
    set_dont_use $registers

    # A capacitance margin of 10% covers the spread of the estimates on long
    # nets, which came out up to 30% over them after routing.
    repair_design -cap_margin 10 -verbose

    # After the first round only sizes and pin swaps are made. Buffering on
    # a nearly met block strung 37 rebuffers on one side path, which read
    # -1.12 ns once routed. Buffer removal is left out as well, since it
    # crashed in a second round (signal 11 in UnbufferMove, run olt_top-c2).
    set buffering [expr {$round == 1 ? {} : {-skip_buffering -skip_buffer_removal}}]
    repair_timing -setup -setup_margin $::env(OLT_SETUP_MARGIN) {*}$buffering -verbose
    repair_timing -hold -hold_margin $::env(OLT_HOLD_MARGIN) -verbose
    report_corners repair

    unset_dont_use $registers
    set_dont_use $::env(OLT_DONT_USE)
    rename ::design_is_routed ""
    rename ::block_is_routed ::design_is_routed
    elapsed "round $round repair"

    # Legalization of new and resized cells
    set changed {}
    set locked  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "top_eco: round $round, [llength $changed] new or resized cells"

    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # A net is rerouted when one of its cells is new, resized or moved, or
    # when its pins changed (pin swaps, removed buffers).
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    # Nets that sign-off's routing check marked on the input are routed
    # again in the first round. Run olt_top-c2 kept a TopMetal1 notch that
    # the router's own check had not reported.
    if {$round == 1} {
        foreach name $::marked_nets {
            set net [$block findNet $name]
            if {$net ne "NULL"} { dict set touched $name $net }
        }
    }
    unroute [dict values $touched]
    puts "top_eco: round $round, [dict size $touched] nets to reroute"
}

# The router can stop with DRT-1231 (a pin without an access point) on nets
# that the repair never touched. Those nets lose their wires too and the
# route is run again.
proc route {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
    set arguments [list -output_drc $::env(OLT_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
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
        puts "top_eco: DRT-1231 on [llength $nets] nets, rerouting them"
        unroute [lsort -unique $nets]
    }
    error "top_eco: detailed route failed three times"
}

# Global routing takes TopMetal2 back into its range (top_fastroute.tcl)
proc grt_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2
}

# Each round's result is written whole, with its fill, so that a later round
# that gains nothing can be dropped. The next round removes the fill again.
proc write_round {round} {
    remove_fillers
    filler_placement $::env(OLT_FILL_CELLS)
    global_connect
    check_placement
    set database [file dirname $::env(OLT_OUT)]/eco_round_$round.odb
    write_db $database
    return $database
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# The first round repairs on sign-off's parasitics and every later one on the
# extraction of the round before. The rounds stop when timing is met, when a
# round gains nothing or after OLT_ROUNDS. A round that gains nothing is
# dropped, and the last round that gained is kept.
set slow_spef $::env(OLT_SLOW_SPEF)
set fast_spef $::env(OLT_FAST_SPEF)
set kept      0
for {set round 1} {$round <= $::env(OLT_ROUNDS)} {incr round} {
    if {$round > 1} { remove_fillers }
    grt_layers
    global_route -start_incremental
    read_parasitics $slow_spef $fast_spef
    report_corners "before $round"
    if {$round == 1} { set best [figures] }
    if {[timing_met]} break

    repair $round

    # No congestion report is named here. In a second round the router wrote
    # it into the working folder under a garbled name.
    global_route -end_incremental
    elapsed "round $round global route"

    route
    elapsed "round $round detailed route"
    set antenna_report $::env(OLT_REPORTS)/eco_antennas_$round.log
    set antennas [check_antennas -report_file $antenna_report]
    for {set attempt 1} {$antennas > 0 && $attempt <= 3} {incr attempt} {
        grt_layers
        if {![repair_antennas]} break
        route
        elapsed "round $round antennas $attempt"
        set antennas [check_antennas -report_file $antenna_report]
    }

    set database [write_round $round]
    check_patches $input_patches "round $round"
    extract $round $database
    set slow_spef $::env(OLT_REPORTS)/eco_${round}_slow.spef
    set fast_spef $::env(OLT_REPORTS)/eco_${round}_fast.spef
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    report_corners "after $round"
    elapsed "round $round extracted"

    set result [figures]
    puts [format "top_eco: round %d slack sum %+.3f ns, %d pins over limits (before %+.3f ns, %d)" \
        $round {*}$result {*}$best]
    if {![gains $best $result]} {
        puts "top_eco: round $round gains nothing and is dropped"
        break
    }
    set best     $result
    set kept     $round
    set clean($round) [list $::violations $antennas]
    if {[timing_met]} break
}

report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_design_area

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# A top that no round improved is written as it came
if {$kept == 0} {
    file copy -force $::env(OLT_ODB) $::env(OLT_OUT)
    set clean(0) {0 0}
} else {
    file rename -force [file dirname $::env(OLT_OUT)]/eco_round_$kept.odb $::env(OLT_OUT)
}
file delete {*}[glob -nocomplain [file dirname $::env(OLT_OUT)]/eco_round_*.odb]
write_sdc -no_timestamp $::env(OLT_OUT_SDC)
elapsed "written"

lassign $clean($kept) violations antennas
puts "top_eco: round $kept kept, routing violations $violations, antenna violations $antennas"
if {$violations != 0 || $antennas != 0} {
    error "top_eco: the routed result is not clean"
}
