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
# Stacked vias into trunk pins
# ----------------------------------------------------------------------------
# Origin and step of a layer's tracks across the given direction (X or Y)
proc track_pattern {block layer direction} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [$grid getNumGridPatterns$direction] == 0} {
        error "trunk_access.tcl: [$layer getName] has no $direction tracks"
    }
    lassign [$grid getGridPattern$direction 0] origin count step
    list $origin $step
}

# Where a stack from a Metal1 pin to the floor level stands, as {x y1 y3
# via1}: x on a track of the vertical layers where the pin allows, y1 where
# the first via is enclosed by the pin and y3 on the nearest Metal3 track.
# Via enclosures are read from the vias. A pin without such a place gives "".
proc stub_site {iterm block straps vias} {
    set tech [$block getTech]
    lassign [track_pattern $block [$tech findRoutingLayer 4] X] x_origin x_step
    lassign [track_pattern $block [$tech findRoutingLayer 3] Y] y_origin y_step
    set grid [expr {max(1, [$tech getManufacturingGrid])}]
    set best ""
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] != 1} {
            continue
        }
        set xlo [$rect xMin]
        set ylo [$rect yMin]
        set xhi [$rect xMax]
        set yhi [$rect yMax]
        set centre_x [expr {($xlo + $xhi) / 2}]
        set centre_y [expr {($ylo + $yhi) / 2}]
        foreach via1 [lrange $vias 0 end-2] {
            set enclosure [via_enclosure $via1 1]
            lassign $enclosure half_x half_y
            set low_y  [expr {$ylo + $half_y}]
            set high_y [expr {$yhi - $half_y}]
            if {$low_y > $high_y} {
                continue
            }
            set nearest_track [expr {$y_origin + round(double($centre_y - $y_origin) / $y_step) * $y_step}]
            set y1 [expr {min(max($nearest_track, $low_y), $high_y)}]
            set y3 [expr {$y_origin + round(double($y1 - $y_origin) / $y_step) * $y_step}]
            # Every place on the manufacturing grid is tried, and one off
            # the tracks costs more, since a pin such as a diode's can be
            # too narrow for a via on a track.
            set first_x [expr {(($xlo + $half_x + $grid - 1) / $grid) * $grid}]
            for {set x $first_x} {$x <= $xhi - $half_x} {incr x $grid} {
                set clear 1
                foreach strap $straps {
                    lassign $strap left bottom right top
                    if {$x > $left && $x < $right && $y3 > $bottom && $y3 < $top} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set off_track [expr {abs($x - ($x_origin + round(double($x - $x_origin) / $x_step) * $x_step))}]
                set cost [expr {100 * $off_track + abs($x - $centre_x) + abs($y1 - $centre_y) + abs($y3 - $y1)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y1 $y3 $via1]
                }
            }
        }
    }
    lrange $best 1 end
}

# Half width and half height of a via's shape on one routing level
proc via_enclosure {via level} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
            return [list [expr {([$box xMax] - [$box xMin]) / 2}] [expr {([$box yMax] - [$box yMin]) / 2}]]
        }
    }
    error "trunk_access.tcl: via [$via getName] has no shape on level $level"
}

# The router takes a lower-layer jog from a passing trunk wire as the way
# into a pin, so where the trunk's Metal4 via lands is left to its costs.
# Each standard-cell pin of the net below the floor level therefore gets a
# stack of vias straight up from the pin to the floor layer, clear of the
# straps, and the router joins the stacks on the trunk layers. The net's old
# wire is replaced. Returns the count of stacks and the pins that found no
# place for one.
proc trunk_pin_stubs {net straps vias} {
    set block [$net getBlock]
    set tech  [$block getTech]
    set metal1 [$tech findRoutingLayer 1]
    set stacks {}
    set missed {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set low 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1} {
                set low 1
            }
        }
        if {!$low} {
            continue
        }
        set site [stub_site $iterm $block $straps $vias]
        if {$site eq ""} {
            lappend missed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend stacks $site
        }
    }

    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength $stacks] == 0} {
        return [list 0 $missed]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach stack $stacks {
        lassign $stack x y1 y3 via1
        $encoder newPath $metal1 ROUTED
        $encoder addPoint $x $y1
        $encoder addTechVia $via1
        if {$y3 != $y1} {
            $encoder addPoint $x $y3
        }
        foreach via [lrange $vias end-1 end] {
            $encoder addTechVia $via
        }
    }
    $encoder end
    list [llength $stacks] $missed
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
