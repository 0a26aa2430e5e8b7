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

# Broadcast copies
# Each partition's broadcast register is a copy of its own, placed in front
# of the partition. The four copies have equal inputs, so opt_merge would
# leave one copy to drive all four partitions across the die. The keep
# attribute on the signals does not reach their flip-flops, so it is set here.
select -set copies {olt_sample_broadcast*/t:$dff} {olt_sample_broadcast*/t:$aldff} {olt_sample_broadcast*/t:$adff}
select -assert-min 15 @copies
setattr -set keep 1 @copies
