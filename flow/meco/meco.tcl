# ============================================================================
# meco.tcl  Metal-only ECO on spare cells of a routed level
# ============================================================================
# Environment: as load.tcl with DB_IN (the routed spare-cell base), CORNERS,
# OUT_DIR, GATES_TCL (from flow/meco/gates.py), REGISTER (format of the
# changed registers' names, with %d for the bit), REACH_UM (the farthest a
# spare may stand from those registers), LAYOUT_HOOKS, and optional RCX_RULES
# and FORCE_DIODE

set ::clock_tree_built 1
set script_dir [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $script_dir load.tcl]
source [file join $script_dir reports.tcl]
source [flow_env LAYOUT_HOOKS]

set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set design [flow_env DESIGN]
set block  [ord::get_db_block]
set scale  [$block getDbUnitsPerMicron]
set log    [open [file join $out_dir meco.rpt] w]

source [flow_env GATES_TCL]
set register_format [flow_env REGISTER]

# ----------------------------------------------------------------------------
# Base layers at the start
# ----------------------------------------------------------------------------
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}

# Clock nets keep their wires: length, shape count and extent of each
proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set box [$wire getBBox]
    list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set start_clock_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set start_clock_wires [$net getName] [wire_state $net]
    }
}
set fills [llength [$block getFills]]
if {$fills > 0} {
    error "meco.tcl: the base holds $fills metal fill shapes, which this stage does not cut"
}
puts $log "start: [dict size $start_cells] cells, no metal fill shapes"

# ----------------------------------------------------------------------------
# The cone's inputs and output
# ----------------------------------------------------------------------------
# Input bit k of the cone is the D net of register k, and its output drives
# the D pin of register 0 in place of that net.
set registers {}
set centre_x 0
set centre_y 0
for {set bit 0} {$bit < [llength $cone_inputs]} {incr bit} {
    set name [format $register_format $bit]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "meco.tcl: no register $name"
    }
    lappend registers $inst
    set box [$inst getBBox]
    incr centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$centre_x / [llength $registers]}]
set centre_y [expr {$centre_y / [llength $registers]}]
puts $log [format "registers: %d, centre (%.2f %.2f)" [llength $registers] \
    [expr {$centre_x / double($scale)}] [expr {$centre_y / double($scale)}]]

set net_of [dict create]
foreach port $cone_inputs inst $registers {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        error "meco.tcl: [$inst getName]/D has no net"
    }
    dict set net_of $port $net
}

# ----------------------------------------------------------------------------
# Spares for the gates
# ----------------------------------------------------------------------------
# A spare is free while its output has no net. Each gate takes the free
# spare of its type nearest the registers' centre, within REACH_UM, since a
# four-input gate of the smallest drive over a longer hop costs the path
# into the registers more than its slack.
proc tie_output {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    return ""
}

proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

set free [dict create]
foreach inst [$block getInsts] {
    set output [spare_output $inst]
    if {[string match spare_* [$inst getName]] && $output ne "NULL" && [$output getNet] eq "NULL"} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

set reach [expr {round([flow_env REACH_UM] * $scale)}]
set spare_of [dict create]
foreach gate $cone_gates {
    lassign $gate name master pins
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "meco.tcl: no free spare $master for gate $name"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) \
                          + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best_distance > $reach} {
        error [format "meco.tcl: the nearest free %s for gate %s stands %.1f um from the registers, beyond %s um" \
            $master $name [expr {$best_distance / double($scale)}] [flow_env REACH_UM]]
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set spare_of $name $best
    puts $log [format "spare: %s %s takes %s, %.1f um from the registers' centre" \
        $name $master [$best getName] [expr {$best_distance / double($scale)}]]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
global_route -start_incremental

set touched [dict create]
foreach port $cone_inputs {
    dict set touched [[dict get $net_of $port] getName] 1
}
set new_nets {}
proc cone_net {name} {
    global net_of block new_nets
    if {![dict exists $net_of $name]} {
        set net [odb::dbNet_create $block "meco_[string trim $name _]"]
        $net setSigType SIGNAL
        dict set net_of $name $net
        lappend new_nets $net
    }
    return [dict get $net_of $name]
}

foreach gate $cone_gates {
    lassign $gate name master pins
    set inst [dict get $spare_of $name]
    $inst setDoNotTouch 0
    foreach connection $pins {
        lassign $connection pin net_name
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect [cone_net $net_name]
    }
}

set register_d [[lindex $registers 0] findITerm D]
dict set touched [[$register_d getNet] getName] 1
$register_d disconnect
$register_d connect [cone_net [lindex $cone_outputs 0]]

# Tie nets keep their mark against repair
foreach inst [$block getInsts] {
    if {[string match spare_*_tie_* [$inst getName]]} {
        set net [[spare_output $inst] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
}

set rerouted {}
foreach name [dict keys $touched] {
    lappend rerouted [$block findNet $name]
}
lappend rerouted {*}$new_nets
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------
# Antennas are cured by bridges to a higher layer, and then by the spare
# diodes of the base, since a new diode would be a new cell.
set route_options [list \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $::rules_top_signal_layer \
    -output_drc           [file join $out_dir route_drc.rpt] \
    -verbose              1]
route_nets_first $route_options [lmap net $rerouted { $net getName }]

set antennas [check_antennas -report_file [file join $out_dir antenna_first.rpt]]
puts $log "antenna violations after the first route: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
    route_nets_first $route_options [lmap net $rerouted { $net getName }]
}

# A net that bridges leave in violation takes the free spare diode nearest
# its loads, off that diode's tie net, and is routed again. FORCE_DIODE
# names a net that takes one whatever the check finds, for the test of this
# step.
set diode_nets {}
foreach net $rerouted {
    if {[check_antennas -net [$net getName]] > 0 || [$net getName] eq [flow_env FORCE_DIODE none]} {
        lappend diode_nets $net
    }
}
if {[llength $diode_nets] > 0} {
    global_route -start_incremental
    foreach net $diode_nets {
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set box [[$iterm getInst] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr loads
            }
        }
        set best ""
        foreach inst [$block getInsts] {
            if {![string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                continue
            }
            set pin [$inst findITerm A]
            if {[tie_output [$pin getNet]] eq ""} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sum_x / $loads) \
                              + abs(([$box yMin] + [$box yMax]) / 2 - $sum_y / $loads)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "meco.tcl: no free spare diode for [$net getName]"
        }
        set pin [$best findITerm A]
        set tie_net [$pin getNet]
        $tie_net setDoNotTouch 0
        $best setDoNotTouch 0
        $pin disconnect
        $tie_net setDoNotTouch 1
        $pin connect $net
        foreach changed [list $net $tie_net] {
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
            lappend rerouted $changed
        }
        puts $log [format "diode: %s takes %s, %.1f um from its loads" [$net getName] [$best getName] \
            [expr {$best_distance / double($scale)}]]
    }
    global_route -end_incremental
    set rerouted [lsort -unique $rerouted]
    route_nets_first $route_options [lmap net $diode_nets { $net getName }]
}
set antennas [check_antennas -report_file [file join $out_dir antenna.rpt]]
puts $log "spare diodes taken: [llength $diode_nets]"
puts $log "antenna violations: $antennas"
global_connect

puts $log "rerouted: [llength $rerouted] nets, [llength $new_nets] of them new"
foreach net $rerouted {
    puts $log "rerouted net: [$net getName]"
}

set drc_count 0
set drc_report [open [file join $out_dir route_drc.rpt]]
foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr drc_count
    }
}
close $drc_report
puts $log "router rule violations: $drc_count"

# ----------------------------------------------------------------------------
# Metal only
# ----------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
        lappend changed "$name moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
set clock_moved {}
dict for {name state} $start_clock_wires {
    if {[wire_state [$block findNet $name]] ne $state} {
        lappend clock_moved $name
    }
}
puts $log "clock nets with changed wires: [llength $clock_moved]"
set unrouted {}
foreach net $new_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts $log "cells added, moved, resized or removed: [llength $changed]"
puts $log "new nets without wires: [llength $unrouted]"
close $log

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      [file join $out_dir $design.odb]
write_def     [file join $out_dir $design.def]
write_verilog [file join $out_dir $design.v]

if {[llength $changed] > 0} {
    error "meco.tcl: the ECO changed cells: [join [lrange $changed 0 9] {, }]"
}
if {[llength $clock_moved] > 0} {
    error "meco.tcl: the route changed clock nets: [join [lrange $clock_moved 0 9] {, }]"
}
if {[llength $unrouted] > 0} {
    error "meco.tcl: new nets left unrouted: [join $unrouted {, }]"
}
if {$antennas > 0} {
    error "meco.tcl: $antennas antenna violations left, see antenna.rpt"
}
if {$drc_count > 0} {
    error "meco.tcl: the detailed route left $drc_count rule violations, see route_drc.rpt"
}

set rules [flow_env RCX_RULES [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 rcx_patterns.rules]]
extract_parasitics -ext_model_file $rules
write_spef [file join $out_dir $design.spef]
read_spef [file join $out_dir $design.spef]
stage_reports $out_dir $flow_corners
