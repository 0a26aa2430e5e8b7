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
    set over [sram_outputs_over]
    puts "top_eco: $stage SRAM outputs over [format %.2f [expr {$::sram_output_limit * 1e15}]] fF: [llength $over]"
    foreach item $over {
        puts [format "top_eco: %s   %s %.2f fF" $stage {*}$item]
    }
    set near [outputs_near_limit]
    puts "top_eco: $stage cell outputs over [format %.0f [expr {$::near_limit * 100}]]% of their capacitance limit: [llength $near]"
    foreach item $near {
        puts [format "top_eco: %s   %s %.2f fF of %.0f fF" $stage {*}$item]
    }
}

proc timing_met {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} { return 0 }
    }
    expr {[sta::max_capacitance_violation_count] == 0 && [sta::max_slew_violation_count] == 0 &&
          ![llength [sram_outputs_over]] && ![llength [outputs_near_limit]]}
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
    list $slack [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] +
                       [llength [sram_outputs_over]] + [llength [outputs_near_limit]]}]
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

# The SRAM outputs are held 3% under the SDC's 0.064 pF for the ECO's own
# rounds. In the closing run olt_top-c3 the ECO's extraction of its last
# round read every A_DOUT pin within the limit and stopped, while sign-off's
# extraction of the same database read 64.0013 fF on slice 0's history SRAM
# A_DOUT[18] and failed its electrical check.
set_max_capacitance [expr {0.97 * 0.064}] [get_pins u_slice*/u_*_sram/u_macro/A_DOUT*]

# That limit alone did not act. In run olt_top-c5's ECO (olt_top-c5e) the
# extraction that its second round read gave slice 0's model SRAM
# A_DOUT[43] 64.2 to 64.4 fF, over 62.1 fF, and yet OpenROAD's capacitance
# check listed no violation on it, so the rounds stopped as met and
# sign-off read 64.43 fF against 64. The ECO therefore checks the SRAM
# outputs itself: every A_DOUT pin whose net's capacitance (pins and wire,
# the larger of the two corners' figures) is over 97% of the SDC's 0.064 pF
# counts as a violation in the rounds' figures, keeps the rounds going, and
# gets a buffer between the SRAM and its far loads (split_long_nets).
set sram_output_limit [expr {0.97 * 0.064e-12}]
proc sram_outputs_over {} {
    set over {}
    foreach pin [get_pins u_slice*/u_*_sram/u_macro/A_DOUT*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set load 0.0
        foreach corner {slow fast} {
            set load [expr {max($load, [sta::Net_capacitance $net [sta::find_scene $corner] max])}]
        }
        if {$load > $::sram_output_limit} { lappend over [list [get_full_name $pin] [expr {$load * 1e15}]] }
    }
    return $over
}

# The result's SDC is written here, before the reset's assertion paths are
# turned on: they count in the rounds' slack and are repaired with the rest
# (top_reset_arcs.tcl)
write_sdc -no_timestamp $::env(OLT_OUT_SDC)
source $::env(OLT_ROOT)/flow/scripts/top_reset_arcs.tcl
top_reset_arcs_on

# Every cell output is held to 97% of its Liberty capacitance limit in the
# same way. Run olt_top-c7's ECO read no pin over its limit on its last
# extraction, and sign-off read slice 1's model SRAM read_data[48] register
# output at 300.3 fF against 300. The limits are read from the standard
# cells' slow Liberty (the first of OLT_SLOW_LIBS); a net is looked at when
# its slow capacitance (pins and wire, the extraction's 1.12 scale
# included) is over 97% of the smallest limit, 0.3 pF.
set near_limit 0.97
set capacitance_limits [dict create]
proc read_capacitance_limits {file} {
    set channel [open $file]
    set cell ""
    set pin  ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set pin  ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set ::capacitance_limits $cell/$pin [expr {$value * 1e-12}]
        }
    }
    close $channel
    if {[dict size $::capacitance_limits] < 50} {
        error "top_eco: [dict size $::capacitance_limits] capacitance limits read from $file"
    }
}
read_capacitance_limits [lindex $::env(OLT_SLOW_LIBS) 0]
puts "top_eco: [dict size $capacitance_limits] cell output capacitance limits read"

proc outputs_near_limit {} {
    set scene [sta::find_scene slow]
    set floor [expr {$::near_limit * 0.3e-12}]
    set over {}
    foreach net [get_nets *] {
        set load [sta::Net_capacitance $net $scene max]
        if {$load <= $floor} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
            if {![dict exists $::capacitance_limits $key]} continue
            set limit [dict get $::capacitance_limits $key]
            if {$load > $::near_limit * $limit} {
                lappend over [list [get_full_name $pin] [expr {$load * 1e15}] [expr {$limit * 1e15}]]
            }
        }
    }
    return $over
}

set block [ord::get_db_block]
source $::env(OLT_ROOT)/flow/scripts/top_eco_patches.tcl
set input_patches [patch_count]

# Nets named in sign-off's routing markers of the input, one marker a line:
# "RULE: NET at X Y um" or "RULE: NET and NET at X Y um". A line of any other
# form stops the stage: until commit 6ebb883 a marker between two nets was
# passed over unread, and run olt_top-c5's Metal5 spacing markers between
# htree_centre_net and a signal net went into the ECO unmended. The H-tree's
# nine nets keep their pre-routed wires (htree_insert.tcl): the other net of
# such a marker is routed again, and a marker on tree nets alone is left to
# sign-off, with a line in the log.
proc htree_net_names {block} {
    set names [list [[[$block findBTerm clk] getNet] getName]]
    foreach inst [$block getInsts] {
        if {[regexp {^htree_(trunk|centre|slot_west|slot_east|riser_.*)$} [$inst getName]]} {
            lappend names [[[$inst findITerm X] getNet] getName]
        }
    }
    return $names
}
set marked_nets {}
if {[info exists ::env(OLT_ROUTING_MARKERS)]} {
    if {![file exists $::env(OLT_ROUTING_MARKERS)]} {
        error "top_eco: no routing markers file $::env(OLT_ROUTING_MARKERS)"
    }
    set tree_nets [htree_net_names $block]
    set markers [open $::env(OLT_ROUTING_MARKERS)]
    foreach line [split [read $markers] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^[^:]+: (\S+)(?: and (\S+))? at [-0-9.]+ [-0-9.]+ um$} $line -> first second]} {
            error "top_eco: unread routing marker: $line"
        }
        set names [lmap name [list $first $second] {if {$name eq ""} continue; set name}]
        set left  [lmap name $names {if {$name in $tree_nets} continue; set name}]
        if {![llength $left]} {
            puts "top_eco: marker on H-tree nets alone, left: $line"
        }
        lappend marked_nets {*}$left
    }
    close $markers

    # Sign-off names a bus bit as rq_wdata[32], the database as rq_wdata\[32\]
    set marked_nets [lmap name [lsort -unique $marked_nets] {
        if {[$block findNet $name] eq "NULL"} {
            set escaped [string map {[ \\[ ] \\]} $name]
            if {[$block findNet $escaped] eq "NULL"} { error "top_eco: marked net $name not found" }
            set name $escaped
        }
        set name
    }]
}
puts "top_eco: [llength $marked_nets] nets with sign-off routing markers"
puts "top_eco: input minimum-area patches $input_patches"

remove_fillers
source $::env(OLT_ROOT)/flow/scripts/top_fastroute.tcl
source $::env(OLT_ROOT)/flow/scripts/top_sram_layers.tcl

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

# repair_design buffers a net by the estimate of its wire, and a net that
# detours round the SRAMs or runs across the spine reads far more once
# routed. In run olt_top-c2's first ECO (c2e) it found and left a buf_1 driving 376 fF
# into one load 840 um away, a buf_2 driving an SRAM's A_DIN 1.1 mm away at
# 0.656 ns, SRAM A_DOUT pins at up to 79 fF, and the east SRAM clock buffer
# driving the two history SRAMs 850 um away at 0.598 ns (limit 0.595 ns),
# each on the extracted parasitics. Every net with a pin over its slew or
# capacitance limit gets a buffer halfway between its driver and its far
# loads (those farther than half the farthest), which then drives them.
proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box   [$iterm getBBox]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

proc split_long_nets {round} {
    set text ""
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} { lappend names $name }
    }
    # An SRAM input is split at 90% of the slow corner's limit (the SRAM
    # Liberty's 0.5952 ns), since the repair times slow and fast only: its
    # typical and fast limits are 80% and 64% of it, and in run olt_top-c2's
    # first ECO the east history SRAMs' clock pins read 81% and 66% of their slow
    # slew there, over both limits while just over the slow one.
    foreach pin [get_pins -quiet u_slice*/u_*_sram/u_macro/*] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slew_max] > 0.9 * 0.5952} { lappend names [get_full_name $pin] }
    }
    # SRAM outputs over the ECO's own limit (sram_outputs_over), and cell
    # outputs over 97% of theirs (outputs_near_limit)
    foreach item [sram_outputs_over] { lappend names [lindex $item 0] }
    foreach item [outputs_near_limit] { lappend names [lindex $item 0] }
    set nets [dict create]
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "top_eco: round $round, $name is a port and is left"
            continue
        }
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
    }
    set split 0
    dict for {name net} $nets {
        set pins    [get_pins -of_objects $net -filter "is_hierarchical == 0"]
        set drivers [lmap pin $pins {if {[get_property $pin direction] ne "output"} continue; set pin}]
        set loads   [lmap pin $pins {if {[get_property $pin direction] ne "input"} continue; set pin}]
        if {[llength $drivers] != 1 || ![llength $loads]} {
            puts "top_eco: round $round, $name has no single driver and is left"
            continue
        }
        lassign [pin_xy [lindex $drivers 0]] dx dy
        set distances {}
        foreach load $loads {
            lassign [pin_xy $load] lx ly
            lappend distances [expr {abs($lx - $dx) + abs($ly - $dy)}]
        }
        set farthest [tcl::mathfunc::max {*}$distances]
        set cell sg13g2_buf_8
        set groups {}
        if {[string match htree_* $name]} {
            # An SRAM clock net drives the SRAMs of two columns from a node
            # between them (east: 585 um to each pair in run olt_top-c2), so
            # halving the way to the far loads would not shorten it. Clock
            # pins within 150 um of each other share a buffer beside them
            # instead (in run olt_top-c2g each east SRAM got one of its own).
            set cell sg13g2_buf_16
            foreach load $loads {
                lassign [pin_xy $load] lx ly
                set placed 0
                for {set g 0} {$g < [llength $groups]} {incr g} {
                    lassign [lindex $groups $g] members gx gy
                    if {abs($lx - $gx) + abs($ly - $gy) < 150.0} {
                        lset groups $g 0 [linsert $members end $load]
                        set placed 1
                        break
                    }
                }
                if {!$placed} { lappend groups [list [list $load] $lx $ly] }
            }
            set groups [lmap group $groups {
                lassign $group members
                set cx 0.0
                set cy 0.0
                foreach load $members {
                    lassign [pin_xy $load] lx ly
                    set cx [expr {$cx + $lx}]
                    set cy [expr {$cy + $ly}]
                }
                list $members [expr {$cx / [llength $members]}] [expr {$cy / [llength $members]}]
            }]
        } else {
            set far {}
            set cx 0.0
            set cy 0.0
            foreach load $loads distance $distances {
                if {$distance < $farthest / 2.0} continue
                lappend far $load
                lassign [pin_xy $load] lx ly
                set cx [expr {$cx + $lx}]
                set cy [expr {$cy + $ly}]
            }
            set groups [list [list $far [expr {($dx + $cx / [llength $far]) / 2.0}] [expr {($dy + $cy / [llength $far]) / 2.0}]]]
        }
        # The buffer is made in the database, as the tree repair does for
        # clock slew, since the resizer's insert_buffer stopped with signal 11
        # on a net of this hierarchical block. The repair's parasitic
        # estimate follows the edit, and the legalization and reroute of the
        # round take the new cell.
        set block [ord::get_db_block]
        set dbu   [$block getDbUnitsPerMicron]
        set input [[sta::sta_to_db_pin [lindex $drivers 0]] getNet]
        foreach group $groups {
            lassign $group far x y
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_split_${round}_$split]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block eco_split_${round}_${split}_net]
            $output setSigType [$input getSigType]
            foreach load $far {
                set iterm [sta::sta_to_db_pin $load]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            est::estimate_parasitic_net [get_nets [$output getName]]
            puts [format "top_eco: round %d, %s: %s at (%.0f, %.0f) um drives %d of %d loads, the farthest %.0f um from the driver" \
                $round $name $cell $x $y [llength $far] [llength $loads] $farthest]
            incr split
        }
        # The driver's net gets the scaled estimate in place of its extracted wire
        est::estimate_parasitic_net $net
    }
    puts "top_eco: round $round, $split buffers on nets over their limits"
    return $split
}

# Setup is repaired without the resizer's buffering (see repair below), so a
# weak gate that drives a long wire on a critical path is given a buffer
# beside it here, which then drives the wire. In run olt_top-c2's second ECO
# (c2f, without this step) the worst path after three rounds had an o21ai_1 driving 83 fF at 1.26 ns
# slew (1.03 ns of delay), and after the first a buf_1 driving 292 fF at
# 1.82 ns. A driver is taken when its slew is over 0.6 ns, its load over
# 20 fF and its worst setup slack under the repair's setup margin.
proc isolate_weak_drivers {round} {
    set margin $::env(OLT_SETUP_MARGIN)
    set scene  [sta::find_scene slow]
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set seen   [dict create]
    set count  0
    # The drivers are collected first, since an edit stales the paths
    set weak {}
    foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= 0.6} continue
            set net  [get_nets -of_objects $pin]
            set load [expr {[sta::Net_capacitance $net $scene max] * 1e15}]
            if {$load <= 20.0} continue
            lappend weak [list $pin $name $net $load $slew]
        }
    }
    foreach driver $weak {
        lassign $driver pin name net load slew
        set iterm [sta::sta_to_db_pin $pin]
        set input [$iterm getNet]
        if {[llength [$input getBTerms]]} continue
        set loads [lmap load_iterm [$input getITerms] {if {[$load_iterm isOutputSignal]} continue; set load_iterm}]
        lassign [pin_xy $pin] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_isolate_${round}_$count]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block eco_isolate_${round}_${count}_net]
        foreach load_iterm $loads {
            $load_iterm disconnect
            $load_iterm connect $output
        }
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        est::estimate_parasitic_net [get_nets [$output getName]]
        est::estimate_parasitic_net $net
        puts [format "top_eco: round %d, %s (%s) drives %.0f fF at %.3f ns: sg13g2_buf_8 beside it for its %d loads" \
            $round $name [[[$iterm getInst] getMaster] getName] $load $slew [llength $loads]]
        incr count
    }
    puts "top_eco: round $round, $count weak drivers on critical paths given a buffer"
    return $count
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

    # The database edits of these two steps must follow repair_design: made
    # before it, they stopped it with EST-0104 (inconsistent parasitics
    # state), while repair_timing takes them.
    split_long_nets $round
    isolate_weak_drivers $round

    # Setup is repaired by sizes, pin swaps and clones only. Buffering on a
    # nearly met block strings rebuffers on one side path: 37 in run
    # olt_top-r2 (-1.12 ns once routed), and 32 on one local net of slice 0's
    # sequencer in run olt_top-c2's first round, all within 30 um, which put
    # 3.9 ns on the worst path after the ECO (-0.783 ns). In that round the
    # buffering moves added 185 buffers over 200 iterations without raising
    # the worst slack, and the sizes made all of its gain. Buffer removal is
    # left out as well, since it crashed in a second round (signal 11 in
    # UnbufferMove, run olt_top-c2).
    repair_timing -setup -setup_margin $::env(OLT_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -verbose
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
    # (Their load pin went back on at the start of the round, so the global
    # route takes them up again; see the rounds below.)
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

# The incremental global route takes a net up again only where its pins'
# positions changed; a destroyed wire alone keeps a net on its old guides,
# and a pin connected anew leaves the positions as they were
# (top_detours.tcl gives the trials). So each marked net's first load pin
# is taken off in an incremental route of its own here, and put back at the
# start of the first round, before timing is read, so that the round's
# global route routes the whole net again.
set marked_held {}
if {[llength $::marked_nets]} {
    grt_layers
    global_route -start_incremental
    foreach name $::marked_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "top_eco: marked net $name not found" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set load $iterm; break }
        }
        if {$load eq ""} { error "top_eco: marked net $name has no load pin to take off" }
        $load disconnect
        lappend marked_held [list $net $load]
    }
    global_route -end_incremental
}

for {set round 1} {$round <= $::env(OLT_ROUNDS)} {incr round} {
    if {$round > 1} { remove_fillers }
    grt_layers
    global_route -start_incremental
    if {$round == 1} {
        foreach held $marked_held {
            lassign $held net load
            $load connect $net
        }
    }
    read_parasitics $slow_spef $fast_spef
    report_corners "before $round"
    if {$round == 1} { set best [figures] }
    # A first round with marked nets runs even on met timing, to route them
    if {[timing_met] && !($round == 1 && [llength $marked_held])} break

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
    # A first round that routed marked nets again is kept unless it lost
    # slack, since the input still carries the markers
    set mended [expr {$round == 1 && [llength $marked_held] && [lindex $result 0] >= [lindex $best 0] - 0.001}]
    if {![gains $best $result] && !$mended} {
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
top_reset_arcs_report "after the ECO"
elapsed "written"

lassign $clean($kept) violations antennas
puts "top_eco: round $kept kept, routing violations $violations, antenna violations $antennas"
if {$violations != 0 || $antennas != 0} {
    error "top_eco: the routed result is not clean"
}
