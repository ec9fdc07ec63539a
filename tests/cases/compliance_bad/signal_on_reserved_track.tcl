# ============================================================================
# signal_on_reserved_track.tcl  Moves a signal wire onto a reserved track
# ============================================================================
# usage: tclsh signal_on_reserved_track.tcl IN.def OUT.def RULES.tcl

lassign $argv in_def out_def rules
source $rules
set period [expr {round($::rules_reserved_period * 1000)}]
set offset [expr {round($::rules_metal5_offset * 1000)}]

set in [open $in_def]
set out [open $out_def w]
set section ""
set kind ""
set done 0
while {[gets $in line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS)} $line -> name]} {
        set section $name
    }
    if {$section eq "NETS" && [regexp {^    - } $line]} {
        set kind signal
    }
    if {[string match "*+ USE CLOCK*" $line]} {
        set kind clock
    }

    # The first horizontal Metal5 segment of 5 um or more on a signal net
    if {!$done && $section eq "NETS" && $kind eq "signal"
        && [regexp {^(\s+(?:NEW|\+ ROUTED) Metal5 \( )(\d+) (\d+)( \) \( )(\d+)( \* \).*)$} $line -> head x1 y mid x2 tail]
        && abs($x2 - $x1) >= 5000} {
        set track [expr {$offset + round(double($y - $offset) / $period) * $period}]
        set line "$head$x1 $track$mid$x2$tail"
        puts stderr "signal_on_reserved_track: Metal5 wire from ($x1 $y) to ($x2 $y) moved to y $track"
        set done 1
    }
    puts $out $line
}
close $in
close $out
exit [expr {!$done}]
