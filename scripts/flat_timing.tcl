# ============================================================================
# flat_timing.tcl : both levels timed flat, one corner and mode
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Development stand-in for the top
# ----------------------------------------------------------------------------

# A netlist and placement-estimated parasitics of a placed top, for runs
# before the top is routed. Runs on them are marked as estimates.
if {[info exists ::env(OLT_ESTIMATE_FROM)]} {
    read_liberty $::env(OLT_CELL_LIB)
    read_liberty $::env(OLT_SRAM_LIB)
    read_db $::env(OLT_ESTIMATE_FROM)
    source $kit/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(OLT_TOP_SPEF)
    write_verilog $::env(OLT_TOP_NETLIST)
    exit 0
}

set corner     $::env(OLT_CORNER)
set mode       $::env(OLT_MODE)
set out        $::env(OLT_OUT)
set estimate   [expr {[info exists ::env(OLT_ESTIMATE)] && $::env(OLT_ESTIMATE) eq "1"}]
set partitions {u_corr0 u_corr1 u_corr2 u_corr3}
set started    [clock seconds]

file mkdir $out
set summary [open $out/summary.txt w]
set verdict PASS

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target(setup_ns)       0.0
set target(hold_ns)        0.0
set target(tap_spread_ns)  0.100
set target(insertion_ns)   4.6
set target(skew_ns)        0.6
set target(hold_share_pct) 8.0
set target(reset_ns)       0.0

if {[info exists ::env(OLT_TARGETS)] && $::env(OLT_TARGETS) ne ""} {
    source $::env(OLT_TARGETS)
}

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------

# Every line of a run on estimated parasitics says so, and the run never passes
proc line {text} {
    if {$::estimate && ![string match RESULT* $text]} { set text "ESTIMATE $text" }
    puts $::summary $text
    flush $::summary
    puts "flat_timing: $text"
}

proc item {name figure limit pass} {
    set word [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} { set ::verdict FAIL }
    line [format "%-4s  %-24s  %10s  %s" $word $name $figure $limit]
}

proc note {name figure {remark ""}} {
    line [string trimright [format "INFO  %-24s  %10s  %s" $name $figure $remark]]
}

proc stop {name text} {
    drop_copies
    line [format "FAIL  %-24s  %s" $name $text]
    line "RESULT ERROR"
    close $::summary
    exit 2
}

# The SPEF copies are as large as their sources
proc drop_copies {} {
    foreach file [glob -nocomplain $::out/top_rest.spef $::out/partition_body.spef $::out/u_corr*.spef] {
        file delete $file
    }
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

line "flat timing of olt_top with olt_corr at $corner, mode $mode"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set cell_lib     $::env(OLT_CELL_LIB)
set sram_lib     $::env(OLT_SRAM_LIB)
set top_netlist  $::env(OLT_TOP_NETLIST)
set corr_netlist $::env(OLT_CORR_NETLIST)
set top_spef     $::env(OLT_TOP_SPEF)
set corr_spef    $::env(OLT_CORR_SPEF)
set sdc          $::env(OLT_ROOT)/constraints/olt_top_$mode.sdc

foreach path [list $cell_lib $sram_lib $top_netlist $corr_netlist $top_spef $corr_spef $sdc] {
    if {![file isfile $path] || [file size $path] == 0} { stop inputs "missing or empty $path" }
}
foreach {name path} [list top_netlist $top_netlist corr_netlist $corr_netlist top_spef $top_spef corr_spef $corr_spef] {
    line [format "INFO  %-24s  %s" $name [file normalize $path]]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $cell_lib
read_liberty $sram_lib

read_verilog $corr_netlist
read_verilog $top_netlist

link_design olt_top

# ----------------------------------------------------------------------------
# Cell area by level
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
array set cells      {olt_top 0 olt_corr 0}
array set area       {olt_top 0.0 olt_corr 0.0}
array set hold_area  {olt_top 0.0 olt_corr 0.0}
array set hold_count {olt_top 0 olt_corr 0}
foreach partition $partitions { set instance_cells($partition) 0 }

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set name  [$inst getName]
    set level olt_top
    if {[regexp {^(u_corr\d+)/} $name -> partition] && [info exists instance_cells($partition)]} {
        set level olt_corr
        incr instance_cells($partition)
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells($level)
    set area($level) [expr {$area($level) + $cell_area}]
    if {[regexp {^hold\d+$} [lindex [split $name /] end]]} {
        incr hold_count($level)
        set hold_area($level) [expr {$hold_area($level) + $cell_area}]
    }
}

foreach partition $partitions {
    if {$instance_cells($partition) == 0} { stop link "$partition holds no cells, so the partition netlist did not link" }
}
note cells_olt_top  $cells(olt_top)
note cells_olt_corr [expr {$cells(olt_corr) / [llength $partitions]}] "per instance"

# ----------------------------------------------------------------------------
# SPEF handling
# ----------------------------------------------------------------------------

# The netlists are linked flat, so each partition's SPEF is copied once for
# every instance with the instance's prefix on its names, and the nets that
# cross a partition edge are joined from both levels' files. Under a
# hierarchical link with read_spef -path, the timer keys a net that enters a
# partition on the top's module net, which no SPEF name reaches, and times it
# without wire.

proc spef_scale {value unit} {
    return [expr {$value * [dict get {FF 1e-3 PF 1.0 NF 1e3 UF 1e6 OHM 1.0 KOHM 1e3 MOHM 1e6} [string toupper $unit]]}]
}

proc spef_split {node} {
    set at [string last : $node]
    if {$at < 0} { return [list $node ""] }
    return [list [string range $node 0 [expr {$at - 1}]] [string range $node [expr {$at + 1}] end]]
}

# A partition's name inside the flat netlist, in a SPEF whose divider is /
proc spef_inner {partition name} {
    return "$partition/[string map [list "\\/" "\\/" / "\\/" | "\\/"] $name]"
}

# A top name in a SPEF whose divider is /
proc spef_outer {name divider} {
    if {$divider eq "/"} { return $name }
    return [string map [list $divider /] $name]
}

# The header, and the nets that touch a port (no instances given) or one of
# the instances, with their names resolved. Every other net goes unchanged
# to the channel rest, headed by the file's own header when asked.
proc spef_read {file instances rest with_head} {
    set header [dict create divider / cscale 1.0 rscale 1.0 head {}]
    set nets   {}
    set inside 0
    set head   {}
    set channel [open $file]
    while {[gets $channel text] >= 0} {
        if {$inside} {
            # Coupling to a partition's port, which the flat netlist cannot
            # name, goes to ground on the other node, as the reader would
            # put it
            if {[string match "\\*CAP*" $text]} { set capacitors 1 }
            if {[string match "\\*RES*" $text]} { set capacitors 0 }
            if {$capacitors && !$keep && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $text -> id first second value]} {
                foreach {node other} [list $second $first $first $second] {
                    lassign [spef_split $node] owner
                    if {[info exists map($owner)]} { set owner $map($owner) }
                    if {[llength $instances] ? $owner in $instances : ![string match {[*]*} $node] && ![string match *:* $node]} {
                        set text "$id $other $value"
                        break
                    }
                }
            }
            lappend body $text
            if {[string match "\\*END*" $text]} {
                if {$keep} {
                    lappend nets $body
                } else {
                    puts $rest [join $body \n]
                }
                set body {}
                set inside 0
            } elseif {[string match "\\*P *" $text] && ![llength $instances]} {
                set keep 1
            } elseif {[string match "\\*I *" $text] && [llength $instances]} {
                lassign [spef_split [lindex [regexp -inline {\S+} [string range $text 3 end]] 0]] owner
                if {[info exists map($owner)]} { set owner $map($owner) }
                if {$owner in $instances} { set keep 1 }
            }
            continue
        }
        if {[string match "\\*D_NET *" $text]} {
            set inside 1
            set keep   0
            set capacitors 0
            set body   [list $text]
            continue
        }
        lappend head $text
        if {$with_head} { puts $rest $text }
        if {[regexp {^\*(\d+)\s+(\S+)} $text -> index name]} {
            set map(*$index) $name
        } elseif {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
            dict set header divider $divider
        } elseif {[regexp {^\*DELIMITER\s+(\S)} $text -> delimiter]} {
            if {$delimiter ne ":"} { error "$file uses $delimiter as its delimiter" }
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
            dict set header cscale [spef_scale $value $unit]
        } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
            dict set header rscale [spef_scale $value $unit]
        }
    }
    close $channel
    dict set header head $head

    # Each kept net as {name {conn lines} {cap lines} {res lines}}, every
    # line a list of tokens
    set resolved {}
    foreach body $nets {
        set section ""
        set conn {}
        set caps {}
        set res  {}
        foreach text $body {
            set tokens [lmap token [regexp -all -inline {\S+} $text] {
                lassign [spef_split $token] owner suffix
                if {[info exists map($owner)]} {
                    set token [expr {$suffix eq "" ? $map($owner) : "$map($owner):$suffix"}]
                }
                set token
            }]
            switch -glob -- [lindex $tokens 0] {
                *D_NET  { set net [lindex $tokens 1] }
                *CONN   { set section conn }
                *CAP    { set section cap }
                *RES    { set section res }
                *END    { set section "" }
                default {
                    switch -- $section {
                        conn { lappend conn $tokens }
                        cap  { lappend caps $tokens }
                        res  { lappend res $tokens }
                    }
                }
            }
        }
        lappend resolved [list $net $conn $caps $res]
    }
    dict set header nets $resolved
    return $header
}

# One instance's copy of the partition SPEF. Its port nets are left to the
# joined file, and their names point at the flat nets, so that coupling to
# them from inside stays on known nets.
proc spef_instance {corr partition outer_names body file} {
    set port_nets {}
    foreach net [dict get $corr nets] { dict set port_nets [lindex $net 0] 1 }
    set channel [open $file w]
    set ports 0
    foreach text [dict get $corr head] {
        if {[regexp {^\*(\d+)\s+(\S+)} $text -> index name]} {
            if {[dict exists $port_nets $name]} {
                if {![dict exists $outer_names $name]} continue
                set text "*$index [dict get $outer_names $name]"
            } else {
                set text "*$index [spef_inner $partition $name]"
            }
        } elseif {[string match "\\*PORTS*" $text]} {
            set ports 1
            continue
        } elseif {[string match "\\**" $text]} {
            set ports 0
            if {[string match "\\*DESIGN *" $text]} { set text "*DESIGN \"olt_top\"" }
            if {[string match "\\*DIVIDER *" $text]} { set text "*DIVIDER /" }
        } elseif {$ports} {
            continue
        }
        puts $channel $text
    }
    set source [open $body]
    fcopy $source $channel
    close $source
    close $channel
}

proc spef_join {top corr partitions file} {
    set top_divider [dict get $top divider]

    foreach net [dict get $corr nets] {
        foreach tokens [lindex $net 1] {
            if {[lindex $tokens 0] eq "*P"} { set port_net([lindex $tokens 1]) $net }
        }
    }

    set channel [open $file w]
    puts $channel "*SPEF \"ieee 1481-1999\""
    puts $channel "*DESIGN \"olt_top\""
    puts $channel "*DATE \"\""
    puts $channel "*VENDOR \"\""
    puts $channel "*PROGRAM \"flat_timing.tcl\""
    puts $channel "*VERSION \"1\""
    puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
    puts $channel "*DIVIDER /"
    puts $channel "*DELIMITER :"
    puts $channel "*BUS_DELIMITER \[ \]"
    puts $channel "*T_UNIT 1 NS"
    puts $channel "*C_UNIT 1 PF"
    puts $channel "*R_UNIT 1 OHM"
    puts $channel "*L_UNIT 1 HENRY"
    puts $channel ""

    set joints  0
    set missing {}
    set outer_names {}
    set partition_pins {}
    foreach net [dict get $top nets] {
        lassign $net top_name conn caps res
        set name [spef_outer $top_name $top_divider]
        set out_conn {}
        set out_caps {}
        set out_res  {}
        set groups   {}

        # Top side, where each partition pin becomes an inner node
        set own {}
        set node_map {}
        set pieces {}
        foreach tokens $conn {
            set node [lindex $tokens 1]
            lassign [spef_split $node] owner pin
            if {[lindex $tokens 0] eq "*I" && $owner in $partitions} {
                set joint "$name:[expr {90000000 + [incr joints]}]"
                dict set node_map $node $joint
                lappend pieces [list [lsearch $partitions $owner] $owner $pin $joint]
            } else {
                lappend out_conn [lreplace $tokens 1 1 [spef_outer $node $top_divider]]
                dict set node_map $node [spef_outer $node $top_divider]
            }
            lappend own $node
        }
        lappend groups [list $own $node_map $caps $res [dict get $top cscale] [dict get $top rscale] $top_name $name 0]

        # Partition side, the port net behind each partition pin
        foreach piece $pieces {
            lassign $piece index partition port joint
            if {![info exists port_net($port)]} {
                lappend missing $partition/$port
                continue
            }
            lassign $port_net($port) inner inner_conn inner_caps inner_res
            dict set outer_names $partition $inner $name
            set own      [list $port]
            set node_map [dict create $port $joint]
            foreach tokens $inner_conn {
                if {[lindex $tokens 0] ne "*I"} continue
                set node [lindex $tokens 1]
                lassign [spef_split $node] owner pin
                set renamed "[spef_inner $partition $owner]:$pin"
                dict set node_map $node $renamed
                lappend partition_pins [list $partition $port "[spef_inner $partition $owner]/$pin"]
                lappend own $node
                lappend out_conn [lreplace $tokens 1 1 $renamed]
            }
            set offset [expr {10000000 * ($index + 1)}]
            lappend groups [list $own $node_map $inner_caps $inner_res [dict get $corr cscale] [dict get $corr rscale] $inner $name $offset]
        }

        # Coupling capacitance goes to ground on the net's own node, as
        # read_spef does without -keep_capacitive_coupling
        set total 0.0
        foreach group $groups {
            lassign $group own node_map group_caps group_res cscale rscale source_name name offset
            set rename [list apply {{node own node_map source_name name offset} {
                if {[dict exists $node_map $node]} { return [dict get $node_map $node] }
                lassign [spef_split $node] owner index
                if {$owner eq $source_name && [string is digit -strict $index]} { return "$name:[expr {$offset + $index}]" }
                return ""
            }}]
            foreach tokens $group_caps {
                set node ""
                foreach candidate [lrange $tokens 1 end-1] {
                    set node [{*}$rename $candidate $own $node_map $source_name $name $offset]
                    if {$node ne ""} break
                }
                if {$node eq ""} continue
                set value [expr {[lindex $tokens end] * $cscale}]
                lappend out_caps [list $node $value]
                set total [expr {$total + $value}]
            }
            foreach tokens $group_res {
                lassign [lrange $tokens 1 3] first second value
                set first  [{*}$rename $first $own $node_map $source_name $name $offset]
                set second [{*}$rename $second $own $node_map $source_name $name $offset]
                if {$first eq "" || $second eq ""} continue
                lappend out_res [list $first $second [expr {$value * $rscale}]]
            }
        }

        puts $channel [format "*D_NET %s %.6g" $name $total]
        puts $channel "*CONN"
        foreach tokens $out_conn { puts $channel [join $tokens] }
        puts $channel "*CAP"
        set count 0
        foreach cap $out_caps { puts $channel [format "%d %s %.6g" [incr count] {*}$cap] }
        puts $channel "*RES"
        set count 0
        foreach resistor $out_res { puts $channel [format "%d %s %s %.6g" [incr count] {*}$resistor] }
        puts $channel "*END"
        puts $channel ""
    }
    close $channel
    return [dict create nets [llength [dict get $top nets]] joints $joints missing $missing \
                outer_names $outer_names partition_pins $partition_pins]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set joining [clock seconds]
set rest [open $out/top_rest.spef w]
set top  [spef_read $top_spef $partitions $rest 1]
close $rest
set rest [open $out/partition_body.spef w]
set corr [spef_read $corr_spef {} $rest 0]
close $rest

if {[file size $out/partition_body.spef] == 0} { stop parasitics "the partition SPEF holds no net besides its port nets" }
set joined [spef_join $top $corr $partitions $out/boundary.spef]
if {[llength [dict get $joined missing]]} {
    stop boundary "no port net in the partition SPEF for [join [dict get $joined missing] {, }]"
}
if {[dict get $joined joints] == 0} { stop boundary "the top SPEF names no partition pin" }
foreach partition $partitions {
    if {![dict exists $joined outer_names $partition]} { stop boundary "the top SPEF names no pin of $partition" }
    spef_instance $corr $partition [dict get $joined outer_names $partition] $out/partition_body.spef $out/$partition.spef
}
note boundary_nets [dict get $joined nets] \
    "[dict get $joined joints] partition pins joined in [expr {[clock seconds] - $joining}] s"

# A name that the netlist lacks is only a warning to read_spef, and costs
# the pin or wire behind it, so any such warning stops the run
utl::teeStringBegin
read_spef $out/top_rest.spef
foreach partition $partitions {
    read_spef $out/$partition.spef
}
read_spef $out/boundary.spef
set spef_log [utl::teeStringEnd]
drop_copies
set unknown [regexp -all -inline {\[WARNING STA-16\d\d\][^\n]*} $spef_log]
if {[llength $unknown]} {
    stop spef_names "[llength $unknown] SPEF names not in the netlists, first: [lindex $unknown 0]"
}

# Drivers without a net, such as the tree's dummy loads, are left out
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set report  [read $channel]
close $channel
if {[regexp -all {Found \d+} $report] != 2} { stop parasitics "cannot read report_parasitic_annotation" }

proc drives_a_load {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { set found 1; break }
    }
    $edges finish
    return $found
}

set unannotated {}
foreach text [split $report \n] {
    if {![regexp {^ (\S.*)$} $text -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
        set pin [sta::get_port_pin_error pin [get_ports $name]]
    }
    if {![llength $pin]} { lappend unannotated $name; continue }
    if {[drives_a_load $pin]} { lappend unannotated $name }
}
if {[llength $unannotated]} {
    stop parasitics "[llength $unannotated] driven nets unannotated, first [lrange $unannotated 0 4] (annotation.rpt)"
}
note unannotated_nets 0
note time_to_parasitics [expr {[clock seconds] - $started}] s

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set hold_tns  [sta::total_negative_slack_cmd min]
if {$setup_wns > 1.0 || $hold_wns > 1.0} { stop constraints "no timed path in mode $mode" }

if {$corner eq "slow"} {
    item setup_wns_ns [ns $setup_wns] ">= $target(setup_ns)" [expr {[ns $setup_wns] >= $target(setup_ns)}]
} else {
    note setup_wns_ns [ns $setup_wns] "not judged at this corner"
}
note setup_tns_ns [ns $setup_tns]
item hold_wns_ns [ns $hold_wns] ">= $target(hold_ns)" [expr {[ns $hold_wns] >= $target(hold_ns)}]
note hold_tns_ns [ns $hold_tns]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/hold.rpt
report_checks -path_delay max -group_path_count 50 -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end > $out/hold_ends.rpt

# Worst endpoints as {slack startpoint endpoint}, worst first over all groups
proc worst_ends {count args} {
    set found {}
    foreach end [sta::find_timing_paths {*}$args -group_path_count $count -sort_by_slack] {
        lappend found [list [ns [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
    return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

proc paths {label ends} {
    foreach end $ends {
        lassign $end slack start finish
        line [format "PATH  %-24s  %10s  %s -> %s" $label $slack $start $finish]
    }
}

# Paths through a partition pin, in either direction
set boundary_pins {}
foreach entry [dict get $joined partition_pins] {
    set pin [get_pins -quiet [lindex $entry 2]]
    if {![llength $pin]} { stop boundary "partition pin [lindex $entry 2] not found in the netlist" }
    lappend boundary_pins $pin
}

foreach {side word} {max setup min hold} {
    report_checks -through $boundary_pins -path_delay $side -group_path_count 5 \
        -format full_clock_expanded -digits 3 > $out/boundary_$word.rpt
    set ends [worst_ends 5 -through $boundary_pins -path_delay $side]
    if {![llength $ends]} { stop boundary "no timed path crosses a partition pin" }
    set worst [lindex $ends 0 0]
    if {$side eq "max" && $corner ne "slow"} {
        note boundary_setup_ns $worst "not judged at this corner"
    } else {
        item boundary_${word}_ns $worst ">= $target(${word}_ns)" [expr {$worst >= $target(${word}_ns)}]
    }
    paths boundary_$word $ends
}

foreach {side word} {max setup min hold} {
    paths worst_$word [worst_ends 5 -path_delay $side]
}

# ----------------------------------------------------------------------------
# Reset assertion
# ----------------------------------------------------------------------------

# Each domain's reset is asserted from a clock edge, so a register's clear
# reaches the SRAM pins and the block's outputs along a path that can be
# timed. Sign-off times recovery and removal at the clear pins but no path
# through a clear, so these paths are timed here with the clear arcs on.
if {$mode eq "func"} {
    set clear_pins [get_pins -quiet -hierarchical */RESET_B]
    set reset_ends [get_ports -quiet {rec_* reg_ack reg_rdata*}]
    foreach pin [get_pins -quiet u_slice*/u_*_sram/u_macro/A_*] {
        if {[get_property $pin direction] eq "input" && [regexp {^A_(MEN|WEN|REN|ADDR|DIN)} [get_property $pin lib_pin_name]]} {
            lappend reset_ends $pin
        }
    }
    # The register window's read latch and write buffer have no reset and
    # keep their contents through a core reset (interface document,
    # section 4.4), so what their D pins take at the next edge is kept
    set kept {}
    foreach cell [get_cells -quiet {u_reg_core/read_latch* u_reg_core/write_buffer*}] {
        lappend kept {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
    if {[llength $kept] != 64} { stop reset "[llength $kept] read latch and write buffer D pins found, 64 expected" }
    lappend reset_ends {*}$kept
    if {![llength $clear_pins]} { stop reset "no register clear pin (RESET_B) found" }
    if {[llength $reset_ends] < 40} { stop reset "SRAM input pins or block outputs not found" }

    set sta_preset_clear_arcs_enabled 1
    foreach {side word} {max setup min hold} {
        report_checks -through $clear_pins -to $reset_ends -path_delay $side -group_path_count 5 \
            -format full_clock_expanded -digits 3 > $out/reset_$word.rpt
        set ends [worst_ends 5 -through $clear_pins -to $reset_ends -path_delay $side]
        if {![llength $ends]} { stop reset "no timed path through a clear pin reaches an SRAM pin or output" }
        set worst [lindex $ends 0 0]
        if {$side eq "max" && $corner ne "slow"} {
            note reset_setup_ns $worst "not judged at this corner"
        } else {
            item reset_${word}_ns $worst ">= $target(reset_ns)" [expr {$worst >= $target(reset_ns)}]
        }
        paths reset_$word $ends
    }
    set sta_preset_clear_arcs_enabled 0
}

# ----------------------------------------------------------------------------
# Slack by port budget
# ----------------------------------------------------------------------------

# The worst setup and hold slack of each group of ports whose budget the
# SDCs give: partition ports by the paths through their pins inside the
# four instances, top ports by the paths from or to them. Written to
# budgets.txt and not judged: the slack items above judge every path. A
# group that names no pin stops the session, since its row would be empty.
# Each entry: name, modes, kind (corr: partition port glob; from or to:
# top port names or globs).
set budget_groups {
    corr_smp            {func}       corr {smp_*}
    corr_cmd            {func}       corr {cmd_*}
    corr_rst_n          {func}       corr {rst_n}
    corr_dmp            {func}       corr {dmp_*}
    corr_scan_in        {func shift} corr {scan_in*}
    corr_scan_out       {func shift} corr {scan_out*}
    top_smp             {func}       from {smp_*}
    top_rec             {func}       to   {rec_*}
    top_reg_in          {func}       from {reg_req reg_write reg_addr* reg_wdata*}
    top_reg_out         {func}       to   {reg_rdata* reg_ack}
    top_scan_in_0_2     {func shift} from {scan_in[0] scan_in[1] scan_in[2]}
    top_scan_out_0_2    {func shift} to   {scan_out[0] scan_out[1] scan_out[2]}
    top_scan_in_3       {func shift} from {scan_in[3]}
    top_scan_out_3      {func shift} to   {scan_out[3]}
    top_scan_in_4_19    {func shift} from {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
    top_scan_out_4_19   {func shift} to   {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
}
if {[info exists ::env(OLT_BUDGETS)] && $::env(OLT_BUDGETS) ne ""} {
    source $::env(OLT_BUDGETS)
}

set budget_report [open $out/budgets.txt w]
puts $budget_report [format "# flat timing at %s, mode %s: worst slack in ns by budget group" $corner $mode]
puts $budget_report [format "%-20s %9s %9s  %s" group setup hold "worst setup path; worst hold path"]
foreach {group modes kind names} $budget_groups {
    if {[lsearch -exact $modes $mode] < 0} continue
    if {$kind eq "corr"} {
        set pins {}
        foreach entry [dict get $joined partition_pins] {
            lassign $entry owner port name
            foreach pattern $names {
                if {[string match $pattern $port]} { lappend pins [get_pins $name]; break }
            }
        }
        if {![llength $pins]} { stop budgets "group $group names no partition pin ($names)" }
        set select [list -through $pins]
    } else {
        set ports {}
        foreach pattern $names { lappend ports {*}[get_ports -quiet $pattern] }
        if {![llength $ports]} { stop budgets "group $group names no top port ($names)" }
        set select [list -$kind $ports]
    }
    set figures {}
    set ends {}
    foreach side {max min} {
        set worst [lindex [worst_ends 1 {*}$select -path_delay $side] 0]
        if {[llength $worst]} {
            lassign $worst slack start finish
            lappend figures $slack
            lappend ends "$start -> $finish"
        } else {
            lappend figures none
            lappend ends none
        }
    }
    puts $budget_report [format "%-20s %9s %9s  %s; %s" $group {*}$figures {*}$ends]
    note budget_$group [lindex $figures 0] "setup; hold [lindex $figures 1] (budgets.txt)"
}
close $budget_report

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e9}]
}

if {$mode eq "func"} {
    set clock_report [open $out/clock.rpt w]

    # Partition taps, taken at the cells that the clk pin drives inside
    set taps {}
    foreach partition $partitions {
        set tap ""
        foreach entry [dict get $joined partition_pins] {
            lassign $entry owner port name
            if {$owner ne $partition || $port ne "clk"} continue
            set arrival [late_arrival [get_pins $name]]
            if {$arrival ne "" && ($tap eq "" || $arrival > $tap)} { set tap $arrival }
        }
        if {$tap eq ""} { stop clock "no clocked cell behind $partition/clk" }
        lappend taps $tap
        puts $clock_report [format "tap      %-12s %8.3f ns" $partition/clk $tap]
        note tap_$partition [format %.3f $tap] ns
    }
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    item tap_spread_ns [format %.3f $spread] "<= $target(tap_spread_ns)" [expr {$spread <= $target(tap_spread_ns)}]

    # Every clk sink at both levels. Clock gates pass the clock on and are
    # no sinks.
    set arrivals(olt_top)  {}
    set arrivals(olt_corr) {}
    set arrivals(sram)     {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [late_arrival $pin]
        if {$arrival eq ""} continue
        set name [get_full_name $pin]
        if {[string match *A_CLK $name]} {
            lappend arrivals(sram) $arrival
            lappend sram_pins [list $name $arrival]
        } elseif {[regexp {^u_corr\d+/} $name]} {
            lappend arrivals(olt_corr) $arrival
        } else {
            lappend arrivals(olt_top) $arrival
        }
    }
    foreach level {olt_top olt_corr sram} {
        if {![llength $arrivals($level)]} { stop clock "no clk sink found for $level" }
    }
    note clk_sinks [expr {[llength $arrivals(olt_top)] + [llength $arrivals(olt_corr)] + [llength $arrivals(sram)]}] \
        "[llength $arrivals(sram)] of them SRAM clock pins"

    # Insertion delay from the clk port, both levels
    set top_latest  [tcl::mathfunc::max {*}$arrivals(olt_top) {*}$arrivals(sram)]
    set corr_latest [tcl::mathfunc::max {*}$arrivals(olt_corr)]
    item insertion_olt_top_ns  [format %.3f $top_latest]  "<= $target(insertion_ns)" [expr {$top_latest <= $target(insertion_ns)}]
    item insertion_olt_corr_ns [format %.3f $corr_latest] "<= $target(insertion_ns)" [expr {$corr_latest <= $target(insertion_ns)}]

    # The skew target is judged on the spread of late arrivals over every
    # sink, SRAM pins included. The SRAM leaf is built early on purpose, so
    # its lead and the spread without it are given beside.
    set registers [concat $arrivals(olt_top) $arrivals(olt_corr)]
    set everything [concat $registers $arrivals(sram)]
    set spread_all [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
    set spread_registers [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    item clock_skew_ns [format %.3f $spread_all] "<= $target(skew_ns)" [expr {$spread_all <= $target(skew_ns)}]
    note skew_without_sram_ns [format %.3f $spread_registers]
    note register_mean_ns [format %.3f $mean] "both levels, the set whose mean the SDC's port budgets follow here"
    note register_mean_olt_top_ns [format %.3f [expr {[tcl::mathop::+ {*}$arrivals(olt_top)] / [llength $arrivals(olt_top)]}]] \
        "the top's registers alone, as in its own sign-off run"
    set leads {}
    foreach entry [lsort -index 0 $sram_pins] {
        lassign $entry name arrival
        lappend leads [expr {$mean - $arrival}]
        puts $clock_report [format "sram     %-44s %8.3f ns  lead %6.3f ns" $name $arrival [expr {$mean - $arrival}]]
    }
    note sram_lead_ns [format "%.3f" [tcl::mathfunc::max {*}$leads]] \
        [format "largest lead on the register mean, smallest %.3f" [tcl::mathfunc::min {*}$leads]]
    foreach level {olt_top olt_corr} {
        puts $clock_report [format "%-8s %6d sinks  earliest %8.3f  latest %8.3f ns" $level [llength $arrivals($level)] \
            [tcl::mathfunc::min {*}$arrivals($level)] [tcl::mathfunc::max {*}$arrivals($level)]]
    }
    close $clock_report

    # OpenSTA's own figure counts the derates and the uncertainty between
    # launch and capture, so it reads larger than the arrival spread. Its
    # -clocks option fails in this release, so every clock is reported and
    # the block of clk is picked out.
    report_clock_skew -digits 3 > $out/clock_skew.rpt
    set channel [open $out/clock_skew.rpt]
    set sta_skew none
    set in_clk 0
    foreach text [split [read $channel] \n] {
        if {[regexp {^Clock (\S+)} $text -> clock]} { set in_clk [expr {$clock eq "clk"}] }
        if {$in_clk && [regexp {(-?[\d.]+) setup skew} $text -> sta_skew]} break
    }
    close $channel
    note report_clock_skew_ns $sta_skew "not judged, see clock_skew.rpt"

    # ------------------------------------------------------------------------
    # Hold buffers
    # ------------------------------------------------------------------------

    foreach level {olt_top olt_corr} {
        set share [expr {100.0 * $hold_area($level) / $area($level)}]
        item hold_share_${level}_pct [format %.2f $share] "< $target(hold_share_pct)" [expr {$share < $target(hold_share_pct)}]
        note hold_cells_$level $hold_count($level) [format "%.0f of %.0f um2" $hold_area($level) $area($level)]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

note runtime [expr {[clock seconds] - $started}] s
if {$estimate} {
    line "RESULT ESTIMATE"
    close $summary
    exit 3
}
line "RESULT $verdict"
close $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
