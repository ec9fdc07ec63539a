# ============================================================================
# trunk_access.tcl  Pin access pieces of clock trunk nets
# ============================================================================

set trunk_shape_iterator [odb::new_dbWireShapeItr]
set trunk_shape          [odb::new_dbShape]

proc boxes_touch {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    expr {$axlo <= $bxhi && $bxlo <= $axhi && $aylo <= $byhi && $bylo <= $ayhi}
}

proc grow_box {box margin} {
    lassign $box xlo ylo xhi yhi
    list [expr {$xlo - $margin}] [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]
}

# Lowest and highest routing level of a wire shape or via
proc shape_levels {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    list $level $level
}

# Wire, patch and via shapes of a net as {via low high box}
proc net_wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    odb::dbWireShapeItr_begin $::trunk_shape_iterator $wire
    while {[odb::dbWireShapeItr_next $::trunk_shape_iterator $::trunk_shape]} {
        set shape $::trunk_shape
        lappend shapes [list [$shape isVia] {*}[shape_levels $shape] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Pieces below the trunk layers
# ----------------------------------------------------------------------------
# A piece is a set of wires, patches and vias below the floor level that touch
# on a shared layer. It is measured as the compliance report measures it:
# wire length less width, summed over the piece, the pins it touches and
# whether a via lifts it to the floor level. Returns {length pins rises box
# pin_box} for each piece, in database units.
proc trunk_pieces {net floor} {
    set lower {}
    foreach shape [net_wire_shapes $net] {
        lassign $shape via low high box
        if {$low < $floor} {
            lappend lower $shape
        }
    }
    set count [llength $lower]
    if {$count == 0} {
        return {}
    }

    # Union of touching shapes
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parent $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $lower $i] via low high box
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $lower $j] other_via other_low other_high other_box
            set shared [expr {min($high, $other_high, $floor - 1) >= max($low, $other_low)}]
            if {!$shared || ![boxes_touch $box $other_box]} {
                continue
            }
            set a $i
            while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
            set b $j
            while {[lindex $parent $b] != $b} { set b [lindex $parent $b] }
            if {$a != $b} {
                lset parent $a $b
            }
        }
    }
    set members {}
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {[lindex $parent $root] != $root} { set root [lindex $parent $root] }
        dict lappend members $root $i
    }

    # Pins of the net below the floor
    # Each entry is {pin level box}; a pin may have several shapes
    set pins {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $floor} {
                lappend pins [list $iterm [$layer getRoutingLevel] \
                    [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level < $floor} {
                    lappend pins [list $bterm $level [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }

    set pieces {}
    dict for {root indices} $members {
        set length 0
        set rises 0
        set touched {}
        set piece_box ""
        foreach i $indices {
            lassign [lindex $lower $i] via low high box
            lassign $box xlo ylo xhi yhi
            if {$via} {
                if {$high >= $floor} {
                    set rises 1
                }
            } else {
                set dx [expr {$xhi - $xlo}]
                set dy [expr {$yhi - $ylo}]
                incr length [expr {max($dx, $dy) - min($dx, $dy)}]
            }
            if {$piece_box eq ""} {
                set piece_box $box
            } else {
                lassign $piece_box pxlo pylo pxhi pyhi
                set piece_box [list [expr {min($pxlo, $xlo)}] [expr {min($pylo, $ylo)}] \
                    [expr {max($pxhi, $xhi)}] [expr {max($pyhi, $yhi)}]]
            }
            foreach pin $pins {
                lassign $pin owner level pin_box
                if {$low <= $level && $level <= $high && [boxes_touch $box $pin_box]} {
                    dict set touched $owner $pin_box
                }
            }
        }
        set pin_box [expr {[dict size $touched] > 0 ? [lindex [dict values $touched] 0] : $piece_box}]
        lappend pieces [list $length [dict size $touched] $rises $piece_box $pin_box]
    }
    return $pieces
}

# Pieces that are no pin access stub: more or less than one pin, no rise to
# the floor level, or more wire than the stub allows
proc trunk_bad_pieces {nets floor stub} {
    set bad {}
    foreach net $nets {
        foreach piece [trunk_pieces $net $floor] {
            lassign $piece length pins rises
            if {$pins != 1 || !$rises || $length > $stub} {
                lappend bad [list $net {*}$piece]
            }
        }
    }
    return $bad
}

# ----------------------------------------------------------------------------
# Nets near a place
# ----------------------------------------------------------------------------
# Signal and clock nets with a wire, patch or via on the levels from low to
# high within any of the boxes
proc nets_in_boxes {block boxes low high} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set hit 0
        foreach shape [net_wire_shapes $net] {
            lassign $shape via shape_low shape_high box
            if {$shape_high < $low || $shape_low > $high} {
                continue
            }
            foreach area $boxes {
                if {[boxes_touch $box $area]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Trunk pins beside supply straps
# ----------------------------------------------------------------------------
# Boxes of the supply shapes on a layer, grown by a clearance
proc strap_boxes {block layer clearance} {
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend boxes [grow_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $clearance]
                }
            }
        }
    }
    lsort -unique $boxes
}

# Whether every pin box lies clear of every strap box
proc pins_clear {pins straps} {
    foreach pin $pins {
        foreach strap $straps {
            lassign $pin xlo ylo xhi yhi
            lassign $strap left bottom right top
            if {$xhi > $left && $xlo < $right && $yhi > $bottom && $ylo < $top} {
                return 0
            }
        }
    }
    return 1
}

# Instances with a pin on a trunk net under a strap, as {instance shift}:
# the shortest shift in x in whole sites, up to twenty, that takes all of
# the instance's trunk pins clear
proc trunk_pins_under {nets straps site} {
    set boxes {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            dict lappend boxes [$iterm getInst] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # Only standard cells move, and only along their own row. Macros and
    # hardened blocks on a trunk net stay where the floorplan put them.
    set row_spans {}
    foreach row [[[lindex $nets 0] getBlock] getRows] {
        set row_box [$row getBBox]
        dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
    }
    set found {}
    dict for {inst pins} $boxes {
        if {[[$inst getMaster] isBlock] || [pins_clear $pins $straps]} {
            continue
        }
        set cell_box [$inst getBBox]
        set spans {}
        if {[dict exists $row_spans [$cell_box yMin]]} {
            set spans [dict get $row_spans [$cell_box yMin]]
        }
        for {set sites 1} {$sites <= 20} {incr sites} {
            foreach shift [list [expr {-$sites * $site}] [expr {$sites * $site}]] {
                set inside 0
                foreach span $spans {
                    if {[$cell_box xMin] + $shift >= [lindex $span 0] && [$cell_box xMax] + $shift <= [lindex $span 1]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    continue
                }
                set moved [lmap pin $pins {
                    lassign $pin xlo ylo xhi yhi
                    list [expr {$xlo + $shift}] $ylo [expr {$xhi + $shift}] $yhi
                }]
                if {[pins_clear $moved $straps]} {
                    dict set found $inst $shift
                    break
                }
            }
            if {[dict exists $found $inst]} {
                break
            }
        }
    }
    return $found
}
