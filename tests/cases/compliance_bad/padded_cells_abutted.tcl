# ============================================================================
# padded_cells_abutted.tcl  Abuts two padded cells in one row
# ============================================================================
# usage: tclsh padded_cells_abutted.tcl IN.def OUT.def RULES.tcl CELL.lef

lassign $argv in_def out_def rules cell_lef
source $rules

# Master widths and spacer masters from the cell LEF
set widths {}
set spacers {}
set in [open $cell_lef]
set macro ""
while {[gets $in line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        continue
    }
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY} $line -> width] && $macro ne ""} {
        dict set widths $macro [expr {round($width * 1000)}]
    }
    if {[regexp {^\s*CLASS\s+CORE\s+SPACER} $line]} {
        dict set spacers $macro 1
    }
}
close $in

# Placed cells by row: {x name master line_number}
set lines {}
set in [open $in_def]
while {[gets $in line] >= 0} {
    lappend lines $line
}
close $in
set rows {}
set section ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> name]} {
        set section $name
    }
    if {$section eq "COMPONENTS"
        && [regexp {^\s+- (\S+) (\S+) .*\+ PLACED \( (\d+) (\d+) \)} $line -> name master x y]
        && ![dict exists $spacers $master]} {
        dict lappend rows $y [list $x $name $master $index]
    }
}

# The closest pair of padded cells with only spacers between them: the
# right one is moved left until it touches the left one.
set best ""
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
        lassign $left lx lname lmaster
        lassign $right rx rname rmaster
        if {$lmaster ni $::rules_padded_masters || $rmaster ni $::rules_padded_masters} {
            continue
        }
        set gap [expr {$rx - $lx - [dict get $widths $lmaster]}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $left $right]
        }
    }
}
if {$best eq ""} {
    puts stderr "padded_cells_abutted: no two padded cells share a row"
    exit 1
}
lassign $best gap left right
lassign $left lx lname lmaster
lassign $right rx rname rmaster rindex
set x [expr {$lx + [dict get $widths $lmaster]}]
lset lines $rindex [regsub {\+ PLACED \( \d+ } [lindex $lines $rindex] "+ PLACED ( $x "]
puts stderr "padded_cells_abutted: $rname ($rmaster) moved from x $rx to $x against $lname ($lmaster), gap was $gap"

set out [open $out_def w]
foreach line $lines {
    puts $out $line
}
close $out
