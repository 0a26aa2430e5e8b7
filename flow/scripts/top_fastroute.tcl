# ============================================================================
# top_fastroute.tcl : top global routing layers and adjustments
# ============================================================================

# Sourced at the floorplan and again before global routing (the region
# adjustment below is not kept in the database).

# The global router closes the highest routing layer over any macro that
# obstructs the layer beneath it, as a shelf without via access. With
# TopMetal1 on top, every partition would lose its only crossing layer, so
# TopMetal2 joins the range with no capacity and no signal is routed on it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2

# Reserves. TopMetal1 keeps no reserve: over a partition the router counts
# about one free track in each 7.2 um gcell beside the grid's stripes, and
# with a reserve of 15% it pushed the south pins' routes sideways along the
# core's south margin (run olt_top-r1).
set_global_routing_layer_adjustment Metal2              0.65
set_global_routing_layer_adjustment Metal3              0.50
set_global_routing_layer_adjustment Metal4-Metal5       0.15
set_global_routing_layer_adjustment TopMetal1           0.00
set_global_routing_layer_adjustment TopMetal2           1.00

# The south part of the central channel has no rows and no Metal1 rails, and
# carries the register port's pins up on Metal2 and Metal4 (top_pins.tcl).
# This region adjustment was meant to lower Metal2's reserve there to 15%,
# but the router adds it to the layer's own: the derated Metal2 total fell
# by 445 tracks (run olt_top-r2, no overflow either way). It stays as run r2
# used it and goes at the next top run.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster olt_corr]
if {$master eq "NULL"} { error "top_fastroute: no olt_corr master" }
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set mouth  [list [expr {$centre - $::env(OLT_CHANNEL) / 2.0}] [expr {[$die yMin] / double($dbu)}] \
                 [expr {$centre + $::env(OLT_CHANNEL) / 2.0}] \
                 [expr {([$core yMin] + [$master getHeight]) / double($dbu)}]]
set_global_routing_region_adjustment $mouth -layer Metal2 -adjustment 0.15
puts "top_fastroute: Metal2 region adjustment 15% in the channel's south part, [lmap v $mouth {format %.2f $v}]"
