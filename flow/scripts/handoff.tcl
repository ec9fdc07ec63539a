# ============================================================================
# handoff.tcl  Netlists and mode constraints of a routed level
# ============================================================================
# Environment: THREADS, DB_IN, and VIEW_VERILOG and VIEW_PG_VERILOG for the
# netlists, or LIBS, SPEF, SDC, SIGNOFF_MODE and VIEW_SDC for one mode's
# constraints

proc handoff_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff.tcl: environment variable $name is not set"
    }
    return $::env($name)
}

set_thread_count [handoff_env THREADS]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
if {[info exists ::env(VIEW_VERILOG)] && $::env(VIEW_VERILOG) ne ""} {
    read_db [handoff_env DB_IN]
    set block [ord::get_db_block]

    # Fill, decap and tap cells have no signal pin
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
    puts "handoff: [llength $physical] masters without signal pins: [lsort $physical]"

    file mkdir [file dirname $::env(VIEW_VERILOG)]
    write_verilog -remove_cells $physical $::env(VIEW_VERILOG)
    write_verilog -include_pwr_gnd [handoff_env VIEW_PG_VERILOG]
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The parasitics are read ahead of the constraints, so that the port delays'
# reference pin is chosen on the extracted clock tree, as sign-off does.
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    foreach lib [handoff_env LIBS] {
        read_liberty $lib
    }
    read_db [handoff_env DB_IN]
    read_spef [handoff_env SPEF]
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE [handoff_env SIGNOFF_MODE]
    read_sdc [handoff_env SDC]
    file mkdir [file dirname $::env(VIEW_SDC)]
    write_sdc -digits 4 $::env(VIEW_SDC)
}
