# ============================================================================
# dont_use.tcl  Library cells outside a spare-cell plan
# ============================================================================
# usage: tclsh flow/spares/dont_use.tcl PLAN LIBERTY

source [lindex $argv 0]
set types [dict keys $spare_cluster]

set liberty [open [lindex $argv 1]]
set cells {}
foreach line [split [read $liberty] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell] && $cell ni $types} {
        lappend cells $cell
    }
}
close $liberty
puts $cells
