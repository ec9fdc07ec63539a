# ============================================================================
# compliance.tcl  Product rule compliance of a routed level
# ============================================================================
# Environment: LEVEL, DEF, TECH_LEF, CELL_LEF, SRAM_LEF, STRIPE_LEF (top),
# RULES_TCL, TRUNK_STUB (um), PENDING, REPORT; optional CLOCK_PORT (clk)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] results.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set report compliance.txt
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set report $::env(REPORT)
}
file mkdir [file dirname $report]

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
switch -- $level {
    stripe_pipeline { set prefix compliance_stripe }
    lbp_top         { set prefix compliance_top }
    default {
        detail "LEVEL must be stripe_pipeline or lbp_top, not '$level'"
        record compliance_inputs 0 error "LEVEL, DEF, LEFs and rules readable"
        finish
    }
}

set lef_names {TECH_LEF CELL_LEF SRAM_LEF}
if {$level eq "lbp_top"} {
    lappend lef_names STRIPE_LEF
}
if {[catch {
    source [environment RULES_TCL]
    foreach name {metal5_layer metal5_direction metal5_offset reserved_period
                  reserved_width trunk_layers trunk_spacing padded_masters} {
        if {![info exists ::rules_$name]} {
            error "the product rules set no rules_$name"
        }
    }
    set trunk_stub [environment TRUNK_STUB]
    if {![string is double -strict $trunk_stub] || $trunk_stub < 0} {
        error "TRUNK_STUB '$trunk_stub' is not a length in um"
    }
    foreach name $lef_names {
        set lef [environment $name]
        if {![file readable $lef]} {
            error "$name $lef is not readable"
        }
        read_lef $lef
    }
    set def [environment DEF]
    if {![file readable $def]} {
        error "DEF $def is not readable"
    }
    read_def $def
    if {[ord::get_db_block] eq "NULL"} {
        error "no design in $def"
    }
} input_error]} {
    detail $input_error
    record ${prefix}_inputs 0 error "DEF, LEFs and product rules readable"
    finish
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
detail "$level: $def"

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc dbu {microns} {
    expr {round($microns * $::dbu)}
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# A wire's path opcodes name their layer by its database id
set layer_names {}
foreach layer [$tech getLayers] {
    dict set layer_names [$layer getId] [$layer getName]
}
set metal5      [$tech findLayer $::rules_metal5_layer]
set trunk_floor [[$tech findLayer [lindex $::rules_trunk_layers 0]] getRoutingLevel]

# Layers below the trunk layers: routing layers under the first trunk layer,
# and the cut layers up to it. A cut into the first trunk layer rises.
set lower_layers {}
set rising_cuts  {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    switch -- [$layer getType] {
        ROUTING {
            if {[$layer getRoutingLevel] < $trunk_floor} {
                dict set lower_layers $name 1
            }
        }
        CUT {
            set upper [$layer getUpperLayer]
            if {$upper ne "NULL" && [$upper getRoutingLevel] <= $trunk_floor} {
                dict set lower_layers $name 1
                if {[$upper getRoutingLevel] == $trunk_floor} {
                    dict set rising_cuts $name 1
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Shapes of a net
# ----------------------------------------------------------------------------
# A shape is {kind layer xlo ylo xhi yhi}, of kind wire (a segment with its
# extensions, or a router patch), via:N (a cut or metal box of via N, so that
# a via's layers stay connected), via (a box of a supply via) or pin.
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        lappend boxes [list [$layer getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set via_count     0
set patch_count   0

proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }

    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                set index [incr ::via_count]
                foreach box [via_boxes $via $x $y] {
                    lappend shapes [list via:$index {*}$box]
                }
            } else {
                lappend shapes [list wire [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # The path iterator skips the router's patches (RECT in the DEF), so they
    # are decoded from the wire's own opcodes: 0 path (data: layer id),
    # 1 short, 2 junction, 4 x, 5 y, 7 and 8 vias, 13 virtual wire and 14
    # rectangle (four offsets). A patch follows the first point of a path
    # and lies relative to it, on the path's layer.
    set length [$wire length]
    set layer ""
    set x ""
    set y ""
    for {set index 0} {$index < $length} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 0x1f}]
        switch -- $opcode {
            0 {
                set layer [dict get $::layer_names [$wire getData $index]]
                set x ""
                set y ""
            }
            1 - 2 - 7 - 8 - 13 {
                set layer ""
            }
            4 {
                set x [$wire getData $index]
            }
            5 {
                set y [$wire getData $index]
            }
            14 {
                if {$layer eq "" || $x eq "" || $y eq ""} {
                    error "net [$net getName]: a patch at opcode $index has no path point to lie on"
                }
                lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] \
                    x1 y1 x2 y2
                lappend shapes [list wire $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                    [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
                incr ::patch_count
                incr index 3
            }
        }
    }
    return $shapes
}

# Supply shapes of a special net: straps, rails and the boxes of its vias
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [via_boxes $via $x $y] {
                    lappend shapes [list via {*}$via_box]
                }
            } else {
                lappend shapes [list wire [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc pin_shapes {net} {
    set shapes {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list pin [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Distance between rectangles, 0 where they touch or overlap
proc separation {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    set dx [expr {max(0, $bxlo - $axhi, $axlo - $bxhi)}]
    set dy [expr {max(0, $bylo - $ayhi, $aylo - $byhi)}]
    expr {hypot($dx, $dy)}
}

proc touching {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    expr {$axlo <= $bxhi && $bxlo <= $axhi && $aylo <= $byhi && $bylo <= $ayhi}
}

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------
# Track k of the reserved set is centred at offset + k x period from the
# level's origin and is a band of the reserved width across the die. A shape's
# gap is measured across the tracks, and its run along them gives the column
# of the LEF's spacing table. A shape over a band has a negative gap.
set reserved_offset [dbu $::rules_metal5_offset]
set reserved_period [dbu $::rules_reserved_period]
set reserved_half   [expr {[dbu $::rules_reserved_width] / 2}]
set reserved_width  [expr {2 * $reserved_half}]
set horizontal      [expr {$::rules_metal5_direction eq "HORIZONTAL"}]
lassign $die_rect die_xlo die_ylo die_xhi die_yhi
if {$horizontal} {
    lassign [list $die_ylo $die_yhi] across_low across_high
} else {
    lassign [list $die_xlo $die_xhi] across_low across_high
}

# {gap required run} of a Metal5 rectangle to its nearest reserved track
proc reserved_gap {rect} {
    lassign $rect xlo ylo xhi yhi
    if {$::horizontal} {
        lassign [list $ylo $yhi [expr {min($xhi, $::die_xhi) - max($xlo, $::die_xlo)}] [expr {$yhi - $ylo}]] low high run width
    } else {
        lassign [list $xlo $xhi [expr {min($yhi, $::die_yhi) - max($ylo, $::die_ylo)}] [expr {$xhi - $xlo}]] low high run width
    }
    set width [expr {min($width, $run)}]
    set first [expr {int(floor(double($low - $::reserved_half - $::reserved_offset) / $::reserved_period))}]
    set last  [expr {int(ceil(double($high + $::reserved_half - $::reserved_offset) / $::reserved_period))}]
    set gap ""
    for {set k $first} {$k <= $last} {incr k} {
        set centre [expr {$::reserved_offset + $k * $::reserved_period}]
        set band_low  [expr {max($centre - $::reserved_half, $::across_low)}]
        set band_high [expr {min($centre + $::reserved_half, $::across_high)}]
        if {$band_high <= $band_low} {
            continue
        }
        if {$high > $band_low && $low < $band_high} {
            set this [expr {-(min($high, $band_high) - max($low, $band_low))}]
        } elseif {$low >= $band_high} {
            set this [expr {$low - $band_high}]
        } else {
            set this [expr {$band_low - $high}]
        }
        if {$gap eq "" || $this < $gap} {
            set gap $this
        }
    }
    if {$gap eq ""} {
        error "a Metal5 shape at ([um $xlo] [um $ylo]) lies off the die"
    }
    set run [expr {max($run, 0)}]
    set required [$::metal5 findV55Spacing [expr {max($width, $::reserved_width)}] $run]
    list $gap $required $run
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# The clock is followed from its port through buffers and inverters (one
# signal input, one signal output) and clock gates (output GCLK). A net with
# a load on any other cell, a register or a bank, is a leaf net. Every other
# net of the network is trunk, from the root to the last buffer before the
# leaf nets. A hardened partition's clock pin is neither: the partition's own
# report covers the tree inside it.
proc tree_output {master} {
    set inputs {}
    set outputs {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        switch -- [$term getIoType] {
            INPUT  { lappend inputs [$term getName] }
            OUTPUT { lappend outputs [$term getName] }
        }
    }
    if {"GCLK" in $outputs} {
        return GCLK
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [lindex $outputs 0]
    }
    return ""
}

set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
set trunk_nets {}
set leaf_nets  {}
set mixed_nets {}
set clock_error ""
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    set clock_error "no clock port $clock_port"
} else {
    set seen {}
    set pending [list [$clock_bterm getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        set onward 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK" && [$master getName] eq "stripe_pipeline"} {
                continue
            }
            set output [tree_output $master]
            if {$output eq ""} {
                set leaf 1
                continue
            }
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend pending $next
                incr onward
            }
        }
        if {$leaf && $onward > 0} {
            lappend mixed_nets $net
        }
        if {$leaf} {
            lappend leaf_nets $net
        } else {
            lappend trunk_nets $net
        }
    }
}
detail "clock $clock_port: [llength $trunk_nets] trunk nets, [llength $leaf_nets] leaf nets, [llength $mixed_nets] leaf nets that also feed tree cells"
foreach net $mixed_nets {
    detail "  leaf net that also feeds a tree cell: [$net getName]"
}
set trunk_ids {}
foreach net $trunk_nets {
    dict set trunk_ids [$net getId] 1
}
set ruled 0
foreach net $trunk_nets {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::rules_trunk_rule} {
        incr ruled
    }
}
detail "[llength $trunk_nets] trunk nets, $ruled of them with the rule $::rules_trunk_rule"

# ----------------------------------------------------------------------------
# Trunk shapes
# ----------------------------------------------------------------------------
set trunk_shapes {}
set trunk_spacing_dbu {}
foreach {name spacing} $::rules_trunk_spacing {
    dict set trunk_spacing_dbu $name [dbu $spacing]
}
set bucket 5000
set marked {}
foreach net $trunk_nets {
    set shapes [concat [net_shapes $net] [pin_shapes $net]]
    dict set trunk_shapes [$net getId] $shapes
    foreach shape $shapes {
        lassign $shape kind layer xlo ylo xhi yhi
        if {![dict exists $trunk_spacing_dbu $layer]} {
            continue
        }
        set reach [dict get $trunk_spacing_dbu $layer]
        for {set bx [expr {($xlo - $reach) / $bucket}]} {$bx <= ($xhi + $reach) / $bucket} {incr bx} {
            for {set by [expr {($ylo - $reach) / $bucket}]} {$by <= ($yhi + $reach) / $bucket} {incr by} {
                dict set marked $layer,$bx,$by {}
            }
        }
    }
}

# Other nets' shapes near a trunk, by bucket: {net_id rect}
proc index_shape {net_id layer rect} {
    if {![dict exists $::trunk_spacing_dbu $layer]} {
        return
    }
    lassign $rect xlo ylo xhi yhi
    for {set bx [expr {$xlo / $::bucket}]} {$bx <= $xhi / $::bucket} {incr bx} {
        for {set by [expr {$ylo / $::bucket}]} {$by <= $yhi / $::bucket} {incr by} {
            set key $layer,$bx,$by
            if {[dict exists $::marked $key]} {
                dict lappend ::marked $key [list $net_id $rect]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# One pass over every net
# ----------------------------------------------------------------------------
set signal_checked   0
set signal_bad       {}
set signal_nets_routed 0
set power_checked    0
set power_bad        {}
set power_margin     ""
set shape_error      ""

if {[catch {
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        set net_id [$net getId]
        if {[dict exists $trunk_shapes $net_id]} {
            set shapes [dict get $trunk_shapes $net_id]
        } else {
            set shapes [concat [net_shapes $net] [pin_shapes $net]]
        }
        if {$supply} {
            set shapes [concat $shapes [special_shapes $net]]
        } elseif {[$net getWire] ne "NULL"} {
            incr signal_nets_routed
        }

        foreach shape $shapes {
            lassign $shape kind layer xlo ylo xhi yhi
            set rect [list $xlo $ylo $xhi $yhi]
            index_shape $net_id $layer $rect
            if {$layer ne $::rules_metal5_layer} {
                continue
            }
            lassign [reserved_gap $rect] gap required run
            if {$supply} {
                incr power_checked
                set margin [expr {$gap - $required}]
                if {$power_margin eq "" || $margin < $power_margin} {
                    set power_margin $margin
                }
                if {$margin < 0} {
                    lappend power_bad [list [$net getName] $kind $rect $gap $required]
                }
            } else {
                incr signal_checked
                if {$gap < $required} {
                    lappend signal_bad [list [$net getName] $kind $rect $gap $required]
                }
            }
        }
    }

    # Instance pins on the trunk layers, such as a bank's supply pins
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set net_id [expr {$net eq "NULL" ? -1 : [$net getId]}]
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                set name [$layer getName]
                if {[dict exists $trunk_spacing_dbu $name]} {
                    index_shape $net_id $name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
} shape_error]} {
    detail "reading the routed shapes: $shape_error"
}
detail "$via_count vias and $patch_count router patches read on the routed nets"

# ----------------------------------------------------------------------------
# Block wires on reserved tracks
# ----------------------------------------------------------------------------
proc describe {bad} {
    lassign $bad net kind rect gap required
    lassign $rect xlo ylo xhi yhi
    return "$net $kind ([um $xlo] [um $ylo]) ([um $xhi] [um $yhi]) gap [um $gap] um, needs [um $required] um"
}

item ${prefix}_reserved_tracks "no signal or clock shape on Metal5 within the LEF spacing of a reserved track (every fourth track)" {
    if {$shape_error ne ""} {
        error $shape_error
    }
    if {$signal_nets_routed == 0} {
        detail "no signal net is routed"
        list 0 not_routed
    } else {
        detail "$signal_checked Metal5 shapes on $signal_nets_routed routed signal nets, [llength $signal_bad] too close to a reserved track"
        foreach bad [lrange $signal_bad 0 19] {
            detail "  [describe $bad]"
        }
        list [expr {[llength $signal_bad] == 0}] [llength $signal_bad]/$signal_checked
    }
}

# ----------------------------------------------------------------------------
# Metal5 supply shapes beside reserved tracks
# ----------------------------------------------------------------------------
item ${prefix}_strap_spacing "every Metal5 power shape at the LEF spacing from the reserved tracks (0.24 um for wider than 0.39 um)" {
    if {$shape_error ne ""} {
        error $shape_error
    }
    if {$power_checked == 0} {
        error "no power or ground shape on $::rules_metal5_layer"
    }
    detail "$power_checked Metal5 power and ground shapes, smallest margin over the required spacing [um $power_margin] um"
    foreach bad [lrange $power_bad 0 19] {
        detail "  [describe $bad]"
    }
    list [expr {[llength $power_bad] == 0}] [llength $power_bad]/$power_checked
}

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------
# Below the trunk layers a trunk net may only have pin access stubs: pieces
# of wire and vias, connected among themselves, that touch exactly one pin of
# the net, rise to the trunk layers and hold at most TRUNK_STUB of wire.
proc wire_length {rect} {
    lassign $rect xlo ylo xhi yhi
    set dx [expr {$xhi - $xlo}]
    set dy [expr {$yhi - $ylo}]
    expr {max($dx, $dy) - min($dx, $dy)}
}

proc find {parent node} {
    upvar 1 $parent up
    while {[lindex $up $node] != $node} {
        set node [lindex $up $node]
    }
    return $node
}

# {lower_wires bad_wires bad_pieces detail_lines} of one trunk net
proc trunk_lower {net shapes} {
    set lower {}
    set wires 0
    foreach shape $shapes {
        lassign $shape kind layer
        if {$kind ne "pin" && [dict exists $::lower_layers $layer]} {
            lappend lower $shape
            if {$kind eq "wire"} {
                incr wires
            }
        }
    }
    if {[llength $lower] == 0} {
        return [list 0 0 0 {}]
    }

    # Pieces: boxes that touch on one layer, and boxes of one via
    set count [llength $lower]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parent $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $lower $i] kind layer
        set rect [lrange [lindex $lower $i] 2 5]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $lower $j] other_kind other_layer
            set joined 0
            if {[string match via:* $kind] && $kind eq $other_kind} {
                set joined 1
            } elseif {$layer eq $other_layer && [touching $rect [lrange [lindex $lower $j] 2 5]]} {
                set joined 1
            }
            if {$joined} {
                set a [find parent $i]
                set b [find parent $j]
                if {$a != $b} {
                    lset parent $a $b
                }
            }
        }
    }

    set rising {}
    foreach shape $lower {
        lassign $shape kind layer
        if {[dict exists $::rising_cuts $layer]} {
            dict set rising $kind 1
        }
    }

    # Pins of the net below the trunk layers
    set pins {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $::trunk_floor} {
                lappend pins [list $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    foreach pin [pin_shapes $net] {
        lassign $pin kind layer
        if {[dict exists $::lower_layers $layer]} {
            lappend pins [list [$net getName]/port {*}[lrange $pin 1 end]]
        }
    }

    set pieces {}
    for {set i 0} {$i < $count} {incr i} {
        dict lappend pieces [find parent $i] $i
    }
    set bad_wires 0
    set bad_pieces 0
    set lines {}
    dict for {root members} $pieces {
        set length 0
        set touched {}
        set rises 0
        set piece_wires 0
        foreach i $members {
            lassign [lindex $lower $i] kind layer xlo ylo xhi yhi
            set rect [list $xlo $ylo $xhi $yhi]
            if {$kind eq "wire"} {
                set length [expr {$length + [wire_length $rect]}]
                incr piece_wires
            }
            if {[dict exists $rising $kind]} {
                set rises 1
            }
            foreach pin $pins {
                lassign $pin name pin_layer
                if {$pin_layer eq $layer && [touching $rect [lrange $pin 2 5]]} {
                    dict set touched $name 1
                }
            }
        }
        set stub [expr {[dict size $touched] == 1 && $rises && $length <= [dbu $::trunk_stub]}]
        if {$length > $::longest_stub && [dict size $touched] == 1 && $rises} {
            set ::longest_stub $length
        }
        if {!$stub} {
            incr bad_pieces
            incr bad_wires $piece_wires
            lappend lines "[$net getName]: [um $length] um below the trunk layers, [dict size $touched] pins, [expr {$rises ? "rises" : "does not rise"}] to [lindex $::rules_trunk_layers 0], at ([um [lindex [lindex $lower [lindex $members 0]] 2]] [um [lindex [lindex $lower [lindex $members 0]] 3]])"
        }
    }
    list $wires $bad_wires $bad_pieces $lines
}

set longest_stub 0
item ${prefix}_trunk_layers "no trunk wire below Metal4 outside pin access stubs of at most $trunk_stub um" {
    if {$clock_error ne ""} {
        error $clock_error
    }
    if {$shape_error ne ""} {
        error $shape_error
    }
    if {$signal_nets_routed == 0} {
        detail "no signal net is routed"
        return [list 0 not_routed]
    }
    set routed 0
    set lower_wires 0
    set bad_wires 0
    set bad_pieces 0
    foreach net $trunk_nets {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
        lassign [trunk_lower $net [dict get $trunk_shapes [$net getId]]] wires bad pieces lines
        incr lower_wires $wires
        incr bad_wires $bad
        incr bad_pieces $pieces
        foreach line [lrange $lines 0 9] {
            detail "  $line"
        }
    }
    if {[llength $trunk_nets] == 0} {
        error "no trunk net found from $clock_port"
    }
    if {$routed == 0} {
        detail "no trunk net is routed"
        list 0 not_routed
    } else {
        detail "$lower_wires trunk wires below [lindex $::rules_trunk_layers 0] on $routed routed trunk nets, $bad_wires of them in $bad_pieces pieces outside pin access stubs, longest stub [um $longest_stub] um"
        list [expr {$bad_wires == 0}] $bad_wires/$lower_wires
    }
}

# ----------------------------------------------------------------------------
# Clock trunk spacing
# ----------------------------------------------------------------------------
# Every trunk shape on Metal4 and Metal5 keeps the rule's double spacing to
# the shapes of every other net on its layer and, on Metal5, to the reserved
# tracks, whose buses belong to the chip. A shape within the stub length of
# one of its net's pins is pin access, where the router tapers to the
# default rule, and is only counted.
proc net_pin_rects {net} {
    set rects {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach pin [pin_shapes $net] {
        lappend rects [lrange $pin 2 5]
    }
    return $rects
}

item ${prefix}_trunk_spacing "trunk shapes on Metal4 and Metal5 beyond $trunk_stub um of their pins at least the rule's double spacing ($::rules_trunk_spacing um) from other nets and reserved tracks" {
    if {$clock_error ne ""} {
        error $clock_error
    }
    if {$shape_error ne ""} {
        error $shape_error
    }
    if {$signal_nets_routed == 0} {
        return [list 0 not_routed]
    }
    set checked 0
    set access 0
    set access_close {}
    set bad {}
    set closest ""
    set stub [dbu $trunk_stub]
    foreach net $trunk_nets {
        set net_id [$net getId]
        set pins [net_pin_rects $net]
        foreach shape [dict get $trunk_shapes $net_id] {
            lassign $shape kind layer xlo ylo xhi yhi
            if {![dict exists $trunk_spacing_dbu $layer] || $kind eq "pin"} {
                continue
            }
            set rect [list $xlo $ylo $xhi $yhi]
            set at_pin 0
            foreach pin $pins {
                if {[separation $rect $pin] <= $stub} {
                    set at_pin 1
                    break
                }
            }
            if {$at_pin} {
                incr access
            } else {
                incr checked
            }
            set required [dict get $trunk_spacing_dbu $layer]
            set nearest ""
            set neighbour ""
            for {set bx [expr {($xlo - $required) / $bucket}]} {$bx <= ($xhi + $required) / $bucket} {incr bx} {
                for {set by [expr {($ylo - $required) / $bucket}]} {$by <= ($yhi + $required) / $bucket} {incr by} {
                    foreach entry [dict get $marked $layer,$bx,$by] {
                        lassign $entry other other_rect
                        if {$other == $net_id} {
                            continue
                        }
                        set distance [separation $rect $other_rect]
                        if {$nearest eq "" || $distance < $nearest} {
                            set nearest $distance
                            set neighbour $other
                        }
                    }
                }
            }
            if {$layer eq $::rules_metal5_layer} {
                set distance [lindex [reserved_gap $rect] 0]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest [expr {max($distance, 0)}]
                    set neighbour reserved
                }
            }
            if {$nearest eq ""} {
                continue
            }
            if {$nearest >= $required} {
                if {!$at_pin && ($closest eq "" || $nearest < $closest)} {
                    set closest $nearest
                }
                continue
            }
            if {$neighbour ni {reserved -1}} {
                set neighbour [[odb::dbNet_getNet $block $neighbour] getName]
            }
            set line "[$net getName] $kind $layer ([um $xlo] [um $ylo]) ([um $xhi] [um $yhi]) [um $nearest] um from $neighbour"
            if {$at_pin} {
                lappend access_close $line
            } else {
                lappend bad $line
                if {$closest eq "" || $nearest < $closest} {
                    set closest $nearest
                }
            }
        }
    }
    if {[llength $trunk_nets] == 0} {
        error "no trunk net found from $clock_port"
    }
    detail "$access trunk shapes on the trunk layers within $trunk_stub um of a pin, [llength $access_close] of them closer than the rule"
    foreach line [lrange $access_close 0 19] {
        detail "  pin access: $line"
    }
    if {$checked == 0} {
        detail "no trunk shape on the trunk layers beyond the pins"
        list 0 not_routed
    } else {
        set closest [expr {$closest eq "" ? "none" : "[um $closest] um"}]
        detail "$checked trunk shapes on the trunk layers beyond the pins, closest other shape $closest, [llength $bad] closer than the rule"
        foreach line [lrange $bad 0 19] {
            detail "  $line"
        }
        list [expr {[llength $bad] == 0}] [llength $bad]/$checked
    }
}

# ----------------------------------------------------------------------------
# Padding of pin-dense cells
# ----------------------------------------------------------------------------
# A padded cell needs one free site on each side: no other cell closer than
# one site in its row. Fill and decap cells (class CORE SPACER) leave a site
# free. The die edge is no neighbour.
item ${prefix}_padding "no cell closer than one site beside any instance of the [llength $::rules_padded_masters] pin-dense masters" {
    set rows {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        set entry [list [$box xMin] [$box xMax] [$inst getName] [$master getName] [$box yMin] [$box yMax]]
        if {[string match CORE* $type]} {
            dict lappend rows [$box yMin] $entry
        } else {
            lappend macros $entry
        }
    }
    foreach entry $macros {
        lassign $entry xlo xhi name master ylo yhi
        dict for {row members} $rows {
            if {$row >= $ylo && $row < $yhi} {
                dict lappend rows $row $entry
            }
        }
    }

    set site_width ""
    foreach row [$block getRows] {
        set site_width [[$row getSite] getWidth]
        break
    }
    if {$site_width eq ""} {
        error "the design has no rows"
    }

    set padded 0
    set bad {}
    set smallest ""
    dict for {row members} $rows {
        set members [lsort -integer -index 0 $members]
        set count [llength $members]
        set left_edge ""
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $members $i] xlo xhi name master
            set previous $left_edge
            if {$left_edge eq "" || $xhi > $left_edge} {
                set left_edge $xhi
            }
            if {$master ni $::rules_padded_masters} {
                continue
            }
            incr padded
            set gaps {}
            if {$previous ne ""} {
                lappend gaps [list [expr {$xlo - $previous}] left]
            }
            if {$i < $count - 1} {
                lappend gaps [list [expr {[lindex [lindex $members [expr {$i + 1}]] 0] - $xhi}] right]
            }
            foreach gap $gaps {
                lassign $gap distance side
                if {$smallest eq "" || $distance < $smallest} {
                    set smallest $distance
                }
                if {$distance < $site_width} {
                    lappend bad "$name ($master) at ([um $xlo] [um $row]): [um $distance] um free on the $side"
                }
            }
        }
    }
    if {$padded == 0} {
        error "no instance of a padded master"
    }
    detail "$padded instances of padded masters, smallest free space beside one [um $smallest] um, site [um $site_width] um"
    foreach line [lrange $bad 0 19] {
        detail "  $line"
    }
    list [expr {[llength $bad] == 0}] [llength $bad]/$padded
}

finish
