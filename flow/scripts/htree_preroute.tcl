# ============================================================================
# htree_preroute.tcl : detailed route of the H-tree's own nets, alone
# ============================================================================

# Run on the top's global route (5_1_grt_open.odb), whose H-tree nets have their
# guides on Metal5 and TopMetal1 (htree_route.tcl). With every net routed
# together, the detailed router left those guides where it was crowded, and
# 5 of the 9 tree nets ran on Metal4 (trial olt_top-t4: u_corr3's riser
# wholly). Here the nine nets are routed alone: in this session every other
# signal net loses its guides and its cells' pins, so the router skips it
# and sees those pins only as obstructions; a port keeps its net, which is
# then left with one pin (made special instead, the nets' pins stopped the
# router as it wrote its access points back, and ports without a net
# stopped it as it read them, each with signal 11).
# The result is written to a scratch database, from
# which htree_fix.py copies the nine nets' wires into the global route as
# FIXED wiring, which the full detailed route then leaves as it is.
#
# Reads OLT_IN (the global route), writes OLT_OUT (scratch) and OLT_REPORTS.

read_db $::env(OLT_IN)
set block [ord::get_db_block]

set tree_nets [list [[[$block findBTerm clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![regexp {^htree_(trunk|centre|slot_west|slot_east|riser_.*)$} [$inst getName]]} continue
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
}
if {[llength $tree_nets] != 9} {
    error "htree_preroute: [llength $tree_nets] H-tree nets found, 9 expected"
}

set guided 0
foreach name $tree_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        error "htree_preroute: $name already has wiring; start again from the global route"
    }
    set layers {}
    foreach guide [$net getGuides] { dict set layers [[$guide getLayer] getName] 1 }
    if {![dict exists $layers Metal5] && ![dict exists $layers TopMetal1]} {
        error "htree_preroute: $name has no guide on Metal5 or TopMetal1 (layers: [dict keys $layers]); htree_route.tcl did not run"
    }
    incr guided
}
puts "htree_preroute: $guided tree nets guided on Metal5/TopMetal1"

set hidden 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[lsearch -exact $tree_nets [$net getName]] >= 0} continue
    $net clearGuides
    foreach iterm [$net getITerms] { $iterm disconnect }
    incr hidden
}
puts "htree_preroute: $hidden other signal nets left out of this session"

# Metal2 to Metal4 are blocked in this session except over the tree's pins,
# so that each pin rises straight to Metal5 and TopMetal1. Without the
# blockages the router joined the slot nodes' stacked buffers on Metal2
# (46 um on the east slot's net), and the layer check allows 5 um a pin.
set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set windows {}
foreach name $tree_nets {
    set net [$block findNet $name]
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach box $boxes {
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

set die [$block getDieArea]
set xs [list [$die xMin] [$die xMax]]
foreach window $windows { lappend xs [lindex $window 0] [lindex $window 2] }
set xs [lsort -integer -unique $xs]
set blockages 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set open {}
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$wx0 <= $x0 && $wx1 >= $x1} { lappend open [list $wy0 $wy1] }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $open] {
        lassign $span y0 y1
        if {$y0 > $y} {
            foreach layer {Metal2 Metal3 Metal4} {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y $x1 $y0
                incr blockages
            }
        }
        set y [expr {max($y, $y1)}]
    }
    if {$y < [$die yMax]} {
        foreach layer {Metal2 Metal3 Metal4} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y $x1 [$die yMax]
            incr blockages
        }
    }
}
puts "htree_preroute: [llength $windows] pin windows, $blockages blockages on Metal2 to Metal4"

# The top's signal range, as for the full detailed route (top_route_layers.tcl)
set_routing_layers -signal Metal2-TopMetal1
detailed_route -output_drc $::env(OLT_REPORTS)/htree_preroute_drc.rpt -verbose 1

set open 0
foreach name $tree_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        puts "htree_preroute: $name has no wire after detailed routing"
        incr open
    }
}
if {$open} { error "htree_preroute: $open tree nets not routed" }

write_db $::env(OLT_OUT)
