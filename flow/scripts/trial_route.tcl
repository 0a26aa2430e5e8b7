# ============================================================================
# trial_route.tcl : global route of a placed level, for congestion
# ============================================================================

# No clock tree exists yet, so the figures judge the floorplan and the pins,
# not the final routing.

foreach library $::env(OLT_LIBS) {
    read_liberty $library
}
read_db $::env(OLT_ODB)

# A level may bring its own layer range and reserves
if {[info exists ::env(OLT_FASTROUTE)]} {
    source $::env(OLT_FASTROUTE)
} else {
    source [file join [file dirname [info script]] fastroute.tcl]
}
global_route -allow_congestion -verbose -congestion_report_file $::env(OLT_REPORT)
