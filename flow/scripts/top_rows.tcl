# ============================================================================
# top_rows.tcl : rows and keep-outs around partitions and SRAMs
# ============================================================================

# Rows are cut 10 um around every macro, which keeps the partitions' pin
# edges clear for routing and gives the SRAMs their side halos. The SRAMs'
# pin edges get 10 um more of hard blockage, for 20 um in all, so the slice's
# read and write paths have room to meet the pins.

cut_rows -halo_width_x $::env(OLT_MACRO_HALO) -halo_width_y $::env(OLT_MACRO_HALO)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set extra [expr {$::env(OLT_SRAM_PIN_HALO) - $::env(OLT_MACRO_HALO)}]
set side  $::env(OLT_MACRO_HALO)

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $side}]
    set x1 [expr {[$box xMax] / double($dbu) + $side}]
    if {[$inst getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] / double($dbu) + $side}]
        set y1 [expr {$y0 + $extra}]
    } else {
        set y1 [expr {[$box yMin] / double($dbu) - $side}]
        set y0 [expr {$y1 - $extra}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Central channel below the spine
# ----------------------------------------------------------------------------

# The south pins' wires climb the channel between the southern partitions on
# Metal2 and Metal4, so its rows are kept free of cells up to the spine. Cells
# placed there take the channel's tracks for their own nets.
set west_box [[$block findInst u_corr1] getBBox]
set east_box [[$block findInst u_corr3] getBBox]
set core     [$block getCoreArea]
create_blockage -region [list [expr {[$west_box xMax] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                              [expr {[$east_box xMin] / double($dbu)}] [expr {[$west_box yMax] / double($dbu)}]]

# The channel between the northern partitions has no horizontal capacity at
# all below TopMetal1, so cells placed there overflow global routing once the
# tree and its repairs crowd it
set west_box [[$block findInst u_corr0] getBBox]
set east_box [[$block findInst u_corr2] getBBox]
create_blockage -region [list [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
                              [expr {[$east_box xMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
