# ============================================================================
# draw_spares.tcl  Pictures of the spare cells and the ECO's rewiring
# ============================================================================
# Environment: TECH_LEF, CELL_LEF, LEFS (optional), DEF_IN, IMAGE, and
# MECO_REPORT (the ECO stage's meco.rpt) for a picture of the spares that the
# ECO took, or none for one of every spare cell

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

if {[info exists ::env(MECO_REPORT)]} {
    # The spares taken and the new nets, in a window round them with a margin
    # of 30 um
    set report [open $::env(MECO_REPORT)]
    set taken {}
    foreach line [split [read $report] \n] {
        if {[regexp {^spare: \S+ \S+ takes (\S+),} $line -> name]} {
            lappend taken $name
        }
    }
    close $report
    if {[llength $taken] == 0} {
        error "draw_spares.tcl: no spare taken in $::env(MECO_REPORT)"
    }
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach name $taken {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {min($x0, [$box xMin] / double($scale))}]
        set y0 [expr {min($y0, [$box yMin] / double($scale))}]
        set x1 [expr {max($x1, [$box xMax] / double($scale))}]
        set y1 [expr {max($y1, [$box yMax] / double($scale))}]
        select -type Inst -name $name -highlight 0
    }
    select -type Net -name meco_* -highlight 1
    set area [list [expr {$x0 - 30}] [expr {$y0 - 30}] [expr {$x1 + 30}] [expr {$y1 + 30}]]
    set resolution 0.1
} else {
    select -type Inst -name spare_* -highlight 0
    set die [$block getDieArea]
    set area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
    set resolution [expr {[$die dx] / double($scale) / 1600}]
}

save_image -resolution $resolution -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE)
exit
