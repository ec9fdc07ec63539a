# ============================================================================
# views.tcl  Abstract LEF or timing view of a hardened level
# ============================================================================
# Environment: as load.tcl, and VIEW_LEF or VIEW_LIB. A timing view takes the
# one corner in LIBS and an SDC read with SDC_FOR_VIEWS=1. With SPEF (the
# routed level's parasitics) the clock tree counts as built.

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
}
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load.tcl]
set design [flow_env DESIGN]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer in use is closed over the whole outline. Before routing that
# covers the wires to come, and once routed it keeps the top's wires off the
# level, whose Metal5 is full apart from the reserved tracks.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    file mkdir [file dirname $::env(VIEW_LEF)]
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks left open in the abstract
# ----------------------------------------------------------------------------
# The chip routes its buses on every fourth Metal5 track over the block, so
# the abstract that goes to the chip closes Metal5 only between those tracks.
# Each closed strip ends at the minimum spacing from a minimum-width wire on
# the track and carries that width as its design rule width, since the level
# keeps its own Metal5 at least the LEF spacing from every reserved track.
if {[info exists ::env(VIEW_OPEN_RESERVED_TRACKS)] && $::env(VIEW_OPEN_RESERVED_TRACKS) eq "1"} {
    set tech   [ord::get_db_tech]
    set scale  [$tech getDbUnitsPerMicron]
    set layer  [$tech findLayer $::rules_metal5_layer]
    set die    [[ord::get_db_block] getDieArea]
    set width  [expr {round($::rules_reserved_width * $scale)}]
    set period [expr {round($::rules_reserved_period * $scale)}]
    set offset [expr {round($::rules_metal5_offset * $scale)}]
    set keep   [expr {$width / 2 + [$layer findV55Spacing $width 0]}]
    if {$::rules_metal5_direction eq "HORIZONTAL"} {
        lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] low high start end
    } else {
        lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] low high start end
    }
    proc lef_microns {value} {
        string trimright [string trimright [format %.3f [expr {double($value) / $::scale}]] 0] .
    }

    set strips {}
    set index [expr {int(floor(double($low - $offset) / $period))}]
    for {set track [expr {$offset + $index * $period}]} {$track < $high} {incr track $period} {
        set bottom [expr {max($low, $track + $keep)}]
        set top    [expr {min($high, $track + $period - $keep)}]
        if {$top <= $bottom} {
            continue
        }
        if {$::rules_metal5_direction eq "HORIZONTAL"} {
            set box [list $start $bottom $end $top]
        } else {
            set box [list $bottom $start $top $end]
        }
        lappend strips "     RECT  [join [lmap value $box { lef_microns $value }] { }] ;"
    }

    set file [open $::env(VIEW_LEF)]
    set text [read $file]
    close $file
    set closed "    LAYER $::rules_metal5_layer ;\n     RECT  [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { lef_microns $value }] { }] ;\n"
    set open "    LAYER $::rules_metal5_layer DESIGNRULEWIDTH [lef_microns $width] ;\n[join $strips \n]\n"
    if {[string first $closed $text] < 0} {
        error "views.tcl: no $::rules_metal5_layer obstruction over the whole die in $::env(VIEW_LEF)"
    }
    set file [open $::env(VIEW_LEF) w]
    puts -nonewline $file [string map [list $closed $open] $text]
    close $file
    puts "views: $::rules_metal5_layer closed in [llength $strips] strips between reserved tracks"
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
if {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) ne ""} {
    set placed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPlaced]} {
            set placed 1
            break
        }
    }
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } elseif {$placed} {
        estimate_parasitics -placement
    }
    file mkdir [file dirname $::env(VIEW_LIB)]
    write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] \
        -cell_name $design $::env(VIEW_LIB)
}
