# ============================================================================
# draw_window.tcl  Picture of the ECO window with the new cells marked
# ============================================================================
# Environment: TECH_LEF, CELL_LEF, DEF_IN, IMAGE, ECO_REPORT (the ECO
# stage's eco.rpt, which gives the window), MARGIN (um round the window)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(DEF_IN)

set report [open $::env(ECO_REPORT)]
set text [read $report]
close $report
if {![regexp -line {^fill removed: \d+ cells within (\S+) um in x and y of \((\S+), (\S+)\)} $text -> window x y]} {
    error "draw_window.tcl: no window in $::env(ECO_REPORT)"
}
set half [expr {$window + $::env(MARGIN)}]

# New cells and their nets stand out in the highlight colour
select -type Inst -name eco_* -highlight 0
select -type Net -name eco_* -highlight 1

save_image -resolution 0.1 \
    -area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
exit
