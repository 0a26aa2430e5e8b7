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

# ----------------------------------------------------------------------------
# TopMetal1 corridors
# ----------------------------------------------------------------------------

# The tree's vertical runs are on TopMetal1, whose grid stripes come in pairs
# (VSS, VDD) 6.4 um apart every 60.48 um, on tracks 2.28 um apart. A slot on
# its partition's clk pin can fall within a pair: u_corr3's, at x 3120.7 um,
# lies between VSS at 3113.1 to 3116.3 and VDD at 3122.7 to 3125.9 (run
# olt_top-c3), where no TopMetal1 track keeps its spacing (1.64 um) to both,
# and the router laid that riser on Metal4 even when routing the tree's nets
# alone (trial olt_top-t6). So each column's nodes are centred on the x
# nearest its target, within its rows, that keeps a node buffer's half width
# (6 um), and a TopMetal1 wire's half width and spacing (2.46 um), clear of
# every TopMetal1 stripe, so that each pin of the node can rise to TopMetal1
# where it stands; or else on the x of the rows farthest from the stripes.
set corridor_clearance 8.5

proc corridor {name target low high} {
    set block [ord::get_db_block]
    set stripes {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
                set x0 [microns [$box xMin]]
                set x1 [microns [$box xMax]]
                if {$x1 < $low - 60.0 || $x0 > $high + 60.0} continue
                lappend stripes [list $x0 $x1]
            }
        }
    }
    if {![llength $stripes]} { error "htree: no TopMetal1 stripe near the $name column ($low to $high um)" }
    set best ""
    set widest ""
    for {set x [expr {ceil($low / 0.48) * 0.48}]} {$x <= $high} {set x [expr {$x + 0.48}]} {
        set clear 1e9
        foreach stripe $stripes {
            lassign $stripe x0 x1
            set distance [expr {$x >= $x0 && $x <= $x1 ? 0.0 : min(abs($x - $x0), abs($x - $x1))}]
            set clear [expr {min($clear, $distance)}]
        }
        if {$widest eq "" || $clear > [lindex $widest 1]} { set widest [list $x $clear] }
        if {$clear >= $::corridor_clearance && ($best eq "" || abs($x - $target) < abs([lindex $best 0] - $target))} {
            set best [list $x $clear]
        }
    }
    if {$best eq ""} { set best $widest }
    if {$best eq ""} { error "htree: no rows for the $name column ($low to $high um)" }
    lassign $best x clear
    puts [format "htree: %s column at x %.2f um (target %.2f, rows %.2f to %.2f), %.2f um clear of TopMetal1 stripes" \
        $name $x $target $low $high $clear]
    return $x
}

# A slot's rows lie between the SRAMs beside it, the central column's
# between the innermost SRAMs; a node's centre keeps 16 um from an SRAM (its
# side halo of 10 um and the node's half width)
foreach side {west east} {
    set target [dict get $slots $side]
    set low 0.0
    set high 1e9
    foreach inst $srams {
        set box [$inst getBBox]
        if {[microns [$box xMax]] <= $target} { set low  [expr {max($low, [microns [$box xMax]])}] }
        if {[microns [$box xMin]] >= $target} { set high [expr {min($high, [microns [$box xMin]])}] }
    }
    dict set slots $side [corridor "$side slot" $target [expr {$low + 16.0}] [expr {$high - 16.0}]]
}
set centre_x [corridor centre $centre_x [expr {$column_west + 16.0}] [expr {$column_east - 16.0}]]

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
    set half   [expr {[$::node_master getWidth] / 2}]
    $inst setLocation [expr {round($x * $dbu) - $half}] [expr {round($y * $dbu)}]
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

# Clock gates hang from a node of their own beside each register tap, so
# that their subtrees, which the tree builder does not balance against the
# plain registers, can be delayed apart from them
set gates(west)   [node htree_gates_west [dict get $slots west] [expr {$spine_centre + 36.0}] $slot_net(west)]
set gates(east)   [node htree_gates_east [dict get $slots east] [expr {$spine_centre + 36.0}] $slot_net(east)]
set gates(centre) [node htree_gates_centre $centre_x [expr {$spine_centre + 36.0}] $centre]

# Each branch is a net of its own from a riser beside the slot node to a
# buffer in the slot's column beside the partition's clk pin. The global router takes a clock net
# that reaches a register's clock pin for a leaf and routes it on the signal
# layers, and the partition's clk pin counts as one, so only the last few
# microns are a leaf. With both branches on the slot node's net, the router
# laid the northern one on Metal4.
foreach inst $partitions {
    set iterm [$inst findITerm clk]
    lassign [pin_centre $iterm] x y
    set side  [expr {$x < $centre_x ? "west" : "east"}]
    set north [expr {$y > $spine_centre}]
    set riser [node htree_riser_[$inst getName] [dict get $slots $side] \
        [expr {$spine_centre + ($north ? 48.0 : -48.0)}] $slot_net($side)]
    set branch($inst) [node htree_branch_[$inst getName] [dict get $slots $side] [expr {$y + ($north ? -6.0 : 6.0)}] $riser]
}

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
        set target $branch($inst)
        dict incr counts partition
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        set target $memory($side)
        dict incr counts sram
    } else {
        if {$x > $column_west && $x < $column_east} { set side centre }
        if {$master eq "sg13g2_slgcp_1"} {
            set target $gates($side)
        } else {
            set target $tap($side)
        }
        dict incr counts $side
    }
    $iterm disconnect
    $iterm connect $target
}
puts "htree: sinks moved $counts"

# A gate node without gates is removed
foreach side [array names gates] {
    if {[llength [$gates($side) getITerms]] > 1} continue
    set driver [[lindex [$gates($side) getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $gates($side)
    unset gates($side)
}
if {[dict get $counts partition] != 4 || [dict get $counts sram] != 8} {
    error "htree: expected 4 partition and 8 SRAM clock pins on clk"
}

detailed_placement
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Routing layers of the H-tree
# ----------------------------------------------------------------------------

# The global router keeps every clock net that drives no register's clock to
# Metal5 and TopMetal1, and the range is kept in the database for ORFS's
# global route. The H-tree's nets are such nets, and so are the inner nets
# of the spine's subtrees, whose leaf nets stay on the signal layers.
set_routing_layers -clock Metal5-TopMetal1

# ----------------------------------------------------------------------------
# Subtrees
# ----------------------------------------------------------------------------

# Only listed nets get a tree, so the gated clocks behind the taps and the
# whole reg_clk net are listed with them
set tree_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
foreach side {west east centre} { lappend tree_nets [$tap($side) getName] }
foreach side [array names gates] { lappend tree_nets [$gates($side) getName] }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
puts "htree: [llength $tree_nets] nets for the subtrees"

# The tree builder splits its list at spaces, so the escaped names must not
# reach it in Tcl's quoting. The subtrees are built with the kit's clock wire
# estimate: with Metal5's, their leaves read 1.7 ns apart once estimated as
# the router lays them. They take no wider rule, because with their inner
# nets held to Metal5 and TopMetal1 the global router dropped such rules one
# net at a time, each time starting its iterations again, and with a rule on
# the H-tree's own nets it stopped on a corrupt edge usage (GRT-0229).
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -apply_ndr none -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
detailed_placement

# ----------------------------------------------------------------------------
# Subtree latency
# ----------------------------------------------------------------------------

# Every subtree is centred on the partitions' register window, from the tap
# plus the shortest to the tap plus the longest clock-tree path that the
# partition's slow view gives, and the SRAM leaves are set OLT_SRAM_LEAD
# ahead of its centre. The chains are measured at the slow corner.
set view [lsearch -inline $::env(OLT_SLOW_LIBS) *olt_corr_slow.lib]
set text [read [open $view]]
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> inner_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> inner_max]} {
    error "htree: no clock-tree path in $view"
}
# The view's paths carry no derate, and the top's late arrivals carry the
# SDC's: they are scaled by its late derate, as the clock balance of the
# routed top scales them (top_clock_eco.tcl gives the figures)
set sdc_text [read [open $::env(OLT_SDC)]]
# (the flow writes it as one derate of every kind, the source SDC per kind)
if {![regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)(?:\s+-cell_delay)?\s*$} $sdc_text -> late_cell]} {
    error "htree: no late cell derate in $::env(OLT_SDC)"
}
set inner_min [expr {$inner_min * $late_cell}]
set inner_max [expr {$inner_max * $late_cell}]
set inner [expr {($inner_min + $inner_max) / 2.0}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e9}]
}

set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] $pin
}

# Register and macro clock pins below a net, through buffers, inverters and
# clock gates
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match sg13g2_buf_* $master]} {
                set output [$inst findITerm X]
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [$inst findITerm Y]
            } elseif {[string match sg13g2_*lgcp_* $master]} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne ""} {
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            } else {
                lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

# Earliest, latest and mean arrival of the sinks below a net
proc window {net} {
    set values {}
    foreach name [tree_sinks $net] {
        if {[dict exists $::sink_pins $name]} {
            set pin [dict get $::sink_pins $name]
        } else {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
        }
        set value [arrival $pin]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { error "htree: no timed sinks below [$net getName]" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

proc middle {net} {
    lassign [window $net] earliest latest
    return [expr {($earliest + $latest) / 2.0}]
}

proc tap_mean {} {
    set taps {}
    foreach pin [get_pins u_corr*/clk] { lappend taps [arrival $pin] }
    return [expr {[tcl::mathfunc::max {*}$taps] / 2.0 + [tcl::mathfunc::min {*}$taps] / 2.0}]
}

# The SRAM lead carries the read data into its registers, whose worst slow
# setup slack was +0.11 ns at a lead of 0.41 ns (run olt_top-r2), and costs
# the paths into the macro, which the slices launch from registers beside it.
# It counts in the skew target, of which the partitions' registers already
# take about 0.5 ns, so it is held near 0.2 ns. The SRAM leaves come out
# about 0.1 ns earlier after ORFS's global route and repair than on this
# script's own route, so they are set 0.1 ns ahead here.
set lead [expr {[info exists ::env(OLT_SRAM_LEAD)] ? $::env(OLT_SRAM_LEAD) : 0.10}]

# A chain of buffers between a node and its subtree. Each round adds or
# removes stages by the measured delay of one stage, rounded to the nearest.
set chain_master [[ord::get_db] findMaster sg13g2_buf_4]
set stage_delay 0.12

proc stages {difference} {
    return [expr {int(round($difference / $::stage_delay))}]
}

# A stage in front of a root's node buffer, so that the node itself, a
# sg13g2_buf_16, always drives the root's sinks. With the stages behind the
# node, a sg13g2_buf_4 drove the four SRAM clock pins of a side along the
# spine, 0.687 ns of slew against the macro's 0.595 ns (run olt_top-c1).
proc add_stage {root name} {
    set block [ord::get_db_block]
    set node  [[$root getFirstOutput] getInst]
    set input [$node findITerm A]
    set net   [$input getNet]
    set box   [$node getBBox]
    set inst  [odb::dbInst_create $block $::chain_master $name]
    # centred under the node, in its TopMetal1 corridor
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$::chain_master getWidth] / 2}] [expr {[$box yMin] - 3780}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $input disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $input connect $output
}

proc drop_stage {root} {
    set node   [[$root getFirstOutput] getInst]
    set input  [$node findITerm A]
    set output [$input getNet]
    set driver [$output getFirstOutput]
    if {$driver eq "NULL" || ![string match htree_chain_* [[$driver getInst] getName]]} { return 0 }
    set stage [$driver getInst]
    set net   [[$stage findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $input connect $net
    return 1
}

# A stage in front of one pin
proc add_pin_stage {iterm name} {
    set block [ord::get_db_block]
    set net   [$iterm getNet]
    set box   [$iterm getBBox]
    set inst  [odb::dbInst_create $block $::chain_master $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $iterm connect $output
}

proc drop_pin_stage {iterm} {
    set stage [[$iterm getNet] getFirstOutput]
    if {$stage eq "NULL" || ![string match htree_chain_* [[$stage getInst] getName]]} { return 0 }
    set inst   [$stage getInst]
    set output [$iterm getNet]
    set input  [[$inst findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $iterm connect $input
    return 1
}

# Clock gates below a node, through buffers only
proc tree_gates {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {$master eq "sg13g2_slgcp_1"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The gated subtrees below each gate node are first brought to the latest
# of them, one stage at a time in front of each gate's clock pin
set serial 0
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach side [array names gates] {
        set latency [dict create]
        foreach iterm [tree_gates $gates($side)] {
            dict set latency $iterm [lindex [window [[[$iterm getInst] findITerm GCLK] getNet]] 2]
        }
        set latest [tcl::mathfunc::max {*}[dict values $latency]]
        set earliest [tcl::mathfunc::min {*}[dict values $latency]]
        puts [format "htree: gates %-6s round %d, %d gates from %.3f to %.3f ns" $side $round [dict size $latency] $earliest $latest]
        dict for {iterm value} $latency {
            set count [expr {int(($latest - $value) / $stage_delay)}]
            for {set k 0} {$k < $count} {incr k} { add_pin_stage $iterm htree_chain_[incr serial] }
            incr added $count
        }
    }
    if {$added == 0} break
    estimate_parasitics -placement
    report_worst_slack -max
}

# The registers' target is the centre of the partitions' register window,
# unless the latest gated subtree comes later. The partitions' taps are then
# delayed alike, one stage in front of each clk pin at a time.
set latest 0.0
foreach side [array names gates] {
    foreach iterm [tree_gates $gates($side)] {
        set latest [expr {max($latest, [middle [[[$iterm getInst] findITerm GCLK] getNet]])}]
    }
}
set target [expr {max([tap_mean] + $inner, $latest)}]
puts [format "htree: taps at %.3f ns, partition inner latency %.3f to %.3f ns, latest gated subtree %.3f ns, register target %.3f ns" \
    [tap_mean] $inner_min $inner_max $latest $target]

set partition_pins {}
foreach inst $partitions { lappend partition_pins [$inst findITerm clk] }
for {set round 0} {$round < 4} {incr round} {
    set count [stages [expr {$target - $inner - [tap_mean]}]]
    puts [format "htree: taps round %d at %.3f ns, %+d stages" $round [tap_mean] $count]
    if {$count == 0} break
    foreach iterm $partition_pins {
        for {set k 0} {$k < $count} {incr k} { add_pin_stage $iterm htree_chain_[incr serial] }
        for {set k 0} {$k < -$count} {incr k} { drop_pin_stage $iterm }
    }
    estimate_parasitics -placement
    report_worst_slack -max
}

set roots [dict create \
    west         [list $tap(west)      0.0] \
    east         [list $tap(east)      0.0] \
    centre       [list $tap(centre)    0.0] \
    sram_w       [list $memory(west)   $lead] \
    sram_e       [list $memory(east)   $lead]]
foreach side [array names gates] { dict set roots gates_$side [list $gates($side) 0.0] }

# One round of chain changes towards each root's goal, the partitions'
# window centre less the root's lead. Returns the number of changes.
proc balance {round estimate} {
    set changed 0
    set goal_base [expr {[tap_mean] + $::inner}]
    foreach {key entry} $::roots {
        lassign $entry root advance
        set goal  [expr {$goal_base - $advance}]
        set now   [middle $root]
        set count [stages [expr {$goal - $now}]]
        puts [format "htree: %s round %d %-12s centre %.3f ns goal %.3f ns, %+d stages" $estimate $round $key $now $goal $count]
        for {set k 0} {$k < $count} {incr k} { add_stage $root htree_chain_[incr ::serial] }
        for {set k 0} {$k < -$count} {incr k} { drop_stage $root }
        incr changed [expr {abs($count)}]
    }
    return $changed
}

for {set round 0} {$round < 6} {incr round} {
    if {![balance $round placement]} break
    estimate_parasitics -placement
    report_worst_slack -max
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Balance on global-route parasitics
# ----------------------------------------------------------------------------

# The placement estimate reads the H-tree and the subtrees differently from
# the routed wires, so the chains are set again on a global route of the
# whole top. Changed chains are routed again incrementally. The route is
# kept in the database for the clock report, and ORFS's global route
# replaces it.
if {![info exists ::env(MIN_ROUTING_LAYER)]} {
    set ::env(MIN_ROUTING_LAYER) [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
}
source [file join [file dirname [info script]] top_fastroute.tcl]
global_route -allow_congestion -congestion_iterations 10
estimate_parasitics -global_routing
report_worst_slack -max

for {set round 0} {$round < 3} {incr round} {
    global_route -start_incremental
    set changed [balance $round global_route]
    if {$changed} { detailed_placement }
    global_route -end_incremental
    if {!$changed} break
    estimate_parasitics -global_routing
    report_worst_slack -max
}
check_placement -verbose

foreach {key entry} $roots {
    lassign [window [lindex $entry 0]] earliest latest mean
    puts [format "htree: %-12s %.3f to %.3f ns, mean %.3f ns (global route)" $key $earliest $latest $mean]
}
foreach pin [get_pins u_corr*/clk] { puts [format "htree: %s %.3f ns (global route)" [get_full_name $pin] [arrival $pin]] }
puts [format "htree: register window centre %.3f ns, SRAM lead %.3f ns" [expr {[tap_mean] + $inner}] $lead]

write_db $::env(OLT_OUT)
