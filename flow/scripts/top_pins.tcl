# ============================================================================
# top_pins.tcl : block pins on the west, east and south edges
# ============================================================================

# The south pins sit on TopMetal1, the only routing layer that crosses the
# southern partitions, so that their routes rise over them and not through
# the central channel.

source [file join [file dirname [info script]] pin_rows.tcl]

set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set centre [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.48) * 0.48}]
set spine  [expr {round(([$die yMin] + [$die yMax]) / 2.0 / $dbu / 0.42) * 0.42}]

# ----------------------------------------------------------------------------
# West samples and east records
# ----------------------------------------------------------------------------

set samples [port_list {smp_valid smp_epoch smp_data*}]
place_row $samples west Metal3 [expr {$spine - (1 + [llength $samples]) * 2.52 / 2}] 2.52

set records [port_list {rec_valid rec_data*}]
place_row $records east Metal3 [expr {$spine - (1 + [llength $records]) * 2.52 / 2}] 2.52

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# clk takes the TopMetal1 track nearest the centre line, at the foot of the
# H-tree trunk in the central channel
set bottom  [expr {[$die yMin] / double($dbu)}]
set track   [expr {1.46 + round(($centre - 1.46) / 2.28) * 2.28}]
set size    {1.64 3.28}
place_pin -pin_name clk -layer TopMetal1 -location [list $track $bottom] -pin_size $size -force_to_die_boundary

# The placer keeps TopMetal1 pins two tracks apart, so the two sides are
# balanced to stay within 300 um of the centre line. Resets, test pins, the
# register request and the scan chains lie to the west, listed outwards.
set west [port_list {rst_n test_mode scan_en reg_clk reg_rst_n reg_req reg_write reg_ack reg_addr*
                     scan_in* scan_out*}]
place_row $west south TopMetal1 $track -4.56 $size

# Register write and read data to the east
set east [port_list {reg_wdata* reg_rdata*}]
place_row $east south TopMetal1 $track 4.56 $size

# Measured from the pins as placed
set reach 0.0
foreach name [concat $west $east] {
    foreach pin [[$block findBTerm $name] getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set reach [expr {max($reach, abs($x - $centre))}]
    }
}
if {$reach > 300.0} {
    error "top_pins: south pins reach [format %.2f $reach] um from the centre line"
}

set placed [expr {1 + [llength $samples] + [llength $records] + [llength $west] + [llength $east]}]
if {$placed != [llength [$block getBTerms]]} {
    error "top_pins: placed $placed of [llength [$block getBTerms]] pins"
}
puts [format "top_pins: %d pins, south pins within %.2f um of the centre line" $placed $reach]
