# ============================================================================
# corr_pins.tcl : partition pins in a window on the spine edge
# ============================================================================

# Every pin sits on the north edge, which faces the spine in R0 and becomes
# the south edge of the mirrored copies, so that all four copies present the
# same order to their slice. clk takes the centre, where the H-tree tap comes
# up from the SRAM slot.

source [file join [file dirname [info script]] pin_rows.tcl]

set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set pitch  2.40
set centre [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.48) * 0.48}]
set top    [expr {[$die yMax] / double($dbu)}]

place_pin -pin_name clk -layer Metal2 -location [list $centre $top] -pin_size {0.20 0.80} -force_to_die_boundary

# Test port, samples and commands to the west, listed outwards
set west [port_list {cmd_data* cmd_addr* cmd_channel* cmd_valid smp_data* smp_epoch smp_valid
                     scan_in* scan_en test_mode rst_n}]
set west_end [place_row $west north Metal2 $centre -$pitch]

# Dump return and scan outputs to the east
set east [port_list {dmp_valid dmp_channel* dmp_word* dmp_data* scan_out*}]
set east_end [place_row $east north Metal2 $centre $pitch]

set placed [expr {1 + [llength $west] + [llength $east]}]
if {$placed != [llength [$block getBTerms]]} {
    error "corr_pins: placed $placed of [llength [$block getBTerms]] pins"
}
puts [format "corr_pins: %d pins from x = %.2f to %.2f um" $placed $west_end $east_end]
