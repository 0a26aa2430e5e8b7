# ============================================================================
# layout_picture.tcl : small picture of a placed level
# ============================================================================

# A failed read would leave the window open and the make waiting
if {[catch {read_db $::env(OLT_ODB)} message]} {
    puts stderr $message
    exit 1
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Cells shrink below a pixel on the top, where density is drawn as a heat map
if {[info exists ::env(OLT_HEATMAP)]} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 640 $::env(OLT_PICTURE)
exit
