# ============================================================================
# edit.tcl  Applies one bad-floorplan case to a copy of a DEF
# ============================================================================
# Environment: TECH_LEF, CELL_LEF, SRAM_LEF, STRIPE_LEF (top), DEF_IN, CASE,
# DEF_OUT

foreach name {TECH_LEF CELL_LEF SRAM_LEF STRIPE_LEF} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        read_lef $::env($name)
    }
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

proc dbu {microns} {
    expr {round($microns * $::scale)}
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_bterm {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

# Puts a port's pin with its lower left corner at x y, keeping layer and size
proc pin_to {name x y} {
    set bterm  [find_bterm $name]
    set bpin   [lindex [$bterm getBPins] 0]
    set box    [lindex [$bpin getBoxes] 0]
    set layer  [$box getTechLayer]
    set width  [$box getDX]
    set height [$box getDY]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    $bpin setPlacementStatus PLACED
}

proc pin_box {name} {
    lindex [[lindex [[find_bterm $name] getBPins] 0] getBoxes] 0
}

# Moves a port's pin to an edge, keeping its other coordinate
proc move_pin {name edge} {
    set box [pin_box $name]
    set x [$box xMin]
    set y [$box yMin]
    switch $edge {
        west  { set x [$::die xMin] }
        east  { set x [expr {[$::die xMax] - [$box getDX]}] }
        south { set y [$::die yMin] }
        north { set y [expr {[$::die yMax] - [$box getDY]}] }
    }
    pin_to $name $x $y
}

# Fixed and firm instances are released for the edit and keep their status
proc move_inst {inst x y {orient ""}} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    if {$orient ne ""} {
        $inst setOrient $orient
    }
    $inst setLocation $x $y
    if {$status in {FIRM FIXED LOCKED COVER}} {
        $inst setPlacementStatus $status
    }
}

proc bank {index} {
    set names [lsort -dictionary [lmap inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
        $inst getName
    }]]
    find_inst [lindex $names $index]
}

proc register_kind {inst} {
    set pins [lmap term [[$inst getMaster] getMTerms] { $term getName }]
    expr {"SCD" in $pins ? "scan" : ("Q" in $pins ? "register" : "other")}
}

proc follows {inst} {
    expr {[register_kind $inst] eq "other" && [regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]}
}

# Instance that drives a net, looking back through buffers and inverters
proc driving_inst {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![follows $driver]} {
            return $driver
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# SCD pins reached from a net, through buffers and inverters
proc scd_pins {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[follows $inst]} {
                foreach other [$inst getITerms] {
                    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

source $::env(CASE)

write_def $::env(DEF_OUT)
