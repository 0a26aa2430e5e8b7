# ============================================================================
# top_tree_repair.tcl : top timing repair on the built H-tree
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
foreach library $::env(OLT_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(OLT_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(OLT_IN)
read_sdc $::env(OLT_SDC)
source $kit/setRC.tcl
set_dont_use $::env(OLT_DONT_USE)

# Test pins
# Both modes hold scan_en and test_mode constant, so no repair has buffered
# them yet. They are freed for one round of repair_design, and the SDC read
# below holds them again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -verbose

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(OLT_SDC_SOURCE)
set_propagated_clock [all_clocks]

# The SDC is written here, and the reset's assertion paths are then turned
# on for the repairs (top_reset_arcs.tcl)
write_sdc -no_timestamp $::env(OLT_OUT_SDC)
source [file join [file dirname [info script]] top_reset_arcs.tcl]
top_reset_arcs_on
estimate_parasitics -placement

# Clock slew at the register pins
# Sign-off holds every clock pin to 150 ps at the typical corner, which the
# flow, timing slow and fast only, never reads: in run olt_top-c1 eight of a
# ring group's gated registers in slice 3 read 160 ps. The tree is held to
# OLT_CLOCK_SLEW at the slow corner on the placement estimate (0.15 ns; the
# partition's tree, which passes, reads at most 0.096 ns there). A weak driver is sized up, and a clock gate or a full-size
# buffer that still drives too slow an edge gets a buffer of its own in front
# of its loads.
set clock_slew [expr {[info exists ::env(OLT_CLOCK_SLEW)] ? $::env(OLT_CLOCK_SLEW) : 0.15}]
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
            puts "top_tree_repair: clock slew left on [$net getName], driven by the H-tree node [$inst getName]"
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
    puts [format "top_tree_repair: clock slew up to %.3f ns against %.3f ns, %d drivers sized up, %d buffers added" \
        $worst $limit $sized $split]
    return [expr {$sized + $split}]
}
set ::clock_slew_serial 0
for {set round 0} {$round < 4} {incr round} {
    if {![clock_slew_round $clock_slew]} break
    estimate_parasitics -placement
}

puts "top_tree_repair: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin $::env(OLT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(OLT_HOLD_MARGIN) -verbose

# Boundary diodes
# The partition's abstract carries no antenna areas, so the router's own
# check cannot see a gate inside it or a long top wire that a partition pin
# drives. A diode goes beside each partition input and beside each gate that
# a partition output reaches.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {net x y {kind boundary}} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode "${kind}_diode_[incr ::diodes]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "olt_corr"} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            place_diode $net [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $partition || ![$load isInputSignal]} continue
                set box [[$load getInst] getBBox]
                place_diode $net [$box xMin] [$box yMin]
            }
        }
    }
}
puts "top_tree_repair: $diodes boundary diodes"

# Port diodes
# A top input pin's wire can run far to its first gate: reg_wdata[25] ran on
# Metal2 from the south edge to its input buffer at an antenna ratio of 645
# against 200, and detailed routing's repair rounds left it (run olt_top-c1).
# A diode beside each gate that a top input reaches raises the net's allowed
# ratio to the kit's diode rule from the start.
set port_diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq "olt_corr"} continue
        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        if {[incr loads] > 4} break
        set box [[$load getInst] getBBox]
        place_diode $net [$box xMin] [$box yMin] port
        incr port_diodes
    }
}
puts "top_tree_repair: $port_diodes port diodes"
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "top_tree_repair: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_design_area
top_reset_arcs_report "after repair"

write_db $::env(OLT_OUT)
