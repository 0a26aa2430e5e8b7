# ============================================================================
# views_write.tcl : one corner's Liberty view of a routed level
# ============================================================================

set level   $::env(OLT_LEVEL)
set corner  $::env(OLT_CORNER)
set views   $::env(OLT_VIEWS)
set work    $views/work
file mkdir $work

foreach library $::env(OLT_LIBS) { read_liberty $library }
read_db $::env(OLT_ODB)

proc ns {seconds} { return [format %.4f [expr {$seconds * 1e9}]] }

# ----------------------------------------------------------------------------
# Constraints without a port driver
# ----------------------------------------------------------------------------

# The view's arcs must start at the pin, so the SDC is read without its
# driving cell. write_timing_model would otherwise add the clk port's driver
# to every arc. The top's SDC sets its drivers without the guard that the
# partition's has, so the line is taken out of a copy.
set channel  [open $::env(OLT_SDC)]
set original [read $channel]
close $channel
regsub -all -line {^(\s*)set_driving_cell\s.*$} $original {\1# driver left out for the timing view} text
set sdc $work/${level}_func_${corner}.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

# The SDC is read ahead of the extraction here, so that write_timing_model
# can set the SDC's loads aside. Read after it, they stay in every output arc.
# The anchors that at_mean_arrival picks this way are not at the extracted
# mean, and the port budgets are therefore timed in views_ports.tcl.
set ::olt_timing_view  1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

read_spef $::env(OLT_SPEF)

# Transitions of the SDC's drivers
set channel [open $work/${level}_${corner}_transitions.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 3} continue
    lassign $line name rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
}
close $channel

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set lib_name ${level}_$corner
write_timing_model -library_name $lib_name -cell_name $level $work/$lib_name.lib

# ----------------------------------------------------------------------------
# On-chip variation inside the block
# ----------------------------------------------------------------------------

# write_timing_model ignores derates, so its setup and hold arcs are nominal
# and read up to 5% of the insertion delay optimistic. A receiver's derates
# reach the view's clock-to-output arcs but never its checks, so each input
# pin's check is raised by what the block's own derates cost its worst path.
# Input timing is {slack arrival} at the port for max and min.
proc input_timing {port side} {
    set worst ""
    foreach end [find_timing_paths -from $port -path_delay $side -sort_by_slack -group_path_count 1] {
        if {[$end is_unconstrained] || [$end is_path_delay]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { return {} }
    set start [[$worst path] start_path]
    if {[get_full_name [$start pin]] ne [get_full_name $port]} {
        error "views_write: the worst path from [get_full_name $port] starts at [get_full_name [$start pin]]"
    }
    return [list [$worst slack] [$start arrival]]
}

set inputs {}
foreach port [all_inputs] {
    if {![llength [get_clocks -quiet [get_full_name $port]]]} { lappend inputs $port }
}

set derated {}
foreach port $inputs {
    foreach side {max min} { dict set derated [get_full_name $port] $side [input_timing $port $side] }
}

set derate_lines [regexp -all -inline -line {^\s*set_timing_derate\s.*$} $original]
if {![llength $derate_lines]} { error "views_write: $::env(OLT_SDC) sets no derates" }
foreach side {early late} {
    foreach kind {cell_delay net_delay} { set_timing_derate -$side 1.0 -$kind }
}
set nominal {}
foreach port $inputs {
    foreach side {max min} { dict set nominal [get_full_name $port] $side [input_timing $port $side] }
}
foreach line $derate_lines { eval [string trim $line] }

# Setup margin (slack plus arrival, nominal less derated), and hold margin
# (arrival less slack, derated less nominal), in ns
set margins {}
set channel [open $work/${lib_name}_margins.txt w]
dict for {name sides} $derated {
    foreach side {max min} {
        set with    [dict get $sides $side]
        set without [dict get $nominal $name $side]
        if {![llength $with] || ![llength $without]} continue
        lassign $with    slack arrival
        lassign $without nominal_slack nominal_arrival
        if {$side eq "max"} {
            set margin [expr {($nominal_slack + $nominal_arrival) - ($slack + $arrival)}]
        } else {
            set margin [expr {($arrival - $slack) - ($nominal_arrival - $nominal_slack)}]
        }
        set margin [expr {max(0.0, $margin * 1e9)}]
        dict set margins $name [expr {$side eq "max" ? "setup_rising" : "hold_rising"}] $margin
        puts $channel [format "%-20s %-3s %.4f" $name $side $margin]
    }
}
close $channel

# ----------------------------------------------------------------------------
# View with its margins and header
# ----------------------------------------------------------------------------

set header "Timing view of $level at the $corner corner, functional mode, from sign-off's extraction, with the block's 5% OCV in its checks."
if {[info exists ::env(OLT_RUN)] && $::env(OLT_RUN) ne ""} {
    append header " Run $::env(OLT_RUN)."
}
if {[info exists ::env(OLT_ESTIMATE)] && $::env(OLT_ESTIMATE) ne ""} {
    append header " Estimate: $::env(OLT_ESTIMATE)"
}

set channel [open $work/$lib_name.lib]
set lines   [split [read $channel] \n]
close $channel

set pin    ""
set check  ""
set raised 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*comment\s*:} $line]} {
        set line "  comment : \"$header\" ;"
    } elseif {[regexp {^\s*pin\("?([^"\)]+)"?\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        set check $type
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]
              && [dict exists $margins $pin $check]} {
        set margin [dict get $margins $pin $check]
        set line $head[join [lmap value [split $numbers ,] { format %.5f [expr {$value + $margin}] }] ,]$tail
        incr raised
    }
    lappend edited $line
}
if {![string match "*comment : \"$header\"*" [join $edited \n]]} {
    error "views_write: no comment attribute in the model written for $lib_name"
}
set channel [open $views/$lib_name.lib w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "views_write: $raised check values raised for the block's OCV"

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# The clock's mean arrival at the registers from the pin, as the view sees
# it, beside the mean with drivers that views_ports.tcl wrote
set channel [open $views/${level}_${corner}_clock.txt a]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $channel [format "mean_arrival_pin %-8s %.4f" $name [mean_clock_arrival $name]]
}
close $channel
report_clock_latency > $work/${lib_name}_latency.rpt

report_worst_slack -max
report_worst_slack -min
