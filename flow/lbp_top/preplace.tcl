# ============================================================================
# preplace.tcl  Capture registers, port nets and ties before placement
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
# East ports
# ----------------------------------------------------------------------------
# Each east port is wired straight to the partition pin level with it, and
# the partition buffers its own side. A port buffer would have to stand west
# of the partition stack and double the wire across it, so these nets are
# kept as they are.
set kept 0
foreach bterm [$block getBTerms] {
    if {[regexp {^out\d+_} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
        incr kept
    }
}
puts "preplace: $kept east port nets kept without buffers"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis drives every constant pin of a kind from one tie cell, whose net
# then spans the die and is buffered. Each load gets its own tie instead.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

write_db [file join $out_dir preplace.odb]
