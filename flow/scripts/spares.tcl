# ============================================================================
# spares.tcl  Spare-cell clusters after global placement
# ============================================================================
# Sourced by global_place.tcl ahead of scan stitching, with the plan named by
# SPARE_PLAN, so that the spare registers join the chains
source [flow_env SPARE_PLAN]

set db    [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
set cluster_masters {}
set cluster_width 0
foreach {name count} $spare_cluster {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares.tcl: no master $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_masters $master
        incr cluster_width [expr {[$master getWidth] + 2 * $site_width}]
    }
}
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}

# Cells go on two rows, so a cluster spans half its width
set cluster_span [expr {$cluster_width / 2 + 8 * $site_width}]

# ----------------------------------------------------------------------------
# Clock of the spare registers
# ----------------------------------------------------------------------------
# The spare registers hang on the clock port's net, so that the tree stage
# buffers them with the others, and on the scan enable, and the scan stitch
# that follows puts them in the chains. Their reset is tied high, as on the
# registers without a reset.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set high_master [$db findMaster $spare_tie_high]
foreach mterm [$high_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set high_pin [$mterm getName]
    }
}

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------
# A cluster stays inside the core and clear of every macro by the halo.
set blocked {}
set halo [expr {round($spare_halo * $scale)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_free {x y} {
    global blocked core cluster_span row_height
    set x1 [expr {$x + $cluster_span}]
    set y1 [expr {$y + 2 * $row_height}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# The nearest free place on the site grid, searched in rings of 5 um
proc spare_place {x y} {
    global scale site_width row_height core
    set step [expr {round(5 * $scale)}]
    for {set ring 0} {$ring <= 60} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                set px [expr {[$core xMin] + (($px - [$core xMin]) / $site_width) * $site_width}]
                set py [expr {[$core yMin] + (($py - [$core yMin]) / $row_height) * $row_height}]
                if {[spare_free $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Cluster places: a regular grid over the core, then more clusters round
# the units that hold control state
# ----------------------------------------------------------------------------
set places {}
lassign $spare_grid columns rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x - $cluster_span / 2)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y - $row_height)}]
        set place [spare_place $x $y]
        if {$place ne ""} {
            lappend places [list grid {*}$place]
        }
    }
}
set grid_count [llength $places]

set radius [expr {round($spare_ring_um * $scale)}]
foreach {prefix count} $spare_dense {
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr cells
        }
    }
    if {$cells == 0} {
        error "spares.tcl: no cell of unit $prefix"
    }
    set centre_x [expr {$sum_x / $cells}]
    set centre_y [expr {$sum_y / $cells}]
    for {set index 0} {$index < $count} {incr index} {
        set angle [expr {2 * acos(-1) * $index / $count}]
        set x [expr {round($centre_x + $radius * cos($angle) - $cluster_span / 2)}]
        set y [expr {round($centre_y + $radius * sin($angle) - $row_height)}]
        set place [spare_place $x $y]
        if {$place eq ""} {
            error "spares.tcl: no free place near unit $prefix"
        }
        lappend places [list $prefix {*}$place]
    }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every gate input and register data input is tied low, a tie cell for each
# spare_tie_fanout inputs, the registers' resets high, and the cells, tie
# cells and tie nets are kept from repair and resizing. The registers stay
# free of that mark, which would stop the tree stage.
set cluster_index 0
set cell_count 0
set spare_area 0
set report [open [file join $out_dir spares.rpt] w]
puts $report "# cluster  unit  x_um  y_um"
foreach place $places {
    lassign $place unit x y
    set cluster [format "spare_%02d" $cluster_index]
    puts $report [format "%s  %s  %.2f  %.2f" $cluster $unit [expr {$x / double($scale)}] [expr {$y / double($scale)}]]

    set tied {}
    set held {}
    set kept {}
    set cell_x $x
    set cell_row 0
    set kinds {}
    foreach master $cluster_masters {
        set kind [regsub {_[0-9]+$} [regsub {^sg13g2_} [$master getName] ""] ""]
        set name "${cluster}_${kind}_[llength [lsearch -all $kinds $kind]]"
        lappend kinds $kind
        set inst [odb::dbInst_create $block $master $name]
        if {$cell_x + [$master getWidth] > $x + $cluster_span} {
            set cell_x $x
            incr cell_row
        }
        $inst setLocation $cell_x [expr {$y + $cell_row * $row_height}]
        $inst setPlacementStatus PLACED
        incr cell_x [expr {[$master getWidth] + 2 * $site_width}]
        incr cell_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        set register [expr {[$master findMTerm CLK] ne "NULL"}]
        if {!$register} {
            lappend kept $inst
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {$register && [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$register && [$mterm getName] eq "SCE"} {
                $iterm connect $scan_enable_net
            } elseif {$register && [$mterm getName] eq "SCD"} {
                continue
            } elseif {$register && [$mterm getName] eq "RESET_B"} {
                lappend held $iterm
            } else {
                lappend tied $iterm
            }
        }
    }

    set tie_index 0
    if {[llength $held] > 0} {
        set tie [odb::dbInst_create $block $high_master "${cluster}_tie_high"]
        $tie setLocation $cell_x [expr {$y + $cell_row * $row_height}]
        $tie setPlacementStatus PLACED
        incr cell_x [expr {[$high_master getWidth] + 2 * $site_width}]
        incr cell_count
        set spare_area [expr {$spare_area + [$high_master getWidth] * [$high_master getHeight]}]
        set net [odb::dbNet_create $block "${cluster}_high"]
        $net setSigType SIGNAL
        [$tie findITerm $high_pin] connect $net
        foreach iterm $held {
            $iterm connect $net
        }
        lappend kept $tie $net
    }
    for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master "${cluster}_tie_$tie_index"]
        $tie setLocation $cell_x [expr {$y + $cell_row * $row_height}]
        $tie setPlacementStatus PLACED
        incr cell_x [expr {[$tie_master getWidth] + 2 * $site_width}]
        incr cell_count
        set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight]}]
        set net [odb::dbNet_create $block "${cluster}_low_$tie_index"]
        $net setSigType SIGNAL
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend kept $tie $net
        incr tie_index
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
    incr cluster_index
}
close $report
set spare_um2 [expr {$spare_area / double($scale * $scale)}]
puts [format "spares: %d clusters (%d on the grid, %d by units), %d cells, %.1f um2" \
          $cluster_index $grid_count [expr {$cluster_index - $grid_count}] $cell_count $spare_um2]
