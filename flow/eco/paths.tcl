# ============================================================================
# paths.tcl  Setup and hold of the paths into the changed registers
# ============================================================================
# Environment: TECH_LEF, CELL_LEF, DEF_IN, SDC, SIGNOFF_MODE, LIBS_slow,
# LIBS_fast, SPEF_slow, SPEF_fast (the sign-off run's), REGISTERS, REPORT.
# The SDC sets the derates, so the slacks are those of sign-off's corners.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(DEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_$corner)
}

file delete $::env(REPORT)
foreach register $::env(REGISTERS) {
    set pin [get_pins "[string map {[ \\[ ] \\]} $register]/D"]
    if {[llength $pin] != 1} {
        error "paths.tcl: no D pin of $register"
    }
    foreach {corner side} {slow max fast min} {
        report_checks -to $pin -corner $corner -path_delay $side -digits 3 -fields {slew cap fanout} >> $::env(REPORT)
    }
}
