# ============================================================================
# regions.tcl  Floorplan regions and the top's utilization of its free area
# ============================================================================

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}
}

proc box_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    box_area [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

proc dbu_box {rect} {
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}
}

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------
# The floorplan's figures are read back from the placed macros, so that a
# later stage finds the same regions as the floorplan drew.
proc derive_floorplan_figures {} {
    global bank_master stripe_master stripe_halo bank_height bank_width bank_tier_y
    global bank_region_west bank_facing_offset bank_pair_pitch bank_region_east
    global stripe_west stripe_keepout_west bank_boxes
    set block [ord::get_db_block]
    set bank_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} {
            lappend bank_boxes [dbu_box [$inst getBBox]]
        }
    }
    lassign [lindex $bank_boxes 0] x1 y1 x2 y2
    set bank_width  [expr {$x2 - $x1}]
    set bank_height [expr {$y2 - $y1}]
    set bank_tier_y [lsort -real -decreasing -unique [lmap box $bank_boxes {lindex $box 1}]]
    set xs [lsort -real -unique [lmap box $bank_boxes {lindex $box 0}]]
    set bank_region_west   [lindex $xs 0]
    set bank_facing_offset [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set bank_pair_pitch    [expr {[lindex $xs 2] - [lindex $xs 0]}]
    set bank_region_east   [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
    set stripe_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $stripe_master} continue
        ord::dbu_to_microns [[$inst getBBox] xMin]
    }]]
    set stripe_keepout_west [expr {$stripe_west - $stripe_halo}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The blocked boxes are the banks with their halos and the keep-out over the
# partition stack. They do not overlap, so their areas add.
proc region_boxes {} {
    global bank_tier_y bank_tiers bank_height bank_width bank_halo bank_region_west
    global bank_region_east bank_pair_pitch bank_facing_offset stripe_keepout_west
    set core [dbu_box [[ord::get_db_block] getCoreArea]]
    lassign $core core_x1 core_y1 core_x2 core_y2

    set blocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_bank* [$inst getName]]} {
            lassign [dbu_box [$inst getBBox]] x1 y1 x2 y2
            lappend blocked [list [expr {$x1 - $bank_halo}] [expr {$y1 - $bank_halo}] \
                [expr {$x2 + $bank_halo}] [expr {$y2 + $bank_halo}]]
        }
    }
    lappend blocked [list $stripe_keepout_west $core_y1 $core_x2 $core_y2]

    set regions {}
    foreach tier_size $bank_tiers tier_y $bank_tier_y {
        for {set pair 0} {$pair < $tier_size / 2} {incr pair} {
            set x1 [expr {$bank_region_west + $pair * $bank_pair_pitch + $bank_width}]
            set x2 [expr {$bank_region_west + $pair * $bank_pair_pitch + $bank_facing_offset}]
            lappend regions [list "pin channels" [list $x1 $tier_y $x2 [expr {$tier_y + $bank_height}]]]
        }
    }
    for {set gap 0} {$gap < [llength $bank_tier_y] - 1} {incr gap} {
        set y2 [lindex $bank_tier_y $gap]
        set y1 [expr {[lindex $bank_tier_y [expr {$gap + 1}]] + $bank_height}]
        lappend regions [list "tier gaps" [list $core_x1 $y1 $bank_region_east $y2]]
    }
    lappend regions [list "spine" [list $bank_region_east $core_y1 $stripe_keepout_west $core_y2]]
    list $core $blocked $regions
}

proc free_area {box blocked} {
    set area [box_area $box]
    foreach block $blocked {
        set area [expr {$area - [box_overlap $box $block]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Cells count in the region that holds their centre. The remainder of the
# bank region (margins, back-to-back gaps and the empty slot of the short
# tier) is listed as one line.
proc region_report {file_name} {
    lassign [region_boxes] core blocked regions
    set core_free [free_area $core $blocked]

    set cell_area 0.0
    set cell_count 0
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[$inst isPlaced]} {
            lassign [dbu_box [$inst getBBox]] x1 y1 x2 y2
            lappend cells [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $area]
        }
    }

    set names {}
    dict set region_free "rest of bank region" 0.0
    dict set region_cells "rest of bank region" 0.0
    foreach entry $regions {
        lassign $entry name box
        dict incr region_count $name
        set free [free_area $box $blocked]
        if {![dict exists $region_free $name]} {
            dict set region_free $name 0.0
            dict set region_cells $name 0.0
            lappend names $name
        }
        dict set region_free $name [expr {[dict get $region_free $name] + $free}]
    }
    set counted 0.0
    foreach cell $cells {
        lassign $cell x y area
        set home "rest of bank region"
        foreach entry $regions {
            lassign [lindex $entry 1] x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set home [lindex $entry 0]
                break
            }
        }
        dict set region_cells $home [expr {[dict get $region_cells $home] + $area}]
    }
    set listed_free 0.0
    foreach name $names {
        set listed_free [expr {$listed_free + [dict get $region_free $name]}]
    }
    dict set region_free "rest of bank region" [expr {$core_free - $listed_free}]
    lappend names "rest of bank region"

    set out [open $file_name w]
    lassign $core x1 y1 x2 y2
    set die [dbu_box [[ord::get_db_block] getDieArea]]
    puts $out [format "%-28s %10.2f x %.2f um" "die" [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]
    puts $out [format "%-28s %10.2f x %.2f um" "core" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    puts $out [format "%-28s %14.0f um2" "core area" [box_area $core]]
    puts $out [format "%-28s %14.0f um2" "banks with halos" [expr {[tcl::mathop::+ {*}[lmap block [lrange $blocked 0 end-1] {box_overlap $core $block}]]}]]
    puts $out [format "%-28s %14.0f um2" "partition stack and keep-out" [box_overlap $core [lindex $blocked end]]]
    puts $out [format "%-28s %14.0f um2" "free area of the top" $core_free]
    puts $out [format "%-28s %14.0f um2 in %d cells" "standard cells of the top" $cell_area $cell_count]
    puts $out [format "%-28s %13.1f %%" "utilization of free area" [expr {100.0 * $cell_area / $core_free}]]
    puts $out ""
    puts $out [format "%-22s %12s %12s %8s" "region" "free um2" "cells um2" "density"]
    foreach name $names {
        set free  [dict get $region_free $name]
        set used  [dict get $region_cells $name]
        puts $out [format "%-22s %12.0f %12.0f %7.1f%%" $name $free $used [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
    }
    close $out
    return [expr {100.0 * $cell_area / $core_free}]
}
