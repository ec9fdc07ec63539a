# ============================================================================
# trunk_on_metal3.tcl  Moves a clock trunk segment down to Metal3
# ============================================================================
# usage: tclsh trunk_on_metal3.tcl IN.def OUT.def

lassign $argv in_def out_def

set in [open $in_def]
set out [open $out_def w]
set section ""
set trunk 0
set done 0
while {[gets $in line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS)} $line -> name]} {
        set section $name
    }
    if {$section eq "NETS" && [regexp {^    - } $line]} {
        set trunk 0
    }
    if {[string match "*NONDEFAULTRULE clock_trunk*" $line]} {
        set trunk 1
    }

    # The first vertical Metal4 trunk segment of 10 um or more, away from
    # any pin
    if {!$done && $trunk
        && [regexp {^(\s+NEW )Metal4( \( (\d+) (\d+) \) \( \* (\d+) \).*)$} $line -> head tail x y1 y2]
        && abs($y2 - $y1) >= 10000} {
        set line "${head}Metal3$tail"
        puts stderr "trunk_on_metal3: Metal4 trunk wire at x $x from y $y1 to $y2 moved to Metal3"
        set done 1
    }
    puts $out $line
}
close $in
close $out
exit [expr {!$done}]
