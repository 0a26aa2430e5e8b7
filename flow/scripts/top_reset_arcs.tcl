# ============================================================================
# top_reset_arcs.tcl : the reset's assertion paths, timed in the top's repairs
# ============================================================================

# Each domain's reset is asserted from its synchronizer's last stage at a
# clock edge, and a register's clear then reaches the SRAM pins and the
# block's outputs within the next cycle. Flat timing times these paths
# (reset_setup_ns, reset_hold_ns) with OpenSTA's clear arcs on; the flow's
# own timing leaves the arcs off by default and so saw none of them. On
# run olt_top-c7 the placement repair's fanout buffering strung the reset
# net through up to ten single-strength buffers (4.5 ns from the
# synchronizer at the tree, 6.8 ns after routing), which met recovery but
# put flat timing's reset_setup_ns at -2.661 ns at the tree and -5.997 ns
# after the clock ECO, at slice 0's history SRAM A_WEN.
#
# top_reset_arcs_on turns the arcs on and leaves out every path through a
# clear pin that does not end at an SRAM pin, a block output or the D pin
# of the register window's read latch or write buffer:
#  - paths to a register's or clock gate's inputs and to a partition's
#    inputs: the domain's registers, partitions included, are in reset at
#    the next edge, so what they would take is not kept. The read latch and
#    write buffer have no reset and keep their contents through a core
#    reset (interface document, section 4.4), so their D pins stay timed;
#  - paths from an input port: test_mode reaches the clear pins only
#    through the synchronizers' bypass and is constant in each mode, and
#    each reset port clears only its synchronizer's first stage.
# So the repairs see the same paths as flat timing's reset items.
#
# A session writes its SDC before it turns the arcs on, so that the SDC
# holds the project's constraints only: taking the exceptions out again
# (unset_path_exceptions) took over ten minutes on the top.

proc top_reset_arcs_on {} {
    set clear_pins [get_pins -quiet -hierarchical */RESET_B]
    if {![llength $clear_pins]} { error "top_reset_arcs: no register clear pin (RESET_B) found" }
    set kept [dict create]
    foreach pin [top_reset_kept_registers] { dict set kept [get_full_name $pin] 1 }
    set ends  {}
    set srams 0
    foreach pin [all_registers -data_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr srams
            continue
        }
        if {[dict exists $kept [get_full_name $pin]]} continue
        lappend ends $pin
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == olt_corr"] {
        lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
        lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    if {$srams == 0} { error "top_reset_arcs: no SRAM data pin found" }
    set ::top_reset_clear_pins $clear_pins
    set_false_path -through $clear_pins -to $ends
    set_false_path -from [all_inputs] -through $clear_pins
    set ::sta_preset_clear_arcs_enabled 1
    puts "top_reset_arcs: clear arcs on, [llength $clear_pins] clear pins; paths through them to\
          [llength $ends] register, clock-gate and partition inputs left out, $srams SRAM data pins and\
          [dict size $kept] read latch and write buffer D pins timed"
}

# D pins of the read latch and write buffer, which keep their contents
# through a core reset
proc top_reset_kept_registers {} {
    set pins {}
    foreach cell [get_cells -quiet {u_reg_core/read_latch* u_reg_core/write_buffer*}] {
        lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
    if {[llength $pins] != 64} { error "top_reset_arcs: [llength $pins] read latch and write buffer D pins found, 64 expected" }
    return $pins
}

# Worst slack of the reset's assertion paths at each corner (report only)
proc top_reset_arcs_report {label} {
    set ends [concat [get_ports -quiet {rec_* reg_ack reg_rdata*}] [top_reset_kept_registers]]
    foreach pin [get_pins -quiet u_slice*/u_*_sram/u_macro/A_*] {
        if {[get_property $pin direction] eq "input" &&
            [regexp {^A_(MEN|WEN|REN|ADDR|DIN)} [get_property $pin lib_pin_name]]} {
            lappend ends $pin
        }
    }
    foreach corner {slow fast} {
        foreach {side word} {max setup min hold} {
            set paths [find_timing_paths -through $::top_reset_clear_pins -to $ends \
                           -path_delay $side -corner $corner -group_path_count 1]
            if {![llength $paths]} { error "top_reset_arcs: no $word path through a clear pin at $corner" }
            set path [lindex $paths 0]
            puts [format "top_reset_arcs: %s %s reset %s %+.3f ns at %s" $label $corner $word \
                      [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
        }
    }
}
