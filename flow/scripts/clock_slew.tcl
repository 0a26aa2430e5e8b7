# ============================================================================
# clock_slew.tcl : clock slew at the register pins, held at the slow corner
# ============================================================================

# Sign-off holds every register clock pin to 150 ps at the typical corner,
# which the flow, timing slow and fast only, never reads: in run olt_top-c1
# eight of a ring group's gated registers in slice 3 read 160 ps. The tree is
# held to a limit at the slow corner on the placement estimate (0.15 ns; the
# partition's tree, which passes, reads at most 0.096 ns there). A weak
# driver is sized up, and a clock gate or a full-size buffer that still
# drives too slow an edge gets a sg13g2_buf_16 of its own in front of its
# loads. The H-tree's own nodes are left as the H-tree script set them.

proc clock_slew_round {limit} {
    set upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set drivers [dict create]
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        dict set drivers [$driver getInst] $net
    }
    set sized 0
    set split 0
    set block [ord::get_db_block]
    set sizes [dict create {*}$upsize]
    dict for {inst net} $drivers {
        set master [[$inst getMaster] getName]
        # The H-tree's own nodes stay as the H-tree script balanced them
        if {[string match htree_* [$inst getName]]} {
            puts "clock_slew: left on [$net getName], driven by the H-tree node [$inst getName]"
            continue
        }
        if {[dict exists $sizes $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
            incr sized
            continue
        }
        set loads {}
        set x 0
        set y 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            lappend loads $load
            lassign [[$load getInst] getLocation] lx ly
            incr x $lx
            incr y $ly
        }
        set name clock_slew_buffer_[incr ::clock_slew_serial]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        incr split
    }
    puts [format "clock_slew: up to %.3f ns against %.3f ns, %d drivers sized up, %d buffers added" \
        $worst $limit $sized $split]
    return [expr {$sized + $split}]
}

# Rounds until nothing changes, at most four
proc clock_slew_repair {limit} {
    if {![info exists ::clock_slew_serial]} { set ::clock_slew_serial 0 }
    for {set round 0} {$round < 4} {incr round} {
        if {![clock_slew_round $limit]} break
        estimate_parasitics -placement
    }
}
