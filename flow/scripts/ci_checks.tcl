# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed level
# ============================================================================

# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply. OLT_ODB names the database and
# OLT_SDC one mode's file, so each mode runs in a session of its own.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach library $::env(OLT_LIBS) {
    read_liberty $library
}
read_db $::env(OLT_ODB)
source $kit/setRC.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed measured} {
    upvar failures failures
    puts [format "%-4s  %-40s %s" [expr {$passed ? "pass" : "FAIL"}] $name $measured]
    if {!$passed} { incr failures }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set mode [file rootname [file tail $::env(OLT_SDC)]]
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(OLT_SDC)} message]
set log [sta::redirect_string_end]
set unmatched [regexp -all -line -nocase {warning.*(not found|matches nothing|no objects)} $log]
verdict "$mode read" [expr {!$read_failed}] [expr {$read_failed ? $message : "read"}]
verdict "$mode names that match nothing" [expr {$unmatched == 0}] "$unmatched warnings"

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set log [sta::redirect_string_end]
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $log -> count
verdict "$mode unconstrained endpoints" [expr {$count == 0}] "$count"
if {$count} { puts [string range $log 0 2000] }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}

set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    if {![$inst isPlaced] || !$inside || !$on_grid} { lappend illegal [$inst getName] }
    foreach other $macros {
        if {$other eq $inst} break
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] over [$other getName]"
        }
    }
}
verdict "macros placed, inside, on grid, apart" [expr {![llength $illegal]}] \
    "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 2]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Buffers from placement join the supplies only at the flow's end, so the
# stored connection rules are applied first. A pin that no rule reaches stays
# open and fails. The grid is checked without the unlegalized cells.
global_connect

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
verdict "supply pins on a net" [expr {![llength $floating]}] "[llength $floating] open [lrange $floating 0 2]"

foreach net {VDD VSS} {
    set broken [catch {check_power_grid -net $net -floorplanning -error_file /dev/null} message]
    verdict "$net grid connected" [expr {!$broken}] [expr {$broken ? [lindex [split $message \n] 0] : "connected"}]
}

puts "ci_checks: $failures failed"
exit [expr {$failures ? 1 : 0}]
