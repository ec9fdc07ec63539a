# ============================================================================
# current_over_limit.tcl  Raises the largest supply current tenfold
# ============================================================================
# usage: tclsh current_over_limit.tcl IN.csv OUT.csv

lassign $argv in_csv out_csv
set in [open $in_csv]
set lines [split [string trimright [read $in] \n] \n]
close $in

set largest 1
for {set index 2} {$index < [llength $lines]} {incr index} {
    if {[lindex [split [lindex $lines $index] ,] 6] > [lindex [split [lindex $lines $largest] ,] 6]} {
        set largest $index
    }
}
set fields [split [lindex $lines $largest] ,]
lset fields 6 [expr {10 * [lindex $fields 6]}]
lset lines $largest [join $fields ,]
puts stderr "current_over_limit: line [expr {$largest + 1}] now carries [lindex $fields 6] A"

set out [open $out_csv w]
puts $out [join $lines \n]
close $out
