# ============================================================================
# views_ports.tcl : one corner's port timing for the view read-back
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
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------

# The extraction is read ahead of the SDC, so that at_mean_arrival anchors
# the budgets at the register nearest the extracted mean. Read the other way
# round, it picks the register from unextracted arrivals (0.2 ns off the mean
# on the top), and the drivers' loads are dropped once the model is written.
read_spef $::env(OLT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OLT_SDC)
set_propagated_clock [all_clocks]

set inputs {}
foreach port [all_inputs] {
    if {![llength [get_clocks -quiet [get_full_name $port]]]} { lappend inputs $port }
}

# ----------------------------------------------------------------------------
# Port budgets and slack
# ----------------------------------------------------------------------------

# Each port's budget, anchored at the reference register's early or late
# clock arrival, is written as a delay from the clock edge at the clk pin.
# The read-back sets exactly these delays on the view.
set table [open $views/${level}_${corner}_ports.txt w]
puts $table "# port  direction  clock  side  slack (ns)  delay from the clock pin (ns)"
foreach port [concat $inputs [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -sort_by_slack -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -sort_by_slack -group_path_count 1]
        }
        set worst ""
        foreach end $ends {
            if {[$end is_unconstrained] || [$end is_path_delay]} continue
            if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
        }
        if {$worst eq ""} continue
        if {$direction eq "input"} {
            set delay [ns [[[$worst path] start_path] arrival]]
        } else {
            if {![$worst is_output_delay]} continue
            set margin [$worst margin]
            if {$side eq "min"} { set margin [expr {-$margin}] }
            set delay [ns [expr {$margin - [[$worst target_clk_path] arrival]}]]
        }
        set clock [get_name [$worst target_clk]]
        puts $table [format "%-20s %-6s %-8s %-3s %9s %9s" $name $direction $clock $side [ns [$worst slack]] $delay]
    }
}
close $table

# ----------------------------------------------------------------------------
# Input transitions for the model
# ----------------------------------------------------------------------------

# The model's checks and clock arcs are scalars, taken at the transition
# that each pin sees while it is written. views_write.tcl writes it at the
# transitions that the SDC's drivers give here, clocks included.
set channel [open $work/${level}_${corner}_transitions.txt w]
foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set rise [sta::time_sta_ui [$vertex slew rise max]]
    set fall [sta::time_sta_ui [$vertex slew fall max]]
    puts $channel [format "%-20s %.4f %.4f" [get_full_name $port] $rise $fall]
}
close $channel

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

set channel [open $views/${level}_${corner}_clock.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $channel [format "mean_arrival     %-8s %.4f" $name [mean_clock_arrival $name]]
}
close $channel
