# ============================================================================
# route_picture.tcl : small picture of a routed level
# ============================================================================

# A failed read would leave the window open and the make waiting
if {[catch {read_db $::env(OLT_ODB)} message]} {
    puts stderr $message
    exit 1
}

# Signal routing over the cells, grid and fill hidden
gui::set_display_controls "Layers/*" visible false
set layers {Metal2 Metal3 Metal4}
if {[info exists ::env(OLT_LAYERS)]} { set layers $::env(OLT_LAYERS) }
foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 640 $::env(OLT_PICTURE)
exit
