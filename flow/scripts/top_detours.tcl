# ============================================================================
# top_detours.tcl : nets of the routed top that the full route led round
# the SRAMs, routed again before the clock balance
# ============================================================================

# The spine's SRAMs stand in two rows back to back (260 um from the south
# row's pins to the north row's), with 60 um between the model and history
# SRAMs of a side and the centre channel between the sides. Over them only
# TopMetal1 runs upright: Metal2 and Metal4 have no capacity inside a macro,
# and TopMetal1 keeps a third of its tracks in reserve there
# (top_sram_layers.tcl). The clock tree's inner nets are held to Metal5 and
# TopMetal1 (top_fastroute.tcl). On run olt_top-c5's routed top the full
# global route took 53 nets of 80 um or more across the rows on routes of
# over twice their pins' half-perimeter, 15 of them clock nets, the worst
# over five times (clknet_0_htree_tap_east_net: 316 um of pins, 1,647 um of
# wire, most on Metal5 to the centre channel and back). Three such nets in
# a row put 0.42 ns on the whole east tap's subtree at the slow corner. The
# clock balance's own reroute of one of them gave it 337 um. So every signal
# and clock net whose wire is more than twice its pins' half-perimeter is
# routed again here, alone, on the finished route (incremental global route,
# then detailed route and antenna repair as in the clock balance), and the
# balance reads the result's extraction. The H-tree's nine pre-routed nets
# are never touched.
#
# Environment: OLT_ODB, OLT_OUT, OLT_OUT_SDC, OLT_SDC, OLT_REPORTS,
# MIN_ROUTING_LAYER, OLT_FILL_CELLS, OLT_ROOT; OLT_DETOUR_RATIO (2.0) and
# OLT_DETOUR_MIN (80 um, the shortest half-perimeter looked at).

set start [clock seconds]
set here  [file dirname [info script]]

proc elapsed {step} {
    puts [format "top_detours: %-24s %5d s" $step [expr {[clock seconds] - $::start}]]
}

read_db $::env(OLT_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
source $here/top_eco_patches.tcl
set input_patches [patch_count]

set ratio   [expr {[info exists ::env(OLT_DETOUR_RATIO)] ? $::env(OLT_DETOUR_RATIO) : 2.0}]
set minimum [expr {[info exists ::env(OLT_DETOUR_MIN)] ? $::env(OLT_DETOUR_MIN) : 80.0}]

# The H-tree's nets: the clk port's net and the outputs of its nine buffers
set tree [list [[[$block findBTerm clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[regexp {^htree_(trunk|centre|slot_west|slot_east|riser_.*)$} [$inst getName]]} {
        lappend tree [[[$inst findITerm X] getNet] getName]
    }
}
if {[llength $tree] != 9} { error "top_detours: [llength $tree] H-tree nets found, 9 expected" }

# Half-perimeter of a net's pins (instance pins at their centres, ports at
# their pins' centres), in um
proc hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# Routed wire of a net in um, from its path points (dbWire's own length
# does not reach Tcl as a number)
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set prev  {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
            $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set prev {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $prev]} {
                incr total [expr {abs([lindex $point 0] - [lindex $prev 0]) + abs([lindex $point 1] - [lindex $prev 1])}]
            }
            set prev $point
        }
    }
    return [expr {$total / double($::dbu)}]
}

set detours {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {$name in $tree} continue
    set half [hpwl $net]
    if {$half < $minimum} continue
    set length [wire_length $net]
    if {$length > $ratio * $half} {
        lappend detours $net
        dict set before $name [list $half $length]
    }
}
puts "top_detours: [llength $detours] nets over $ratio times their pins' half-perimeter (of $minimum um or more)"
if {![llength $detours]} {
    file copy -force $::env(OLT_ODB) $::env(OLT_OUT)
    puts "top_detours: nothing to route, the input is written as it came"
    exit
}

remove_fillers
source $here/top_fastroute.tcl
source $here/top_sram_layers.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2
# A destroyed wire alone does not make the incremental global route route
# the net again: the router keeps its old guides, and the detailed router
# follows them (the first trial of this step, on run olt_top-c5's routed
# top, left all 72 nets on their routes, 127,165 um of wire, then 125,071).
# Nor does a pin connected anew: the router takes a net up again only where
# its pins' positions on the grid changed, and one pin out and in again
# leaves them as they were (the second trial, same figures). So each net's
# first load pin is taken off in one incremental route and put back in a
# second: in the second its pins have changed, and the router routes the
# whole net again on the finished route's congestion.
proc guide_length {net} {
    set total 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr total [expr {max([$box dx], [$box dy])}]
    }
    return [expr {$total / double($::dbu)}]
}
set guides_before 0.0
foreach net $detours { set guides_before [expr {$guides_before + [guide_length $net]}] }

set held [dict create]
global_route -start_incremental
foreach net $detours {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set load $iterm; break }
    }
    if {$load eq ""} { error "top_detours: [$net getName] has no load pin to take off" }
    dict set held [$net getName] $load
    $load disconnect
}
global_route -end_incremental
global_route -start_incremental
foreach net $detours { [dict get $held [$net getName]] connect $net }
global_route -end_incremental

set guides_after 0.0
foreach net $detours { set guides_after [expr {$guides_after + [guide_length $net]}] }
puts [format "top_detours: global-route guides of the %d nets %.0f um, now %.0f um" [llength $detours] $guides_before $guides_after]
if {[info exists ::env(OLT_DETOUR_GRT_ONLY)] && $::env(OLT_DETOUR_GRT_ONLY)} {
    puts "top_detours: global route only, nothing written"
    exit
}
elapsed "global route"

# Detailed route, as the clock balance routes (top_clock_eco.tcl)
proc route {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
    set arguments [list -output_drc $::env(OLT_REPORTS)/detours_route_drc.rpt -droute_end_iter 64 -verbose 1]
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
        puts "top_detours: DRT-1231 on [llength $nets] nets, rerouting them"
        foreach net [lsort -unique $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    error "top_detours: detailed route failed three times"
}

route
elapsed "detailed route"
set antenna_report $::env(OLT_REPORTS)/detours_antennas.log
set antennas [check_antennas -report_file $antenna_report]
for {set attempt 1} {$antennas > 0 && $attempt <= 3} {incr attempt} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2
    if {![repair_antennas]} break
    route
    elapsed "antennas $attempt"
    set antennas [check_antennas -report_file $antenna_report]
}

# Each net's half-perimeter, wire before and after
set total_before 0.0
set total_after  0.0
set still        0
foreach net $detours {
    lassign [dict get $before [$net getName]] half length
    set after [wire_length $net]
    set total_before [expr {$total_before + $length}]
    set total_after  [expr {$total_after + $after}]
    if {$after > $ratio * $half} { incr still }
    puts [format "top_detours: %-50s pins %7.1f um, wire %7.1f um, now %7.1f um" [$net getName] $half $length $after]
}
puts "top_detours: $still of the [llength $detours] nets still over $ratio times their pins' half-perimeter"
puts [format "top_detours: wire of the %d nets %.0f um, now %.0f um" [llength $detours] $total_before $total_after]
# The step must shorten them: a reroute that leaves their wire as it was
# (as the first trial did) stops here rather than pass unnoticed
if {$total_after > 0.9 * $total_before} {
    error [format "top_detours: the nets' wire fell only from %.0f to %.0f um" $total_before $total_after]
}

filler_placement $::env(OLT_FILL_CELLS)
global_connect
check_placement
check_patches $input_patches "detours"
write_db $::env(OLT_OUT)
elapsed "written"
puts "top_detours: routing violations $::violations, antenna violations $antennas"
if {$::violations != 0 || $antennas != 0} {
    error "top_detours: the routed result is not clean"
}
