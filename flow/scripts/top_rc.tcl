# ============================================================================
# top_rc.tcl : top's wire estimates, scaled to sign-off's extraction
# ============================================================================

set kit_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $kit_rc

# Sign-off's extraction of run olt_top-c2 holds 1.13 times the estimated wire
# capacitance at the slow corner and 0.89 times at the fast corner (the ECO's
# own comparison). On the bare estimate, repair at global route left weak
# cells on long wires at +0.67 ns that missed setup by 1.08 ns once
# extracted. Every capacitance of the kit's settings is scaled per corner.
set rc_scales [dict create slow 1.13 fast 0.89]
set rc_file [open $kit_rc]
set rc_lines [split [read $rc_file] \n]
close $rc_file

foreach line $rc_lines {
    set words [regexp -inline -all {\S+} $line]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc}} continue
    set index [lsearch -exact $words -capacitance]
    if {$index < 0} continue
    dict for {corner scale} $rc_scales {
        if {[sta::find_scene $corner] eq "NULL"} continue
        set scaled [lreplace $words $index+1 $index+1 [expr {[lindex $words $index+1] * $scale}]]
        {*}$scaled -corner $corner
    }
}
