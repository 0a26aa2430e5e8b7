# ============================================================================
# top_macros.tcl : partitions and SRAMs placed from the data flow
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set channel $::env(OLT_CHANNEL)
set slot    $::env(OLT_SRAM_SLOT)
set gap     $::env(OLT_SRAM_GAP)

set core_west  [microns [$core xMin]]
set core_east  [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The northern pair is mirrored so that every partition's pins face the spine

set partition [[$block findInst u_corr0] getMaster]
set width     [microns [$partition getWidth]]
set height    [microns [$partition getHeight]]

set west_x  [snap $core_west 0.48]
set east_x  [snap [expr {$west_x + $width + $channel}] 0.48]
set south_y [snap $core_south 0.42]
set north_y [snap_down [expr {$core_north - $height}] 0.42]

set corners [dict create \
    u_corr0 [list $west_x $north_y MX] \
    u_corr1 [list $west_x $south_y R0] \
    u_corr2 [list $east_x $north_y MX] \
    u_corr3 [list $east_x $south_y R0]]

dict for {name spot} $corners {
    lassign $spot x y orientation
    if {[$block findInst $name] eq "NULL"} { error "top_macros: no partition $name" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

if {$north_y - $south_y - $height < 2 * 118.78 + $gap + 40.0} {
    error "top_macros: the spine between the partitions is too low for the SRAM rows"
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Each slice's pair sits in front of its partition about a slot on the
# partition's centre line, the model SRAM outward and the history SRAM toward
# the central column. The north row is flipped so its pins face the north
# strip, and the two rows meet back to back at the spine's centre line.

set spine_centre [snap [expr {($south_y + $height + $north_y) / 2.0}] 0.42]
set die_centre   [expr {($core_west + $core_east) / 2.0}]

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue

    set name [$inst getName]
    if {![regexp {u_slice(\d)} $name -> slice] || ![regexp {(model|history)} $name -> kind]} {
        error "top_macros: cannot tell the slice and kind of $name"
    }
    set sram_width  [microns [$master getWidth]]
    set sram_height [microns [$master getHeight]]

    lassign [dict get $corners u_corr$slice] x y orientation
    set centre_line [expr {$x + $width / 2.0}]

    # Outward is away from the die's centre line
    set outward [expr {$centre_line < $die_centre ? -1 : 1}]
    set side    [expr {$kind eq "model" ? $outward : -$outward}]
    if {$side < 0} {
        set sram_x [expr {$centre_line - $slot / 2.0 - $sram_width}]
    } else {
        set sram_x [expr {$centre_line + $slot / 2.0}]
    }

    if {$orientation eq "MX"} {
        set sram_y [expr {$spine_centre + $gap / 2.0}]
    } else {
        set sram_y [expr {$spine_centre - $gap / 2.0 - $sram_height}]
    }

    # Only 11 of the SRAM's 344 pins can reach the track grid, so it is placed
    # exactly and keeps its slot at 60 um
    place_macro -macro_name $name -location [list [snap $sram_x 0.01] [snap $sram_y 0.01]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
}

if {$placed != 8} { error "top_macros: placed $placed SRAMs, expected 8" }
puts [format "top_macros: partitions %.2f x %.2f um, spine centre at y = %.2f um" $width $height $spine_centre]
