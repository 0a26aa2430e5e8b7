# ============================================================================
# htree.tcl : clk H-tree of the placed top
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
foreach library $::env(OLT_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(OLT_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(OLT_IN)
read_sdc $::env(OLT_SDC)
source $kit/setRC.tcl
set_dont_use $::env(OLT_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Geometry from the placed objects
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set port_box   [[lindex [$clock_port getBPins] 0] getBBox]
set centre_x   [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "olt_corr"} { lappend partitions $inst }
}
if {[llength $partitions] != 4} { error "htree: found [llength $partitions] partitions, expected 4" }

set die_y [microns [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]]
set spine_south 0.0
set spine_north 1e9
foreach inst $partitions {
    set box [$inst getBBox]
    if {[microns [$box yMax]] < $die_y} {
        set spine_south [expr {max($spine_south, [microns [$box yMax]])}]
    } else {
        set spine_north [expr {min($spine_north, [microns [$box yMin]])}]
    }
}
set spine_centre [expr {($spine_south + $spine_north) / 2.0}]

# The slot of each partition column is on its clk pin's x
set slots {}
foreach inst $partitions {
    lassign [pin_centre [$inst findITerm clk]] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    dict set slots $side $x
}

# The central column lies between the innermost SRAMs
set srams {}
set column_west 0.0
set column_east 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    lappend srams $inst
    set box [$inst getBBox]
    if {[microns [$box xMax]] < $centre_x} {
        set column_west [expr {max($column_west, [microns [$box xMax]])}]
    } else {
        set column_east [expr {min($column_east, [microns [$box xMin]])}]
    }
}

puts [format "htree: spine %.2f to %.2f um, centre node at (%.2f, %.2f), slots at %.2f and %.2f, central column %.2f to %.2f" \
    $spine_south $spine_north $centre_x $spine_centre [dict get $slots west] [dict get $slots east] $column_west $column_east]

# ----------------------------------------------------------------------------
# Node buffers
# ----------------------------------------------------------------------------

set node_master [[ord::get_db] findMaster sg13g2_buf_16]

proc node {name x y input} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set inst   [odb::dbInst_create $block $::node_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# The channel's rows are blocked below the spine, so the trunk's first buffer
# sits where the channel enters the spine. Taps and SRAM leaves sit 24 um to
# either side of their node.
set trunk  [node htree_trunk $centre_x [expr {$spine_south + 12.0}] $clock_net]
set centre [node htree_centre $centre_x $spine_centre $trunk]

foreach side {west east} {
    set slot_net($side) [node htree_slot_$side [dict get $slots $side] $spine_centre $centre]
    set tap($side)      [node htree_tap_$side [dict get $slots $side] [expr {$spine_centre + 24.0}] $slot_net($side)]
    set memory($side)   [node htree_sram_$side [dict get $slots $side] [expr {$spine_centre - 24.0}] $slot_net($side)]
}
set tap(centre) [node htree_tap_centre $centre_x [expr {$spine_centre + 24.0}] $centre]

# ----------------------------------------------------------------------------
# Sinks onto the nodes
# ----------------------------------------------------------------------------

set counts [dict create partition 0 sram 0 west 0 east 0 centre 0]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match htree_* [$inst getName]]} continue
    lassign [pin_centre $iterm] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set master [[$inst getMaster] getName]
    if {$master eq "olt_corr"} {
        set target $slot_net($side)
        dict incr counts partition
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        set target $memory($side)
        dict incr counts sram
    } elseif {$x > $column_west && $x < $column_east} {
        set target $tap(centre)
        dict incr counts centre
    } else {
        set target $tap($side)
        dict incr counts $side
    }
    $iterm disconnect
    $iterm connect $target
}
puts "htree: sinks moved $counts"
if {[dict get $counts partition] != 4 || [dict get $counts sram] != 8} {
    error "htree: expected 4 partition and 8 SRAM clock pins on clk"
}

detailed_placement
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Subtrees
# ----------------------------------------------------------------------------

# Only listed nets get a tree, so the gated clocks behind the taps and the
# whole reg_clk net are listed with them
set tree_nets [list [$tap(west) getName] [$tap(east) getName] [$tap(centre) getName] \
                    [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
puts "htree: [llength $tree_nets] nets for the subtrees"

# The tree builder splits its list at spaces, so the escaped names must not
# reach it in Tcl's quoting
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
detailed_placement
check_placement -verbose

write_db $::env(OLT_OUT)
