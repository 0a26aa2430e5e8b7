# ============================================================================
# htree_route.tcl : the H-tree's own nets on Metal5 and TopMetal1
# ============================================================================

# Sourced after the top's global route, before the database is written.
#
# The global router holds a clock net to the clock layers only where it
# clocks no register or pad. The H-tree's slot and riser nets reach SRAM and
# partition clk pins, so it routed them as leaf nets on the signal layers
# (Metal4 on 7 of 9 nets, run olt_top-c2). Here the tree's own nets, from the
# clk port through the trunk, centre, slot and riser nodes to the branch
# buffers, get a wider rule on Metal5 and are routed again, alone, with
# Metal5 (horizontal) and TopMetal1 (vertical) as their only layers. Every
# other net keeps its route. The detailed router follows these guides and
# the rule; the clock report lists each net's wire by layer.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc htree_route_nets {block} {
    set names [list [[[$block findBTerm clk] getNet] getName]]
    foreach inst [$block getInsts] {
        if {![regexp {^htree_(trunk|centre|slot_west|slot_east|riser_.*)$} [$inst getName]]} continue
        lappend names [[[$inst findITerm X] getNet] getName]
    }
    return $names
}

set htree_nets [htree_route_nets $block]
if {[llength $htree_nets] != 9} {
    error "htree_route: [llength $htree_nets] H-tree nets found, 9 expected (clk, trunk, centre, two slots, four risers)"
}

# Twice Metal5's width, with one track's spacing; TopMetal1's own width is
# already 1.64 um
set width [expr {2 * [[$tech findLayer Metal5] getWidth] / double([$tech getDbUnitsPerMicron])}]
if {[$block findNonDefaultRule htree_rule] eq "NULL"} {
    create_ndr -name htree_rule -width [list Metal5 $width] -spacing [list Metal5 0.42]
}
foreach name $htree_nets {
    [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule htree_rule]
}

proc htree_route_layers {block names} {
    foreach name $names {
        set lengths {}
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy]) / 1000.0}]
            dict incr lengths [[$guide getLayer] getName] [expr {int($length)}]
        }
        puts "htree_route: $name guides by layer (um, rounded) $lengths"
    }
}

# The layer ranges are kept in the database, and a later session's global
# route estimate reads its guides within them: left at Metal5 and above, it
# found no route to 1,001 pins on the lower layers (trial olt_top-t3). They
# are put back once the tree's nets are routed.
proc htree_layer_name {level} {
    return [[[ord::get_db_tech] findRoutingLayer $level] getName]
}
set signal_layers "[htree_layer_name [$block getMinRoutingLayer]]-[htree_layer_name [$block getMaxRoutingLayer]]"
set clock_layers ""
if {[$block getMinLayerForClock] > 0 && [$block getMaxLayerForClock] > 0} {
    set clock_layers "[htree_layer_name [$block getMinLayerForClock]]-[htree_layer_name [$block getMaxLayerForClock]]"
}

# TopMetal2 stays in the range with no capacity, as in the main route, so
# that TopMetal1 over the partitions stays open to the router
set_routing_layers -signal Metal5-TopMetal2 -clock Metal5-TopMetal2
set_nets_to_route $htree_nets
global_route -verbose
if {$clock_layers ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
    set_routing_layers -signal $signal_layers
}
puts "htree_route: layer ranges put back, signal $signal_layers, clock [expr {$clock_layers eq "" ? "unset" : $clock_layers}]"
htree_route_layers $block $htree_nets
puts "htree_route: [llength $htree_nets] H-tree nets routed again on Metal5 and TopMetal1"
