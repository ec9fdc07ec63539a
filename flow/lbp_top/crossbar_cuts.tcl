# ============================================================================
# crossbar_cuts.tcl  Nets and wiring across the top's cuts, by class
# ============================================================================
# Environment: as flow/scripts/load.tcl with DB_IN (a globally routed
# database), and OUT_DIR. Optional CUT_Y, the east-west line in um (the die's
# mid-height by default).

set script_dir [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $script_dir load.tcl]
source [file join [file dirname [file normalize [info script]]] regions.tcl]
set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set block [ord::get_db_block]
derive_floorplan_figures

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A net is traced through repeaters to the register, gate or port that
# drives it and to the first cell it reaches. The first pattern that matches
# the driver, or else the first cell reached, names its class.
set net_classes {
    {read path}           {read_crossbar|read_data|rd_data|rd_valid|line_word|data_held|captured|channel_|reading_bank|accessing_bank}
    {addresses and write} {acc_addr|wr_data|address|write_data|write_odd|write_line}
    {allocator}           {allocator|arbiter|access_grant|acc_grant|slot_odd|acc_bank|acc_valid|claim|release}
    {decoders and ports}  {decoder|input|port:}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sinks of a net and of the repeaters that it drives, as {name x y}
proc net_sinks {net depth} {
    set sinks {}
    if {$depth > 100} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[net_sinks [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend sinks [list [$inst getName] {*}[pin_point $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks [list "port:[$bterm getName]" {*}[port_point $bterm]]
        }
    }
    return $sinks
}

# Driver of a net through repeaters, as {name x y}, or {} for a repeater's net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                return {}
            }
            return [list "[$inst getName]/[[$iterm getMTerm] getName]" {*}[pin_point $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list "port:[$bterm getName]" {*}[port_point $bterm]]
        }
    }
    return {}
}

proc root_driver {net depth} {
    if {$depth > 100} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} {
                return "[$inst getName]/[[$iterm getMTerm] getName]"
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [root_driver [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
    }
    return ""
}

# Gates are named by number, so the net of a gate takes the class of the
# first named register, macro or port that it reaches through further gates
proc is_gate_name {name} {
    regexp {^(_\d+_|remap\d+)$} $name
}

proc first_named {net} {
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0 && [dict size $seen] < 2000} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} {
            continue
        }
        dict set seen [$current getId] 1
        foreach sink [net_sinks $current 0] {
            set name [lindex $sink 0]
            if {![is_gate_name $name]} {
                return $name
            }
            set inst [[ord::get_db_block] findInst $name]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return ""
}

proc net_class {driver net} {
    set name $driver
    if {[is_gate_name [lindex [split $driver /] 0]]} {
        set name [first_named $net]
    }
    foreach {class pattern} $::net_classes {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return "other logic"
}

# ----------------------------------------------------------------------------
# Logical nets across the east-west line
# ----------------------------------------------------------------------------
# Counted west of the partition stack, once per net however often its
# repeater tree crosses.
set die [dbu_box [$block getDieArea]]
set cut_y [flow_env CUT_Y [expr {([lindex $die 1] + [lindex $die 3]) / 2.0}]]
set cut [ord::microns_to_dbu $cut_y]
set east_limit [ord::microns_to_dbu $stripe_keepout_west]

set crossing [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    set points [list $driver {*}[net_sinks $net 0]]
    if {[llength $points] < 2} {
        continue
    }
    set ys [lmap point $points { lindex $point 2 }]
    set xs [lmap point $points { lindex $point 1 }]
    if {[tcl::mathfunc::min {*}$ys] >= $cut || [tcl::mathfunc::max {*}$ys] <= $cut} {
        continue
    }
    if {[tcl::mathfunc::min {*}$xs] > $east_limit} {
        continue
    }
    dict incr crossing [net_class [lindex $driver 0] $net]
}

# ----------------------------------------------------------------------------
# North-south wiring in the spine
# ----------------------------------------------------------------------------
# The global route's guides on Metal2 and Metal4 between the bank region and
# the partitions' keep-out, summed per class of the net's source.
set spine_west [ord::microns_to_dbu $bank_region_east]
set length [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set span 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {Metal2 Metal4}} {
            continue
        }
        set box [$guide getBox]
        if {[$box xMax] < $spine_west || [$box xMin] > $east_limit} {
            continue
        }
        incr span [expr {[$box yMax] - [$box yMin]}]
    }
    if {$span == 0} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        set class "clock"
    } else {
        set class [net_class [root_driver $net 0] $net]
    }
    if {![dict exists $length $class]} {
        dict set length $class 0.0
    }
    dict set length $class [expr {[dict get $length $class] + [ord::dbu_to_microns $span]}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open [file join $out_dir crossbar_cuts.rpt] w]
puts $out [format "nets across y = %.2f um, west of x = %.2f um" $cut_y $stripe_keepout_west]
set total 0
foreach class [lsort [dict keys $crossing]] {
    puts $out [format "  %-24s %8d" $class [dict get $crossing $class]]
    incr total [dict get $crossing $class]
}
puts $out [format "  %-24s %8d" total $total]
puts $out ""
puts $out [format "north-south guides on Metal2 and Metal4 in the spine, x %.2f to %.2f um" $bank_region_east $stripe_keepout_west]
set sum 0.0
foreach class [lsort [dict keys $length]] {
    set sum [expr {$sum + [dict get $length $class]}]
}
foreach class [lsort [dict keys $length]] {
    set value [dict get $length $class]
    puts $out [format "  %-24s %10.0f um %6.1f%%" $class $value [expr {100.0 * $value / $sum}]]
}
puts $out [format "  %-24s %10.0f um" total $sum]
close $out
puts "crossbar_cuts: $total nets across y = $cut_y um"
