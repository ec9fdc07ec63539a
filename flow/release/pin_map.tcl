# ============================================================================
# pin_map.tcl  Pin map table of the top from its routed DEF
# ============================================================================
# Environment: DEF, OUT (a reStructuredText file for the datasheet)

proc fail {message} {
    puts stderr "pin_map: ERROR: $message"
    exit 1
}

foreach name {DEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "environment variable $name is not set"
    }
}
set def_path $::env(DEF)
if {![file isfile $def_path]} {
    fail "no DEF $def_path"
}

# ----------------------------------------------------------------------------
# Header and PINS section
# ----------------------------------------------------------------------------
set file [open $def_path]
set units ""
set die ""
set design ""
set statements {}
set statement ""
set in_pins 0
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {!$in_pins} {
        if {[regexp {^DESIGN\s+(\S+)\s*;} $line -> design]} {
        } elseif {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)\s*;} $line -> units]} {
        } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
        } elseif {[string match "PINS *" $line]} {
            set in_pins 1
        }
        continue
    }
    if {$line eq "END PINS"} {
        break
    }
    append statement " $line"
    if {[string match "*;" $line]} {
        lappend statements $statement
        set statement ""
    }
}
close $file
if {$units eq "" || $die eq "" || !$in_pins || [llength $statements] == 0} {
    fail "$def_path has no UNITS, DIEAREA or PINS section"
}
if {[llength $die] != 4} {
    fail "$def_path has a DIEAREA that is not a rectangle"
}
lassign $die die_x1 die_y1 die_x2 die_y2

proc microns {value} {
    format %.2f [expr {double($value) / $::units}]
}

# A rectangle of a pin shape placed at (x, y) in orientation N, S, FN or FS
proc place_rect {rect x y orient} {
    lassign $rect x1 y1 x2 y2
    switch -- $orient {
        N  { set corners [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
        S  { set corners [list [expr {$x - $x1}] [expr {$y - $y1}] [expr {$x - $x2}] [expr {$y - $y2}]] }
        FN { set corners [list [expr {$x - $x1}] [expr {$y + $y1}] [expr {$x - $x2}] [expr {$y + $y2}]] }
        FS { set corners [list [expr {$x + $x1}] [expr {$y - $y1}] [expr {$x + $x2}] [expr {$y - $y2}]] }
        default { fail "pin orientation $orient is not handled" }
    }
    lassign $corners a b c d
    list [expr {min($a, $c)}] [expr {min($b, $d)}] [expr {max($a, $c)}] [expr {max($b, $d)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin gets its direction, use and placed shapes, port by port.
set pins {}
foreach statement $statements {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    if {[lindex $tokens 0] ne "-"} {
        fail "unread PINS statement: [string range $statement 0 80]"
    }
    set name [lindex $tokens 1]
    set direction INPUT
    set use SIGNAL
    set ports {}
    set rects {}
    set placed 0
    for {set i 2} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        switch -- $token {
            DIRECTION { set direction [lindex $tokens [incr i]] }
            USE       { set use [lindex $tokens [incr i]] }
            PORT {
                if {[llength $rects]} {
                    fail "pin $name has a port without a placement"
                }
            }
            LAYER {
                set layer [lindex $tokens [incr i]]
                while {[lindex $tokens $i+1] ni {(}} {
                    incr i
                }
                lassign [lrange $tokens $i+1 $i+8] open1 x1 y1 close1 open2 x2 y2 close2
                lappend rects [list $layer [list $x1 $y1 $x2 $y2]]
                incr i 8
            }
            FIXED - PLACED - COVER {
                lassign [lrange $tokens $i+1 $i+5] open x y close orient
                foreach item $rects {
                    lassign $item layer rect
                    lappend ports [list $layer [place_rect $rect $x $y $orient]]
                }
                set rects {}
                set placed 1
                incr i 5
            }
        }
    }
    if {!$placed || [llength $rects]} {
        fail "pin $name is not placed"
    }
    dict set pins $name [dict create direction $direction use $use shapes $ports]
}

# Edge that a shape touches, and its position along that edge
proc edge_of {rect} {
    lassign $rect x1 y1 x2 y2
    if {$x1 == $::die_x1} { return [list west  [expr {($y1 + $y2) / 2}]] }
    if {$x2 == $::die_x2} { return [list east  [expr {($y1 + $y2) / 2}]] }
    if {$y2 == $::die_y2} { return [list north [expr {($x1 + $x2) / 2}]] }
    if {$y1 == $::die_y1} { return [list south [expr {($x1 + $x2) / 2}]] }
    return [list inside [expr {($y1 + $y2) / 2}]]
}

# ----------------------------------------------------------------------------
# Signal pins, one row per bus
# ----------------------------------------------------------------------------
set buses {}
set sizes {}
dict for {name pin} $pins {
    if {[dict get $pin use] in {POWER GROUND}} {
        continue
    }
    set shapes [dict get $pin shapes]
    if {[llength $shapes] != 1} {
        fail "signal pin $name has [llength $shapes] shapes"
    }
    lassign [lindex $shapes 0] layer rect
    lassign [edge_of $rect] edge position
    lassign $rect x1 y1 x2 y2
    dict incr sizes "$layer [microns [expr {$x2 - $x1}]] x [microns [expr {$y2 - $y1}]] um"
    set bit ""
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
    }
    dict lappend buses $bus [list $bit [dict get $pin direction] $edge $layer $position]
}

set rows {}
set uneven {}
dict for {bus bits} $buses {
    if {[llength $bits] > 1} {
        set bits [lsort -integer -decreasing -index 0 $bits]
    }
    set edges     [lsort -unique [lmap bit $bits { lindex $bit 2 }]]
    set layers    [lsort -unique [lmap bit $bits { lindex $bit 3 }]]
    set positions [lmap bit $bits { lindex $bit 4 }]
    set direction [string tolower [lindex $bits 0 1]]
    set label $bus
    if {[lindex $bits 0 0] ne ""} {
        set label "$bus\[[lindex $bits 0 0]:[lindex $bits end 0]\]"
    }
    set first [lindex $positions 0]
    set last  [lindex $positions end]
    set pitch "-"
    if {[llength $positions] > 1} {
        set step [expr {([lindex $positions 1] - $first)}]
        set even 1
        for {set i 1} {$i < [llength $positions]} {incr i} {
            if {[lindex $positions $i] - [lindex $positions $i-1] != $step} {
                set even 0
            }
        }
        set pitch [expr {$even ? [microns [expr {abs($step)}]] : "uneven"}]
        if {!$even} {
            lappend uneven [list "``$label``" [join [lmap position $positions { microns $position }] ", "]]
        }
    }
    # North to south on the west and east edges, west to east on the others
    set key [expr {[lindex $edges 0] in {west east inside} ? -max($first, $last) : min($first, $last)}]
    set span [microns $first]
    if {[llength $positions] > 1} {
        set span "[microns $first] to [microns $last]"
    }
    lappend rows [list [join $edges ,] $key $label $direction [join $layers ,] $span $pitch [llength $bits]]
}

set rows [lsort -command {apply {{a b} {
    set order {west east north south inside}
    set first [expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}]
    if {$first != 0} { return $first }
    expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}
}}} $rows]

# ----------------------------------------------------------------------------
# Supply pins, one row per net
# ----------------------------------------------------------------------------
set supplies {}
dict for {name pin} $pins {
    if {[dict get $pin use] ni {POWER GROUND}} {
        continue
    }
    set straps {}
    foreach shape [dict get $pin shapes] {
        lassign $shape layer rect
        lassign $rect x1 y1 x2 y2
        dict lappend straps [list $layer $x1 $x2] [expr {$y2 - $y1}]
    }
    set layers  [lsort -unique [lmap key [dict keys $straps] { lindex $key 0 }]]
    set centres [lsort -integer -unique [lmap key [dict keys $straps] { expr {([lindex $key 1] + [lindex $key 2]) / 2} }]]
    set widths  [lsort -unique [lmap key [dict keys $straps] { microns [expr {[lindex $key 2] - [lindex $key 1]}] }]]
    set lengths [lsort -unique [lmap key [dict keys $straps] { microns [tcl::mathfunc::max {*}[dict get $straps $key]] }]]
    set steps   [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { microns [expr {$b - $a}] }]]
    lappend supplies [list $name [string tolower [dict get $pin use]] [join $layers ,] [llength $centres] \
        [join $widths ,] [join $lengths ,] [join $steps ,] [microns [lindex $centres 0]] [microns [lindex $centres end]]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc rst_table {header rows {wrap 0}} {
    # A long last cell goes on continuation lines, whose first cell is blank
    if {$wrap > 0} {
        set lines {}
        foreach row $rows {
            set words [split [lindex $row end] " "]
            set text ""
            set first 1
            foreach word $words {
                if {$text ne "" && [string length "$text $word"] > $wrap} {
                    lappend lines [expr {$first ? [lreplace $row end end $text] : [lreplace [lmap cell $row { list }] end end $text]}]
                    set first 0
                    set text $word
                } else {
                    set text [string trim "$text $word"]
                }
            }
            lappend lines [expr {$first ? [lreplace $row end end $text] : [lreplace [lmap cell $row { list }] end end $text]}]
        }
        set rows $lines
    }
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set i 0
        foreach cell $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
            incr i
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list __rule__] $rows] {
        if {$row eq "__rule__"} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap cell $row width $widths { format "%-*s" $width $cell }] "  "]]
    }
    lappend lines $rule
    join $lines \n
}

set hash [lindex [exec sha256sum $def_path] 0]
set signal_rows [lmap row $rows {
    lassign $row edge key label direction layer span pitch count
    list "``$label``" $direction $edge $layer $span $pitch
}]
set supply_rows [lmap row $supplies {
    lassign $row name use layer count width length step first last
    list "``$name``" $use $layer $count $width $length $step "$first to $last"
}]
set size_text [join [lmap {size count} $sizes { expr {"$count on $size"} }] ", "]

set out [open $::env(OUT) w]
puts $out ".. Generated by flow/release/pin_map.tcl (make release) from the routed DEF; do not edit."
puts $out ""
puts $out "The pins below were read from the routed DEF of ``$design`` (SHA-256 [string range $hash 0 15]),"
puts $out "whose die is [microns [expr {$die_x2 - $die_x1}]] um x [microns [expr {$die_y2 - $die_y1}]] um."
puts $out "Positions are the centres of the pin shapes in um from the die's lower left"
puts $out "corner: y on the west and east edges, listed north to south, and x on the"
puts $out "north edge, listed west to east. A bus is listed from its highest bit to its"
puts $out "lowest, and its pitch is the step between neighbouring bits. The pin shapes"
puts $out "are $size_text."
puts $out ""
puts $out [rst_table {Pins Dir Edge Layer Position Pitch} $signal_rows]
if {[llength $uneven]} {
    puts $out ""
    puts $out "The bits of the buses with an uneven pitch lie at the positions below, from"
    puts $out "the highest bit to the lowest."
    puts $out ""
    puts $out [rst_table {Pins Positions} [lsort -index 0 $uneven] 60]
}
puts $out ""
puts $out "The supply pins are the straps listed below, each running the full height of"
puts $out "the die. Their x positions are the strap centres."
puts $out ""
puts $out [rst_table {Net Use Layer Straps Width Length Pitch {x from}} $supply_rows]
close $out
puts "pin_map: [dict size $pins] pins, [llength $rows] signal rows, [llength $supplies] supply nets in $::env(OUT)"
