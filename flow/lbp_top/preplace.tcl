# ============================================================================
# preplace.tcl  Capture registers, port buffers and ties before placement
# ============================================================================
# Environment: as flow/scripts/load.tcl with DB_IN, and OUT_DIR

set script_dir [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $script_dir load.tcl]
set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------
# The SRAM's clock to A_DOUT leaves about 0.7 ns of the cycle, while the
# placer pulls each capture register toward the sixteen read selects that it
# feeds and buffers the long wire. Each register is therefore fixed in the
# pin channel level with its A_DOUT pin before global placement, one site of
# padding inside the row's end.
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return NULL
}

set offset [ord::microns_to_dbu $capture_offset]
set moved 0
set report [open [file join $out_dir capture.rpt] w]
puts $report [format "%-36s %-12s %10s %10s %8s" register pin x y distance]
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} {
        continue
    }
    set box  [$bank getBBox]
    set east [expr {[$bank getOrient] eq "R90"}]
    foreach iterm [$bank getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match A_DOUT* $pin_name] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set register ""
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
                set register [$load getInst]
            }
        }
        if {$register eq ""} {
            error "preplace.tcl: [$bank getName]/$pin_name drives no scan register"
        }

        lassign [$iterm getAvgXY] found pin_x pin_y
        set width [[$register getMaster] getWidth]
        set probe [expr {$east ? [$box xMax] + $offset : [$box xMin] - $offset - $width}]
        set row   [row_at $probe $pin_y]
        if {$row eq "NULL"} {
            error "preplace.tcl: no row beside [$bank getName]/$pin_name"
        }
        set row_box [$row getBBox]
        set site    [[$row getSite] getWidth]
        if {$east} {
            set sites [expr {int(ceil(double($probe - [$row_box xMin]) / $site))}]
            set sites [expr {max($sites, 1)}]
        } else {
            set sites [expr {int(floor(double($probe - [$row_box xMin]) / $site))}]
            set sites [expr {min($sites, ([$row_box xMax] - [$row_box xMin] - $width) / $site - 1)}]
        }
        set x [expr {[$row_box xMin] + $sites * $site}]
        set y [$row_box yMin]
        $register setOrient [$row getOrient]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        set distance [expr {abs(($east ? $x : $x + $width) - $pin_x) + abs($y - $pin_y)}]
        puts $report [format "%-36s %-12s %10.2f %10.2f %8.2f" [$register getName] $pin_name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]
        incr moved
    }
}
close $report
puts "preplace: $moved capture registers fixed beside their banks' A_DOUT pins"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every east port and rst_n gets a buffer of the top, fixed in the row level
# with its port before global placement. An east buffer lies in the rows
# between the partition stack and the die edge, which floorplan.tcl adds
# after the row cut. Both nets of each buffer are kept untouched, so that no
# later repair moves it away from its port or adds to its nets.
proc free_slot {row width target_x occupied} {
    set box    [$row getBBox]
    set site   [[$row getSite] getWidth]
    set best   ""
    set best_distance 0
    for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $site} {
        set clear 1
        foreach span $occupied {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        set distance [expr {abs($x + $width / 2 - $target_x)}]
        if {$clear && ($best eq "" || $distance < $best_distance)} {
            set best $x
            set best_distance $distance
        }
    }
    return $best
}

proc occupied_spans {row} {
    set row_box [$row getBBox]
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax] &&
                [$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffer_width [$port_buffer_master getWidth]
set east_limit   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $stripe_master} {
        set east_limit [expr {max($east_limit, [[$inst getBBox] xMax])}]
    }
}
set buffered 0
set report [open [file join $out_dir port_buffers.rpt] w]
puts $report [format "%-18s %-6s %10s %10s %8s" port side x y distance]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set port_name [$bterm getName]
    if {![regexp {^out\d+_} $port_name] && $port_name ne "rst_n"} {
        continue
    }
    set port_net [$bterm getNet]
    set base     [regsub -all {[][]} $port_name _]
    set buffer   [odb::dbInst_create $block $port_buffer_master port_buffer_$base]
    set inner    [odb::dbNet_create $block port_inner_$base]

    # The port keeps its net, and the logic moves to the inner one.
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $port_net
    }

    # Rows by distance from the port, and in each the free place nearest it.
    # East buffers take only the rows east of the stack.
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set east [expr {$port_x > $east_limit}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$east != ([$box xMin] >= $east_limit)} {
            continue
        }
        set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
        lappend rows [list $row_distance $row]
    }
    set best ""
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry row_distance row
        if {$best ne "" && $row_distance >= [lindex $best 0]} {
            break
        }
        set x [free_slot $row $buffer_width $port_x [occupied_spans $row]]
        if {$x ne ""} {
            set distance [expr {$row_distance + abs($x + $buffer_width / 2 - $port_x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row $x]
            }
        }
    }
    if {$best eq ""} {
        error "preplace.tcl: no free row for the buffer of $port_name"
    }
    lassign $best distance row x
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM

    foreach net [list $port_net $inner] {
        $net setDoNotTouch 1
    }
    $buffer setDoNotTouch 1
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
    puts $report [format "%-18s %-6s %10.2f %10.2f %8.2f" $port_name [expr {$east ? "east" : "north"}] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $distance]]
    incr buffered
}
close $report
global_connect
puts "preplace: $buffered port buffers fixed beside their ports"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis drives every constant pin of a kind from one tie cell, whose net
# then spans the die and is buffered. Each load gets its own tie instead.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Shared ties at the banks
# ----------------------------------------------------------------------------
# Each bank ties 158 pins on its pin edge (A_BIST_DIN and A_BIST_BM low,
# A_BM high), and the repair above gives each pin a tie of its own. Pins of
# one polarity within tie_share_span along the edge share the tie of their
# middle pin instead, up to the fanout limit. The shared tie and its net are
# kept untouched, because the placement's repair otherwise gives every block
# pin its own tie again.
set tie_share_span  24.0
set tie_share_loads 8
set span   [ord::microns_to_dbu $tie_share_span]
set shared 0
set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set inst
}]
foreach bank $banks {
    set tied {}
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach other [$net getITerms] {
            set tie [$other getInst]
            if {$tie ne $bank && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
                lassign [$iterm getAvgXY] found x y
                dict lappend tied [[$tie getMaster] getName] [list $x $y $tie $iterm]
            }
        }
    }

    # Distance along the pin edge, the longer extent of the pins
    dict for {master pins} $tied {
        set xs [lmap pin $pins { lindex $pin 0 }]
        set ys [lmap pin $pins { lindex $pin 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
                        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
        set groups {}
        set group {}
        foreach pin [lsort -integer -index $axis $pins] {
            if {[llength $group] > 0 && ([llength $group] == $tie_share_loads
                    || [lindex $pin $axis] - [lindex $group 0 $axis] > $span)} {
                lappend groups $group
                set group {}
            }
            lappend group $pin
        }
        lappend groups $group
        foreach group $groups {
            set keeper [lindex $group [expr {[llength $group] / 2}] 2]
            set keeper_net [[lindex $group [expr {[llength $group] / 2}] 3] getNet]
            foreach pin $group {
                lassign $pin x y tie iterm
                if {$tie eq $keeper} {
                    continue
                }
                set net [$iterm getNet]
                $iterm disconnect
                $iterm connect $keeper_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr shared
            }
            if {[llength $group] > 1} {
                $keeper setDoNotTouch 1
                $keeper_net setDoNotTouch 1
            }
        }
    }
}
puts "preplace: $shared bank tie cells removed, their pins share a neighbour's"

# ----------------------------------------------------------------------------
# Bank tier regions and groups
# ----------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] tier_groups.tcl]

write_db [file join $out_dir preplace.odb]
