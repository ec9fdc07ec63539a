# ============================================================================
# route.tcl  Global and detailed routing, antennas, fill and extraction
# ============================================================================
# Environment: as load.tcl with DB_IN, CORNERS, OUT_DIR, and LAYOUT_HOOKS (a
# file with the procs hold_net_layers and route_nets_first); optional
# RCX_RULES (default the platform's rcx_patterns.rules), and LEVEL_HOOKS (a
# file with the proc level_before_global_route)

set ::clock_tree_built 1
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load.tcl]
source [file join $script_dir reports.tcl]

set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set route_start [clock seconds]
set design [flow_env DESIGN]
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set scale  [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals on Metal2 to the top signal layer, clock trunks on the trunk layers.
# TopMetal1 and TopMetal2 carry no routing.
set_routing_layers -signal Metal2-$::rules_top_signal_layer -clock $cts_trunk_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# The clock layer range alone left short trunk nets, those within one or two
# gcells, wholly on Metal2 and Metal3. Each trunk net is therefore held to the
# trunk layers by name.
set trunk_names {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::rules_trunk_rule} {
        lappend trunk_names [$net getName]
    }
}
if {[llength $trunk_names] == 0} {
    error "route.tcl: no net has the trunk rule $::rules_trunk_rule"
}
source [flow_env LAYOUT_HOOKS]
hold_net_layers $cts_trunk_layers $trunk_names

# The reserved Metal5 tracks must be obstructed since the floorplan
set metal5 [$tech findLayer $::rules_metal5_layer]
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
        incr reserved
    }
}
if {$reserved == 0} {
    error "route.tcl: no obstruction on the reserved Metal5 tracks"
}
puts "route: $reserved reserved Metal5 track obstructions"

# ----------------------------------------------------------------------------
# Trunk pins clear of the Metal4 straps
# ----------------------------------------------------------------------------
# A trunk pin under a Metal4 supply strap has no Metal4 track over it, so its
# stub must jog round the strap on Metal3, and with another trunk beside the
# strap the jog exceeds the stub. Each cell with such a pin is moved sideways
# by whole sites until a trunk wire over the pin keeps the trunk spacing to
# every strap. The moved cells are held firm while the others are legalized
# round them, since the legalizer otherwise returns them to their old sites.
source [file join $script_dir trunk_access.tcl]
set trunk_layers [split $cts_trunk_layers -]
set trunk_floor_layer [$tech findLayer [lindex $trunk_layers 0]]
set trunk_floor [$trunk_floor_layer getRoutingLevel]
set trunk_stub  [expr {round($route_trunk_stub * $scale)}]
set trunk_clearance [expr {round([dict get $::rules_trunk_spacing [lindex $trunk_layers 0]] * $scale) \
    + [$trunk_floor_layer getPitch]}]
set trunk_nets [lmap name $trunk_names { $block findNet $name }]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strap_clearance [expr {round([dict get $::rules_trunk_spacing [lindex $trunk_layers 0]] * $scale) \
    + [$trunk_floor_layer getWidth] / 2}]
set straps [strap_boxes $block $trunk_floor_layer $strap_clearance]
set moved {}
for {set round 1} {$round <= 3} {incr round} {
    set under [trunk_pins_under $trunk_nets $straps $site_width]
    if {[dict size $under] == 0} {
        break
    }
    # Cells held in place must not overlap, so a move that would land on a
    # fixed cell or on a cell already moved waits for the next round.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [dict exists $moved $inst]} {
            if {![[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    dict for {inst shift} $under {
        set box [$inst getBBox]
        set target [list [expr {[$box xMin] + $shift + 1}] [expr {[$box yMin] + 1}] \
            [expr {[$box xMax] + $shift - 1}] [expr {[$box yMax] - 1}]]
        set free 1
        foreach other $held {
            if {[boxes_touch $target $other]} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus FIRM
        dict set moved $inst 1
        lappend held [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
    }
    rules_pad_pin_dense_cells
    detailed_placement
}
foreach inst [dict keys $moved] {
    $inst setPlacementStatus PLACED
}
set moved [dict size $moved]
check_placement
# Cells whose pins no shift of up to twenty sites clears, such as wide
# buffers with a long output pin, stay where they are, and count here too.
set under 0
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {![[[$iterm getInst] getMaster] isBlock] && \
            ![pins_clear [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] $straps]} {
            incr under
        }
    }
}
puts "route: [llength $straps] [lindex $trunk_layers 0] straps, $moved trunk cells moved, $under trunk pins left under a strap"

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------
if {[flow_env LEVEL_HOOKS none] ne "none"} {
    source [flow_env LEVEL_HOOKS]
    level_before_global_route
}
global_route -congestion_report_file [file join $out_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

unset_dont_use sg13g2_slgcp_1
global_route -start_incremental
repair_design
repair_timing -setup -skip_gate_cloning
repair_timing -hold -hold_margin $cts_hold_margin -skip_gate_cloning
rules_pad_pin_dense_cells
detailed_placement
global_route -end_incremental
set_dont_use sg13g2_slgcp_1
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $route_diode -ratio_margin 10
check_antennas -report_file [file join $out_dir antenna_global.rpt]

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
# The global router writes its congestion report only where the routes
# exceed the layers' adjusted capacity. A level that sets route_overflow_stop
# ends here with the global route saved, and runs no detailed route.
if {[info exists route_overflow_stop] && $route_overflow_stop} {
    write_db [file join $out_dir ${design}_groute.odb]
    stage_reports $out_dir $flow_corners
    set congestion [file join $out_dir congestion.rpt]
    if {[file exists $congestion] && [file mtime $congestion] >= $route_start && [file size $congestion] > 0} {
        error "route.tcl: the global route overflows, see congestion.rpt; no detailed route is run"
    }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells before the detailed route. Decap cells are left out
# because they break the kit's rule M1.b.
filler_placement $route_fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Trunk pin stacks
# ----------------------------------------------------------------------------
# A level that names route_trunk_stub_vias gets a stack of those vias over
# each trunk pin before the detailed route, so that the trunk's Metal4 via
# lands on the pin and not at the end of a jog from a passing trunk wire.
set stub_vias {}
if {[info exists route_trunk_stub_vias]} {
    foreach name $route_trunk_stub_vias {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
            error "route.tcl: no via $name"
        }
        lappend stub_vias $via
    }
    set stacked 0
    set missed {}
    foreach net $trunk_nets {
        lassign [trunk_pin_stubs $net $straps $stub_vias] count pins
        incr stacked $count
        lappend missed {*}$pins
    }
    puts "route: via stacks on $stacked trunk pins, [llength $missed] trunk pins left to the router"
    foreach pin $missed {
        puts "route:   no stack on $pin"
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_options [list \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $::rules_top_signal_layer \
    -output_drc           [file join $out_dir route_drc.rpt] \
    -verbose              1]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Clock trunk pin access
# ----------------------------------------------------------------------------
# A trunk keeps to the trunk layers apart from stubs into its pins: one piece
# below Metal4 for each pin, rising through a Via3, with at most the stub
# length of wire in all. Without stacks, the router joins a pin from a trunk
# wire that passes a few tracks away, or two pins that stand close, on
# Metal3, and the piece can exceed the stub or hold two pins. Each such net
# is then routed again first, on new stacks where the level has them, after
# the wires within one spacing and one pitch of its pin are taken up, so
# that it takes the track over the pin and the others route round it. A net
# that fails again gets that distance once more each round, since a trunk
# wire two tracks from the pin was seen to hold it through every round.
set trunk_rounds 3
set undiode_nets {}
for {set round 1} {$round <= $trunk_rounds} {incr round} {
    set bad_pieces [trunk_bad_pieces $trunk_nets $trunk_floor $trunk_stub]
    if {[llength $bad_pieces] == 0} {
        break
    }
    set first_nets {}
    set areas {}
    foreach piece $bad_pieces {
        lassign $piece net length pins rises box pin_box
        puts [format "route: %s has %.2f um below %s at (%.2f %.2f), %d pins, %s" \
            [$net getName] [expr {$length / double($scale)}] [lindex $trunk_layers 0] \
            [expr {[lindex $box 0] / double($scale)}] [expr {[lindex $box 1] / double($scale)}] \
            $pins [expr {$rises ? "rises" : "does not rise"}]]
        lappend first_nets $net
        lappend areas [grow_box $pin_box [expr {$trunk_clearance * $round}]]
    }
    set reroute [lsort -unique [concat $first_nets [nets_in_boxes $block $areas 2 $trunk_floor]]]
    puts "route: trunk access round $round, [llength $first_nets] trunk nets first, [llength $reroute] nets routed again"

    # The router's antenna cure puts its diodes beside a sink, where the
    # diode's pin shares the sink's stub or lies under a strap with no room
    # for a stack. With stacks such a diode is taken out, and its net is
    # checked against the antenna rules once the rounds end.
    global_route -start_incremental
    if {[llength $stub_vias] > 0} {
        foreach piece $bad_pieces {
            lassign $piece net length pins rises box pin_box
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set diode_box [$iterm getBBox]
                if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [boxes_touch $box \
                    [list [$diode_box xMin] [$diode_box yMin] [$diode_box xMax] [$diode_box yMax]]]} {
                    puts "route: [$inst getName] taken off [$net getName]"
                    dict set undiode_nets [$net getName] 1
                    odb::dbInst_destroy $inst
                }
            }
        }
    }
    foreach net $reroute {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    if {[llength $stub_vias] > 0} {
        filler_placement $route_fillers
        global_connect
        foreach net [lsort -unique $first_nets] {
            trunk_pin_stubs $net $straps $stub_vias
        }
    }
    route_nets_first $route_options [lsort -unique [lmap net $first_nets { $net getName }]]
}

# ----------------------------------------------------------------------------
# Clock trunks clear of the reserved Metal5 tracks
# ----------------------------------------------------------------------------
# The router keeps a trunk's double spacing to the wires of other nets, but
# only the layer's own spacing to an obstruction, so a trunk's Metal5 jog can
# take the track beside a reserved one. Each such net is routed again, first,
# with the tracks beside the reserved ones obstructed round its jogs for that
# route alone.
proc trunk_reserved_jogs {nets} {
    set tech    [ord::get_db_tech]
    set scale   [$tech getDbUnitsPerMicron]
    set metal5  [$tech findLayer $::rules_metal5_layer]
    set level   [$metal5 getRoutingLevel]
    set period  [expr {round($::rules_reserved_period * $scale)}]
    set offset  [expr {round($::rules_metal5_offset * $scale)}]
    set half    [expr {round($::rules_reserved_width * $scale / 2.0)}]
    set spacing [expr {round([dict get $::rules_trunk_spacing $::rules_metal5_layer] * $scale)}]
    set across  [expr {$::rules_metal5_direction eq "HORIZONTAL" ? {1 3} : {0 2}}]
    set jogs {}
    foreach net $nets {
        foreach shape [net_wire_shapes $net] {
            lassign $shape via low high box
            if {$via || $low != $level} {
                continue
            }
            set lo [lindex $box [lindex $across 0]]
            set hi [lindex $box [lindex $across 1]]
            set k [expr {int(round(double(($lo + $hi) / 2 - $offset) / $period))}]
            foreach centre [list [expr {$offset + ($k - 1) * $period}] [expr {$offset + $k * $period}] \
                                 [expr {$offset + ($k + 1) * $period}]] {
                set gap [expr {$lo >= $centre + $half ? $lo - $centre - $half : \
                               ($hi <= $centre - $half ? $centre - $half - $hi : -1)}]
                if {$gap < $spacing} {
                    lappend jogs [list $net $box]
                    break
                }
            }
        }
    }
    return $jogs
}

set metal5_layer [$tech findLayer $::rules_metal5_layer]
set metal5_pitch [$metal5_layer getPitch]
set metal5_width [$metal5_layer getWidth]
set reserved_period_dbu [expr {round($::rules_reserved_period * $scale)}]
set reserved_offset_dbu [expr {round($::rules_metal5_offset * $scale)}]
set jog_margin [expr {round(20.0 * $scale)}]
for {set round 1} {$round <= 2} {incr round} {
    set jogs [trunk_reserved_jogs $trunk_nets]
    if {[llength $jogs] == 0} {
        break
    }
    set jog_nets [lsort -unique [lmap jog $jogs { lindex $jog 0 }]]
    set guards {}
    foreach jog $jogs {
        lassign [grow_box [lindex $jog 1] $jog_margin] xlo ylo xhi yhi
        set horizontal [expr {$::rules_metal5_direction eq "HORIZONTAL"}]
        lassign [expr {$horizontal ? [list $ylo $yhi] : [list $xlo $xhi]}] low high
        for {set k [expr {($low - $reserved_offset_dbu) / $reserved_period_dbu}]} \
                {$reserved_offset_dbu + $k * $reserved_period_dbu <= $high} {incr k} {
            set centre [expr {$reserved_offset_dbu + $k * $reserved_period_dbu}]
            foreach side {-1 1} {
                set track [expr {$centre + $side * $metal5_pitch}]
                set a [expr {$track - $metal5_width / 2}]
                set b [expr {$track + $metal5_width / 2}]
                if {$horizontal} {
                    lappend guards [odb::dbObstruction_create $block $metal5_layer $xlo $a $xhi $b]
                } else {
                    lappend guards [odb::dbObstruction_create $block $metal5_layer $a $ylo $b $yhi]
                }
            }
        }
    }
    puts "route: reserved-track round $round, [llength $jogs] trunk jogs on [llength $jog_nets] nets, [llength $guards] track guards"
    global_route -start_incremental
    foreach net $jog_nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_nets_first $route_options [lmap net $jog_nets { $net getName }]
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
    }
}
set jogs [trunk_reserved_jogs $trunk_nets]
if {[llength $jogs] > 0} {
    foreach jog $jogs {
        puts "route: [[lindex $jog 0] getName] keeps a Metal5 shape beside a reserved track at [lindex $jog 1]"
    }
}

check_antennas -report_file [file join $out_dir antenna.rpt]
global_connect
foreach name [dict keys $undiode_nets] {
    if {[check_antennas -net $name] > 0} {
        error "route.tcl: trunk net $name breaks the antenna rules without its diode"
    }
}

# The router's own rule check of the last pass
set drc_count 0
set drc_report [open [file join $out_dir route_drc.rpt]]
foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr drc_count
    }
}
close $drc_report
puts "route: $drc_count router rule violations"

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Wire of every trunk net on the trunk layers and below them, and its pieces
# below them
set trunk_report [open [file join $out_dir trunk_layers.rpt] w]
puts $trunk_report [format "%-40s %-12s %10s %10s %7s %12s" net rule upper_um lower_um pieces longest_um]
set trunk_longest 0
set trunk_bad {}
foreach net $trunk_nets {
    set upper 0
    foreach shape [net_wire_shapes $net] {
        lassign $shape via low high box
        lassign $box xlo ylo xhi yhi
        if {!$via && $low >= $trunk_floor} {
            incr upper [expr {max($xhi - $xlo, $yhi - $ylo)}]
        }
    }
    set lower 0
    set longest 0
    set pieces [trunk_pieces $net $trunk_floor]
    foreach piece $pieces {
        lassign $piece length pins rises
        incr lower $length
        set longest [expr {max($longest, $length)}]
        if {$pins != 1 || !$rises || $length > $trunk_stub} {
            lappend trunk_bad [$net getName]
        }
    }
    set trunk_longest [expr {max($trunk_longest, $longest)}]
    puts $trunk_report [format "%-40s %-12s %10.2f %10.2f %7d %12.2f" [$net getName] \
        [[$net getNonDefaultRule] getName] [expr {$upper / double($scale)}] \
        [expr {$lower / double($scale)}] [llength $pieces] [expr {$longest / double($scale)}]]
}
close $trunk_report
puts [format "route: longest trunk piece below %s is %.2f um, %d pieces are no pin access stub" \
    [lindex $trunk_layers 0] [expr {$trunk_longest / double($scale)}] [llength $trunk_bad]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db      [file join $out_dir $design.odb]
write_def     [file join $out_dir $design.def]
write_verilog [file join $out_dir $design.v]

if {$drc_count > 0} {
    error "route.tcl: the detailed route left $drc_count rule violations, see route_drc.rpt"
}

# A longer piece of trunk below the trunk layers is routing, not pin access
if {[llength $trunk_bad] > 0} {
    error "route.tcl: trunk nets [lsort -unique $trunk_bad] have pieces below [lindex $trunk_layers 0] that are no pin access stub, see trunk_layers.rpt"
}

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
set rules [flow_env RCX_RULES [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 rcx_patterns.rules]]
extract_parasitics -ext_model_file $rules
write_spef [file join $out_dir $design.spef]
read_spef [file join $out_dir $design.spef]
stage_reports $out_dir $flow_corners
