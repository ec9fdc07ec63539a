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
