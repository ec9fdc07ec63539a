# ============================================================================
# load.tcl  Libraries, design and constraints of one level
# ============================================================================
# Environment: LEVEL_SETTINGS, DESIGN, TECH_LEF, CELL_LEF, LEFS, LIBS, NETLIST
# or DB_IN, SDC, RULES_TCL, DONT_USE, THREADS; optional RC_TCL, SIGNOFF_MODE,
# and CORNERS (such as "slow fast") with LIBS_SLOW, LIBS_FAST in place of LIBS

proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "load.tcl: environment variable $name is not set"
}

set_thread_count [flow_env THREADS]

# ----------------------------------------------------------------------------
# Level settings and product rules
# ----------------------------------------------------------------------------
source [flow_env LEVEL_SETTINGS]
source [flow_env RULES_TCL]

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# A saved database already holds its LEFs, so these are read only with the
# netlist.
# With CORNERS each corner reads its own libraries, so that repair sees setup
# at the slow corner and hold at the fast one in one session.
set flow_corners [flow_env CORNERS none]
if {$flow_corners ne "none"} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib [flow_env LIBS_[string toupper $corner]] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [flow_env LIBS] {
        read_liberty $lib
    }
}
if {[info exists ::env(DB_IN)] && $::env(DB_IN) ne ""} {
    read_db $::env(DB_IN)
} else {
    read_lef [flow_env TECH_LEF]
    read_lef [flow_env CELL_LEF]
    foreach lef [flow_env LEFS none] {
        if {$lef ne "none"} {
            read_lef $lef
        }
    }
    read_verilog [flow_env NETLIST]
    link_design [flow_env DESIGN]
}

# ----------------------------------------------------------------------------
# Constraints and wire model
# ----------------------------------------------------------------------------
read_sdc [flow_env SDC]

# The wire values are the platform's, read where it lies.
source [flow_env RC_TCL [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 setRC.tcl]]

set_dont_use [flow_env DONT_USE]

