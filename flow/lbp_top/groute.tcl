# ============================================================================
# groute.tcl  Global route of the placed top, congestion and routing cuts
# ============================================================================
# Environment: as flow/scripts/load.tcl with DB_IN, and OUT_DIR

set script_dir [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $script_dir load.tcl]
source [file join $level_dir regions.tcl]
set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set block [ord::get_db_block]

proc report_text {args} {
    with_output_to_variable text $args
    return $text
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals on Metal2 to Metal5. The reserved Metal5 tracks stand in the
# database as obstructions from the floorplan on.
set_routing_layers -signal Metal2-$::rules_top_signal_layer
foreach {layer share} $groute_budget_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set metal5_obstructions 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $::rules_metal5_layer} {
        incr metal5_obstructions
    }
}
if {$metal5_obstructions == 0} {
    error "groute.tcl: the reserved Metal5 tracks are not obstructed"
}

set start [clock seconds]
tee -quiet -file [file join $out_dir groute.log] [list global_route -verbose -allow_congestion \
    -congestion_report_file [file join $out_dir congestion_markers.rpt]]
set route_seconds [expr {[clock seconds] - $start}]
write_guides [file join $out_dir $design_name.guide]

estimate_parasitics -global_routing
set summary [open [file join $out_dir summary.rpt] w]
puts $summary "global route     $route_seconds s"
puts $summary "reserved Metal5  $metal5_obstructions obstructions"
puts $summary [report_text report_worst_slack -max -digits 3]
puts $summary [report_text report_tns -max -digits 3]
close $summary
report_checks -path_delay max -group_path_count 10 -digits 3 > [file join $out_dir timing_setup.rpt]

# ----------------------------------------------------------------------------
# Demand and capacity by gcell
# ----------------------------------------------------------------------------
# Demand counts the guide segments that leave each gcell on its east side
# (Metal3, Metal5) or its north side (Metal2, Metal4), as the router counts
# its gcell edges. Capacity is
# the tracks through the gcell less those under a macro, a reserved track or
# a supply wire, less the share held back.
derive_floorplan_figures
set grid  [$block getGCellGrid]
set grid_x [lmap x [$grid getGridX] {ord::dbu_to_microns $x}]
set grid_y [lmap y [$grid getGridY] {ord::dbu_to_microns $y}]
set columns [llength $grid_x]
set rows    [llength $grid_y]
set gcell   [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
lassign [dbu_box [$block getDieArea]] die_x1 die_y1 die_x2 die_y2

proc gcell_index {value step count} {
    expr {max(0, min($count - 1, int(floor($value / $step))))}
}

#                  layer    direction  pitch
set layer_info {
                   Metal2   V          0.48
                   Metal3   H          0.42
                   Metal4   V          0.48
                   Metal5   H          0.42
}
foreach {layer direction pitch} $layer_info {
    dict set layer_direction $layer $direction
    dict set layer_pitch $layer $pitch
    set share [dict get $groute_budget_adjustments $layer]
    set tracks [expr {$gcell / $pitch}]
    if {$layer eq $::rules_metal5_layer} {
        set tracks [expr {$tracks * ($::rules_reserved_every - 1) / double($::rules_reserved_every)}]
    }
    dict set nominal $layer [expr {$tracks * (1.0 - $share)}]
}

array set demand {}
array set capacity {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        foreach direction {H V} {
            set demand($direction,$column,$row) 0
            set capacity($direction,$column,$row) 0.0
        }
    }
}

# Macros: a bank closes Metal2 to Metal4, a partition every layer
array set closed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [dbu_box [$inst getBBox]] x1 y1 x2 y2
    set kind [expr {[[$inst getMaster] getName] eq $stripe_master ? "all" : "lower"}]
    for {set row [gcell_index [expr {$y1 + $gcell / 2}] $gcell $rows]} {$row <= [gcell_index [expr {$y2 - $gcell / 2}] $gcell $rows]} {incr row} {
        for {set column [gcell_index [expr {$x1 + $gcell / 2}] $gcell $columns]} {$column <= [gcell_index [expr {$x2 - $gcell / 2}] $gcell $columns]} {incr column} {
            set closed($column,$row) $kind
        }
    }
}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set kind [expr {[info exists closed($column,$row)] ? $closed($column,$row) : "none"}]
        foreach {layer direction pitch} $layer_info {
            if {$kind eq "all" || ($kind eq "lower" && $layer ne $::rules_metal5_layer)} {
                continue
            }
            set capacity($direction,$column,$row) [expr {$capacity($direction,$column,$row) + [dict get $nominal $layer]}]
        }
    }
}

# Supply wires take the tracks that they cover
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {![dict exists $layer_direction $layer]} {
                continue
            }
            set direction [dict get $layer_direction $layer]
            set pitch     [dict get $layer_pitch $layer]
            lassign [dbu_box $box] x1 y1 x2 y2
            set share [expr {1.0 - [dict get $groute_budget_adjustments $layer]}]
            for {set row [gcell_index $y1 $gcell $rows]} {$row <= [gcell_index $y2 $gcell $rows]} {incr row} {
                for {set column [gcell_index $x1 $gcell $columns]} {$column <= [gcell_index $x2 $gcell $columns]} {incr column} {
                    set gx1 [lindex $grid_x $column]
                    set gy1 [lindex $grid_y $row]
                    if {$direction eq "H"} {
                        set covered [expr {min($y2, $gy1 + $gcell) - max($y1, $gy1)}]
                    } else {
                        set covered [expr {min($x2, $gx1 + $gcell) - max($x1, $gx1)}]
                    }
                    if {$covered > 0} {
                        set capacity($direction,$column,$row) [expr {max(0.0,
                            $capacity($direction,$column,$row) - ($covered / $pitch + 1) * $share)}]
                    }
                }
            }
        }
    }
}

# Guides
set guides {}
set channel [open [file join $out_dir $design_name.guide]]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} {
        continue
    }
    lassign $line x1 y1 x2 y2 layer
    if {![dict exists $layer_direction $layer]} {
        continue
    }
    set box [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] $layer]
    lappend guides $box
    lassign $box x1 y1 x2 y2
    set direction  [dict get $layer_direction $layer]
    set row_low    [gcell_index [expr {$y1 + 0.01}] $gcell $rows]
    set row_high   [gcell_index [expr {$y2 - 0.01}] $gcell $rows]
    set column_low [gcell_index [expr {$x1 + 0.01}] $gcell $columns]
    set column_high [gcell_index [expr {$x2 - 0.01}] $gcell $columns]
    if {$direction eq "H"} {
        incr column_high -1
    } else {
        incr row_high -1
    }
    for {set row $row_low} {$row <= $row_high} {incr row} {
        for {set column $column_low} {$column <= $column_high} {incr column} {
            incr demand($direction,$column,$row)
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Congestion by region
# ----------------------------------------------------------------------------
lassign [region_boxes] core blocked regions
proc gcell_region {x y} {
    global bank_boxes regions stripe_keepout_west
    if {$x >= $stripe_keepout_west} {
        return "partition stack"
    }
    foreach box $bank_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return "over banks"
        }
    }
    foreach entry $regions {
        lassign [lindex $entry 1] x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return [lindex $entry 0]
        }
    }
    return "rest of bank region"
}

set region_names {spine "pin channels" "tier gaps" "over banks" "rest of bank region" "partition stack"}
foreach name $region_names {
    foreach key {demand_H capacity_H demand_V capacity_V over gcells} {
        dict set totals $name $key 0.0
    }
}
set ratios {}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[lindex $grid_y $row] + $gcell / 2}]
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[lindex $grid_x $column] + $gcell / 2}]
        set name [gcell_region $x $y]
        set worst 0.0
        foreach direction {H V} {
            set used  $demand($direction,$column,$row)
            set room  $capacity($direction,$column,$row)
            dict set totals $name demand_$direction [expr {[dict get $totals $name demand_$direction] + $used}]
            dict set totals $name capacity_$direction [expr {[dict get $totals $name capacity_$direction] + $room}]
            if {$used > 0} {
                set worst [expr {max($worst, $room > 0.5 ? $used / $room : 9.0)}]
            }
        }
        dict set totals $name gcells [expr {[dict get $totals $name gcells] + 1}]
        if {$worst > 1.0} {
            dict set totals $name over [expr {[dict get $totals $name over] + 1}]
        }
        lappend line [expr {$name eq "partition stack" && $worst == 0.0 ? -1.0 : $worst}]
    }
    lappend ratios $line
}

set out [open [file join $out_dir congestion.rpt] w]
puts $out "gcell $gcell um, capacity at the routing budget's shares"
puts $out ""
puts $out [format "%-22s %10s %10s %7s %10s %10s %7s %9s" region "E-W need" "E-W room" "" "N-S need" "N-S room" "" "over 100%"]
foreach name $region_names {
    set t [dict get $totals $name]
    set h [expr {[dict get $t capacity_H] > 0 ? 100.0 * [dict get $t demand_H] / [dict get $t capacity_H] : 0}]
    set v [expr {[dict get $t capacity_V] > 0 ? 100.0 * [dict get $t demand_V] / [dict get $t capacity_V] : 0}]
    puts $out [format "%-22s %10.0f %10.0f %6.0f%% %10.0f %10.0f %6.0f%% %8.1f%%" $name \
        [dict get $t demand_H] [dict get $t capacity_H] $h [dict get $t demand_V] [dict get $t capacity_V] $v \
        [expr {100.0 * [dict get $t over] / max(1, [dict get $t gcells])}]]
}
close $out

# ----------------------------------------------------------------------------
# Congestion picture
# ----------------------------------------------------------------------------
# One gcell is three pixels, north up. Green is under half the room, yellow
# near it, red above it and magenta above twice; the partitions are grey.
proc png_chunk {type data} {
    set crc [zlib crc32 $type$data]
    return [binary format I [string length $data]]$type$data[binary format I $crc]
}
proc ratio_colour {ratio} {
    if {$ratio < 0} {
        return {110 110 110}
    }
    set stops {0.0 {0 40 0} 0.5 {0 170 0} 0.85 {230 230 0} 1.0 {255 140 0} 1.5 {230 0 0} 2.0 {230 0 230}}
    set previous {0.0 {0 40 0}}
    foreach {limit colour} $stops {
        if {$ratio <= $limit} {
            lassign $previous low low_colour
            set part [expr {$limit > $low ? ($ratio - $low) / ($limit - $low) : 1.0}]
            return [lmap a $low_colour b $colour {expr {int($a + ($b - $a) * $part)}}]
        }
        set previous [list $limit $colour]
    }
    return {230 0 230}
}
set scale 3
set raw ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set pixels ""
    foreach ratio [lindex $ratios $row] {
        set rgb [binary format ccc {*}[ratio_colour $ratio]]
        append pixels [string repeat $rgb $scale]
    }
    for {set copy 0} {$copy < $scale} {incr copy} {
        append raw \x00 $pixels
    }
}
set png [open [file join $out_dir ${design_name}_congestion.png] wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [png_chunk IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $png [png_chunk IEND ""]
close $png

# ----------------------------------------------------------------------------
# Routing cuts
# ----------------------------------------------------------------------------
# The cuts of the routing budget: guide segments that cross the cut line,
# against the free tracks across it. A track is free where no shape, widened
# by its spacing and half a track, covers it at the line.
proc free_tracks {pitch vertical position low high boxes} {
    set free 0
    for {set track [expr {ceil($low / $pitch) * $pitch}]} {$track < $high} {set track [expr {$track + $pitch}]} {
        set blocked 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set width [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]
            set keepout [expr {($width < 0.39 ? 0.21 : 0.24) + 0.1}]
            if {$vertical} {
                set hit [expr {$track > $x1 - $keepout && $track < $x2 + $keepout}]
            } else {
                set hit [expr {$track > $y1 - $keepout && $track < $y2 + $keepout}]
            }
            if {$hit} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr free
        }
    }
    return $free
}

proc blocking_boxes {layer_name} {
    set block [ord::get_db_block]
    set boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [dbu_box $box]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [dbu_box $box]
                }
            }
        }
    }
    if {$layer_name ne $::rules_metal5_layer} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend boxes [dbu_box [$inst getBBox]]
            }
        }
    }
    return $boxes
}

set budget_share 0.6
set pitches $layer_pitch
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    dict set blockers $layer [blocking_boxes $layer]
}

proc cut_line {name layers vertical position spans} {
    global guides pitches blockers budget_share
    set demand 0
    set tracks 0
    foreach span $spans {
        lassign $span low high
        foreach guide $guides {
            lassign $guide x1 y1 x2 y2 layer
            if {$layer ni $layers} {
                continue
            }
            if {($vertical && $y1 < $position && $y2 > $position && $x2 > $low && $x1 < $high) ||
                    (!$vertical && $x1 < $position && $x2 > $position && $y2 > $low && $y1 < $high)} {
                incr demand
            }
        }
        foreach layer $layers {
            set boxes {}
            foreach box [dict get $blockers $layer] {
                lassign $box x1 y1 x2 y2
                if {($vertical && $position >= $y1 && $position <= $y2 && $x2 > $low && $x1 < $high) ||
                        (!$vertical && $position >= $x1 && $position <= $x2 && $y2 > $low && $y1 < $high)} {
                    lappend boxes $box
                }
            }
            incr tracks [free_tracks [dict get $pitches $layer] $vertical $position $low $high $boxes]
        }
    }
    list $name $demand $tracks [expr {int($tracks * $budget_share)}]
}

set spine_west $bank_region_east
set spine_east $stripe_west
set tier_ys [lsort -real $bank_tier_y]
set cuts {}

# East-west cut lines at mid-height of each tier, across the spine and the
# pin channels
foreach tier_y $tier_ys {
    set y [expr {$tier_y + $bank_height / 2}]
    set spans [list [list $spine_west $spine_east]]
    set edges [lsort -real [concat {*}[lmap box $bank_boxes {
        if {[lindex $box 1] != $tier_y} continue
        list [lindex $box 0] [lindex $box 2]
    }]]]
    foreach {west east} [lrange $edges 1 end-1] {
        if {$east - $west > 20.0} {
            lappend spans [list $west $east]
        }
    }
    lappend cuts [cut_line [format "spine and channels, y %.0f" $y] {Metal2 Metal4} 1 $y $spans]
}

# North-south cut lines through each tier over its banks, Metal5 alone;
# the busiest bank of the tier is listed
foreach tier_y $tier_ys {
    set worst {}
    foreach box $bank_boxes {
        if {[lindex $box 1] != $tier_y} {
            continue
        }
        set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        set cut [cut_line [format "Metal5 over tier at y %.0f, x %.0f" $tier_y $x] \
            [list $::rules_metal5_layer] 0 $x [list [list $tier_y [expr {$tier_y + $bank_height}]]]]
        if {$worst eq "" || [lindex $cut 1] > [lindex $worst 1]} {
            set worst $cut
        }
    }
    lappend cuts $worst
}

# North-south cut lines through the tier gaps, Metal3 and Metal5
for {set gap 0} {$gap < [llength $bank_tier_y] - 1} {incr gap} {
    set top    [lindex $bank_tier_y $gap]
    set bottom [expr {[lindex $bank_tier_y [expr {$gap + 1}]] + $bank_height}]
    foreach x [list [expr {$spine_west / 3}] [expr {2 * $spine_west / 3}]] {
        lappend cuts [cut_line [format "tier gap %d, x %.0f" $gap $x] {Metal3 Metal5} 0 $x [list [list $bottom $top]]]
    }
}

set out [open [file join $out_dir cuts.rpt] w]
puts $out [format "%-40s %8s %8s %8s %8s" cut demand tracks "at 60%" "share"]
foreach cut $cuts {
    lassign $cut name need tracks budget
    puts $out [format "%-40s %8d %8d %8d %7.0f%%" $name $need $tracks $budget \
        [expr {$budget > 0 ? 100.0 * $need / $budget : 0}]]
}
close $out

# ----------------------------------------------------------------------------
# Global route with the routing stage's shares
# ----------------------------------------------------------------------------
# The saved database keeps this route, whose guides the routing stage would
# start from.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
tee -quiet -file [file join $out_dir groute_route_shares.log] {global_route -verbose -allow_congestion}

write_db  [file join $out_dir $design_name.odb]
write_def [file join $out_dir $design_name.def]
