# ============================================================================
# top_clock_balance.tcl : clk tree of the routed top balanced on extraction
# ============================================================================

# Procedures, sourced by top_clock_eco.tcl after the routed top and its
# extraction are read. The H-tree script balances the spine's subtrees on a
# global route, by the centre of each subtree's window; once routed and
# extracted the windows spread (run olt_top-c2g at the slow corner: the top's
# leaf buffers from 3.520 to 4.307 ns, the centre tap's all before 3.676 ns,
# and the registers behind the clock-slew buffers, which the tree repair adds
# after the balance, from 3.891 ns). Here the tree is walked from the clk
# port, every node's window of sink arrivals is read on the extracted
# parasitics, and delay stages go in front of the highest node whose whole
# window lies early, so that every sink comes into one window ending at the
# latest arrival. Delay is only added: the latest sink stays where it is.
#
# Sinks: a register's or an SRAM's clock pin at its own arrival, and a
# partition's clk pin at its arrival plus the shortest to the longest
# clock-tree path inside the partition (its slow view). Clock gates pass the
# clock to their subtree; their own clock pins are not counted in the skew
# (the clock report leaves them out as well).

proc cb_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e9}]
}

proc cb_pin {iterm} {
    return [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# The output of a node that passes the clock on: buffers, inverters and
# clock gates
proc cb_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return [$inst findITerm X] }
    if {[string match sg13g2_inv_* $master]} { return [$inst findITerm Y] }
    if {[string match sg13g2_*lgcp_* $master]} { return [$inst findITerm GCLK] }
    return ""
}

# Window {earliest latest} of the sinks below a net. Each node below it gets
# its own window in ::cb_window (by the node's input ITerm name), and each
# net its list of nodes in ::cb_nodes.
proc cb_walk {net} {
    set low  1e9
    set high -1e9
    set nodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set key    "[$inst getName]/[[$iterm getMTerm] getName]"
        set window ""
        set output [cb_output $inst]
        if {$output ne ""} {
            if {[$output getNet] ne "NULL"} { set window [cb_walk [$output getNet]] }
        } elseif {$master eq "olt_corr"} {
            set value [cb_arrival [cb_pin $iterm]]
            if {$value ne ""} {
                set window [list [expr {$value + $::cb_inner_min}] [expr {$value + $::cb_inner_max}]]
                dict set ::cb_kind $key partition
            }
        } elseif {[dict exists $::cb_clock_pins [string map {\\ ""} $key]]} {
            set value [cb_arrival [cb_pin $iterm]]
            if {$value ne ""} {
                set window [list $value $value]
                dict set ::cb_kind $key [expr {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" ? "sram" : "register"}]
                lappend ::cb_sinks $value
            }
        }
        if {$window eq "" || [lindex $window 0] > [lindex $window 1]} continue
        dict set ::cb_window $key $window
        dict set ::cb_iterm $key $iterm
        if {$output ne "" || [dict get $::cb_kind $key] eq "partition"} { lappend nodes $key }
        set low  [expr {min($low, [lindex $window 0])}]
        set high [expr {max($high, [lindex $window 1])}]
    }
    dict set ::cb_nodes [$net getName] $nodes
    return [list $low $high]
}

# A delay stage in front of one input pin, placed beside it
proc cb_add_stage {iterm} {
    set block [ord::get_db_block]
    set net   [$iterm getNet]
    set box   [$iterm getBBox]
    set name  clock_balance_[incr ::cb_serial]
    set inst  [odb::dbInst_create $block $::cb_stage_master $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $iterm connect $output
    lappend ::cb_touched $net $output
    return $inst
}

# Top-down: a node whose window, moved by the delay added above it, starts
# before the goal's start gets as many stages as bring it nearest to the
# start without its end passing the goal's end. The H-tree's own nets keep
# their pins, so that their routes stay as the H-tree's route laid them: a
# node on one of them passes its delay down to the nodes below it.
proc cb_trim {net added} {
    foreach key [dict get $::cb_nodes [$net getName]] {
        lassign [dict get $::cb_window $key] low high
        set low  [expr {$low + $added}]
        set high [expr {$high + $added}]
        set need [expr {$::cb_goal_low - $low}]
        set room [expr {$::cb_goal_high - $high}]
        set count 0
        if {$need > 0.0 && ![dict exists $::cb_htree_nets [$net getName]]} {
            set count [expr {min(int(round($need / $::cb_stage_delay)), int(floor($room / $::cb_stage_delay)))}]
            set count [expr {max($count, 0)}]
        }
        set iterm [dict get $::cb_iterm $key]
        if {$count > 0} {
            for {set k 0} {$k < $count} {incr k} { cb_add_stage $iterm }
            puts [format "clock_balance: %-60s %.3f to %.3f ns, %d stages" $key $low $high $count]
            incr ::cb_stages $count
            incr ::cb_nodes_moved
        }
        set output [cb_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            cb_trim [$output getNet] [expr {$added + $count * $::cb_stage_delay}]
        }
    }
}

# The partitions' taps. The H-tree script delays them, by stages of its own
# (htree_chain_*) in front of each partition's clk pin, until the centre of
# the partitions' register window meets the top's latest gated subtree, on
# placement estimates. Routed, the tree came out later by more than those
# estimates gave (run olt_top-c5: taps at 1.83 ns placed, 2.25 to 2.29 ns
# extracted, slow), and the partitions' latest registers, their inner
# latency of up to 2.34 ns on top, ended 0.12 ns after the top's latest
# register: 4.612 ns in flat timing against the 4.6 ns insertion limit,
# and the balance, which only adds delay, set every window's end there.
# Here, before the balance, each partition's last H-tree stage is taken
# away as many times as brings the end of the partitions' window nearest to
# the top's latest register or SRAM pin (the round of their difference over
# one stage's delay, read on the extraction). All four partitions lose the
# same number, so that their tap spread stays. A stage is taken only where
# another stage stands before it, so that no H-tree net changes its pins.
# Returns the number of stages taken from each partition.
proc cb_partition_stages {} {
    set keys {}
    set high -1e9
    dict for {key kind} $::cb_kind {
        if {$kind ne "partition"} continue
        lappend keys $key
        set high [expr {max($high, [lindex [dict get $::cb_window $key] 1])}]
    }
    if {![llength $keys] || ![llength $::cb_sinks]} { return 0 }
    set top_high [tcl::mathfunc::max {*}$::cb_sinks]
    # Each partition's last stage and its delay
    set stages {}
    set delays {}
    foreach key $keys {
        set iterm  [dict get $::cb_iterm $key]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match htree_chain_* [[$driver getInst] getName]]} { return 0 }
        set stage [$driver getInst]
        set input [[$stage findITerm A] getNet]
        if {[dict exists $::cb_htree_nets [$input getName]]} { return 0 }
        set delay [expr {[cb_arrival [cb_pin $iterm]] - [cb_arrival [cb_pin [$stage findITerm A]]]}]
        lappend stages $stage
        lappend delays $delay
    }
    set delay [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
    set count [expr {int(round(($high - $top_high) / $delay))}]
    puts [format "clock_balance: partitions end at %.3f ns, the top's registers and SRAMs at %.3f ns, a tap stage %.3f ns: %d stages off each partition" \
        $high $top_high $delay [expr {max($count, 0)}]]
    if {$count <= 0} { return 0 }
    # One stage at a time, each partition alike
    set taken 0
    for {set k 0} {$k < $count} {incr k} {
        set drops {}
        foreach key $keys {
            set iterm  [dict get $::cb_iterm $key]
            set output [$iterm getNet]
            set driver [$output getFirstOutput]
            if {$driver eq "NULL" || ![string match htree_chain_* [[$driver getInst] getName]]} break
            set stage [$driver getInst]
            set input [[$stage findITerm A] getNet]
            if {[dict exists $::cb_htree_nets [$input getName]]} break
            if {[llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} break
            lappend drops [list $iterm $stage $output $input]
        }
        if {[llength $drops] != [llength $keys]} break
        foreach drop $drops {
            lassign $drop iterm stage output input
            puts "clock_balance: [[$iterm getInst] getName]/clk loses [$stage getName]"
            $iterm disconnect
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $output
            $iterm connect $input
            lappend ::cb_touched $input
        }
        incr taken
    }
    return $taken
}

# Balance the clk tree into a window of OLT_CLOCK_WINDOW ns that ends at the
# latest sink. Returns the nets whose pins changed.
proc clock_balance {inner_min inner_max} {
    set ::cb_inner_min    $inner_min
    set ::cb_inner_max    $inner_max
    set ::cb_window       [dict create]
    set ::cb_iterm        [dict create]
    set ::cb_kind         [dict create]
    set ::cb_nodes        [dict create]
    set ::cb_sinks        {}
    set ::cb_touched      {}
    set ::cb_stages       0
    set ::cb_nodes_moved  0
    set ::cb_stage_master [[ord::get_db] findMaster sg13g2_buf_4]
    if {![info exists ::cb_serial]} { set ::cb_serial 0 }
    set ::cb_stage_delay  [expr {[info exists ::env(OLT_CLOCK_STAGE)] ? $::env(OLT_CLOCK_STAGE) : 0.12}]
    set width             [expr {[info exists ::env(OLT_CLOCK_WINDOW)] ? $::env(OLT_CLOCK_WINDOW) : 0.45}]

    # Register and SRAM clock pins, as timing reads them
    set ::cb_clock_pins [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        dict set ::cb_clock_pins [get_full_name $pin] 1
    }

    set root [[[ord::get_db_block] findBTerm clk] getNet]
    set ::cb_htree_nets [dict create [$root getName] 1]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^htree_(trunk|centre|slot_west|slot_east|riser_.*)$} [$inst getName]]} {
            dict set ::cb_htree_nets [[[$inst findITerm X] getNet] getName] 1
        }
    }
    lassign [cb_walk $root] low high
    if {[cb_partition_stages]} {
        set ::cb_window [dict create]
        set ::cb_iterm  [dict create]
        set ::cb_kind   [dict create]
        set ::cb_nodes  [dict create]
        set ::cb_sinks  {}
        lassign [cb_walk $root] low high
    }
    set ::cb_goal_high $high
    set ::cb_goal_low  [expr {$high - $width}]
    puts [format "clock_balance: sinks %.3f to %.3f ns (%d register and SRAM pins, partitions %.3f to %.3f ns inside), goal %.3f to %.3f ns" \
        $low $high [llength $::cb_sinks] $inner_min $inner_max $::cb_goal_low $::cb_goal_high]
    cb_trim $root 0.0
    puts "clock_balance: $::cb_stages stages in front of $::cb_nodes_moved nodes"
    return [lsort -unique $::cb_touched]
}
