# ============================================================================
# pin_rows.tcl : pin lists and rows for the pin scripts
# ============================================================================

# Port names matching each pattern in turn, bus bits in ascending order
proc port_list {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list $index $name]
        }
        if {![llength $bits]} { error "pin_rows: no port matches $pattern" }
        lappend names {*}[lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    }
    return $names
}

# Places names one pitch apart along an edge, starting one pitch from the
# anchor and moving by the sign of step. Vertical edges (west, east) step in y.
proc place_row {names edge layer anchor step {size ""}} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    if {$size eq ""} {
        set size [expr {$edge in {north south} ? {0.20 0.80} : {0.80 0.20}}]
    }
    set along $anchor
    foreach name $names {
        set along [expr {$along + $step}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    return $along
}
