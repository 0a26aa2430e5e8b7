# ============================================================================
# top_pins.tcl : block pins on the west, east and south edges
# ============================================================================

# Samples on the west edge and records on the east edge, centred on the
# spine; clk, the register port, the resets and the test pins on the south
# edge within 300 um of the centre line.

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

# The south pins reach the spine two ways. The register port's 79 data and
# handshake pins sit in the mouth of the central channel, alternately on
# Metal2 and Metal4 (0.96 um apart on each layer), and rise straight up the
# channel, whose rows are blocked. The resets, test pins, reg_clk and the
# scan pins sit on TopMetal1, the only layer that crosses the southern
# partitions, three tracks apart and clear of the grid's TopMetal1 stripes,
# so that each rises straight over a partition on its own track. The global
# router's TopMetal1 capacity over a partition is about one track in 7.2 um
# (run olt_top-r1), too little for pins two tracks apart: they pushed their
# routes sideways along the core's south margin into the channel's mouth.
set bottom  [expr {[$die yMin] / double($dbu)}]
set channel_west [expr {$centre - $::env(OLT_CHANNEL) / 2.0}]
set channel_east [expr {$centre + $::env(OLT_CHANNEL) / 2.0}]

# clk takes the TopMetal1 track nearest the centre line, at the foot of the
# H-tree trunk in the central channel
set track   [expr {1.46 + round(($centre - 1.46) / 2.28) * 2.28}]
set size    {1.64 3.28}
place_pin -pin_name clk -layer TopMetal1 -location [list $track $bottom] -pin_size $size -force_to_die_boundary

# Register port in the channel's mouth, 1.2 um in from the partitions
set register [port_list {reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}]
set x [expr {$channel_west + 1.20}]
set index 0
foreach name $register {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x $bottom] -pin_size {0.20 0.80} -force_to_die_boundary
    set x [expr {$x + 0.48}]
    incr index
}
if {$x - 0.48 > $channel_east - 1.20} {
    error "top_pins: the register port runs [format %.2f [expr {$x - 0.48 - $channel_east}]] um past the channel"
}

# The grid's TopMetal1 pairs (top_pdn.tcl: 3.2 um wide, 6.4 um apart, pitch
# 60.48 um, the first centred 20.16 um in from the core's west edge) span
# 12.8 um; a pin keeps one track clear of each side.
set core      [$block getCoreArea]
set ::top_pins_grid_west [expr {[$core xMin] / double($dbu) + 20.16 - 1.60}]
proc clear_of_grid {x} {
    set phase [expr {fmod($x - $::top_pins_grid_west, 60.48)}]
    if {$phase < 0} { set phase [expr {$phase + 60.48}] }
    return [expr {$phase > 12.80 + 2.28 + 0.82 && $phase < 60.48 - 2.28 - 0.82}]
}

# Places names outward from the channel's edge on every third TopMetal1
# track that is clear of the grid
proc place_outward {names from direction} {
    set track [expr {1.46 + round(($from - 1.46) / 2.28) * 2.28}]
    set bottom [expr {[[[ord::get_db_block] getDieArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach name $names {
        while {![clear_of_grid $track]} { set track [expr {$track + $direction * 2.28}] }
        place_pin -pin_name $name -layer TopMetal1 -location [list $track $bottom] -pin_size {1.64 3.28} -force_to_die_boundary
        set track [expr {$track + $direction * 3 * 2.28}]
    }
}

# Chains 4 to 11 run through the western partitions and 12 to 19 through
# the eastern ones; the top's chains 0 and 1 start and end west, 2 and 3 east
set west [port_list {rst_n test_mode scan_en reg_clk reg_rst_n}]
foreach chain {0 1 4 5 6 7 8 9 10 11} { lappend west "scan_in\[$chain\]" "scan_out\[$chain\]" }
set east {}
foreach chain {2 3 12 13 14 15 16 17 18 19} { lappend east "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_outward $west [expr {$channel_west - 2.28}] -1
place_outward $east [expr {$channel_east + 2.28}] 1

# Measured from the pins as placed
set reach 0.0
foreach name [concat $register $west $east] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "top_pins: no port $name" }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set reach [expr {max($reach, abs($x - $centre))}]
    }
}
if {$reach > 300.0} {
    error "top_pins: south pins reach [format %.2f $reach] um from the centre line"
}

set placed [expr {1 + [llength $samples] + [llength $records] + [llength $register] + [llength $west] + [llength $east]}]
if {$placed != [llength [$block getBTerms]]} {
    error "top_pins: placed $placed of [llength [$block getBTerms]] pins"
}
puts [format "top_pins: %d pins, south pins within %.2f um of the centre line" $placed $reach]
