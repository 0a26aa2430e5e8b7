# ============================================================================
# htree_insert.tcl : the pre-routed H-tree put into the routed top
# ============================================================================

# Two steps, chosen by OLT_STEP, each reading OLT_IN and writing OLT_OUT:
#
# route   the top after its full detailed route, with the nine H-tree nets'
#         wires replaced by the pre-route's as FIXED wiring (htree_fix.py
#         --replace), routed again in detail, so that the nets whose wires
#         now short or crowd the tree's move round it. Wiring in place before
#         the full route turns the router's rip-up iterations into
#         incremental ones; with the tree's wires fixed before it the full
#         route of trial olt_top-t6 stalled at about 280 violations, and
#         after the full route only the nets in the tree's way are in
#         question. Prints the routing and antenna violations.
# repair  the antenna repair alone. In run olt_top-c5 it took out the wires
#         of two tree nets (htree_centre_net, htree_slot_east_net) that were
#         not among the violating nets, and the route after it left them
#         with no wire; flow.mk therefore puts the pre-route's wires of any
#         tree net without one back (htree_fix.py --missing) between this
#         step and the next route.
#
# Whether the tree's wires came through unchanged is judged by
# htree_compare.py, by length per layer and vias, since the router writes
# every net's wire anew and its raw entries need not repeat; a net whose
# raw entries differ is named here.
#
# Reads OLT_STEP, OLT_IN, OLT_ROOT, MIN_ROUTING_LAYER, OLT_REPORTS; writes
# OLT_OUT.

set start [clock seconds]
proc elapsed {step} {
    puts [format "htree_insert: %-24s %5d s" $step [expr {[clock seconds] - $::start}]]
}

read_db $::env(OLT_IN)
set block [ord::get_db_block]

set tree_nets [list [[[$block findBTerm clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![regexp {^htree_(trunk|centre|slot_west|slot_east|riser_.*)$} [$inst getName]]} continue
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
}
if {[llength $tree_nets] != 9} {
    error "htree_insert: [llength $tree_nets] H-tree nets found, 9 expected"
}

# A net's wire as its raw entries (opcode and value), to compare before and after
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set entries {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend entries [$wire getOpcode $i] [$wire getData $i]
    }
    return $entries
}

set before [dict create]
foreach name $tree_nets {
    set net [$block findNet $name]
    set shapes [wire_shapes $net]
    if {![llength $shapes]} { error "htree_insert: $name has no wire; run htree_fix.py --replace first" }
    dict set before $name $shapes
}
puts "htree_insert: [llength $tree_nets] tree nets with fixed wiring, [expr {[llength [concat {*}[dict values $before]]] / 2}] wire entries"

proc route {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
    set arguments [list -output_drc $::env(OLT_REPORTS)/htree_insert_drc.rpt -droute_end_iter 64 -verbose 1]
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
        puts "htree_insert: DRT-1231 on [llength $nets] nets, rerouting them"
        foreach net [lsort -unique $nets] {
            if {[lsearch -exact $::tree_nets [$net getName]] >= 0} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    error "htree_insert: detailed route failed three times"
}

source $::env(OLT_ROOT)/flow/scripts/top_fastroute.tcl
source $::env(OLT_ROOT)/flow/scripts/top_sram_layers.tcl
set antenna_report $::env(OLT_REPORTS)/htree_insert_antennas.log

proc repair_step {} {
    set block [ord::get_db_block]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2
    repair_antennas
    set lost {}
    foreach name $::tree_nets {
        if {[[$block findNet $name] getWire] eq "NULL"} { lappend lost $name }
    }
    write_db $::env(OLT_OUT)
    elapsed "antenna repair"
    puts "htree_insert: tree nets without a wire after the antenna repair: [expr {[llength $lost] ? $lost : {none}}]"
}

proc route_step {} {
    set block [ord::get_db_block]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2
    global_route -start_incremental
    global_route -end_incremental
    route
    elapsed "detailed route"
    set antennas [check_antennas -report_file $::antenna_report]
    set rewritten 0
    foreach name $::tree_nets {
        if {[wire_shapes [$block findNet $name]] ne [dict get $::before $name]} {
            puts "htree_insert: $name's wire entries rewritten by the detailed route"
            incr rewritten
        }
    }
    write_db $::env(OLT_OUT)
    elapsed "written"
    puts "htree_insert: routing violations $::violations, antenna violations $antennas, tree nets with rewritten entries $rewritten"
    if {$::violations != 0} {
        error "htree_insert: the routed result has routing violations"
    }
}

switch -- $::env(OLT_STEP) {
    route   { route_step }
    repair  { repair_step }
    default { error "htree_insert: OLT_STEP is '$::env(OLT_STEP)', route or repair expected" }
}
