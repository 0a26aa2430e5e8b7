# ============================================================================
# top_canonicalize.tcl : strip parameters from the hardened partitions
# ============================================================================

# The front end hands every black-boxed olt_corr instance the partition's
# local parameters and generate indices, which the timer's netlist reader
# refuses on a cell without parameters. The Liberty view has none, so they go.
set listing [tee -q -s result.string dump t:olt_corr]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $listing] {
    setparam -unset $name t:olt_corr
}
