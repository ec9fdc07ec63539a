# ============================================================================
# report.tcl  Region, macro, pin and path reports of a lbp_top stage
# ============================================================================
# Environment: as flow/scripts/load.tcl with DB_IN, and OUT_DIR

set script_dir [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $script_dir load.tcl]
set out_dir [flow_env OUT_DIR]
file mkdir $out_dir

source [file join $level_dir regions.tcl]
derive_floorplan_figures
set utilization [region_report [file join $out_dir regions.rpt]]
puts [format "report: top cells at %.1f%% of their free area" $utilization]

# ----------------------------------------------------------------------------
# Macros and ports
# ----------------------------------------------------------------------------
set die_box [dbu_box [[ord::get_db_block] getDieArea]]
set out [open [file join $out_dir floorplan.rpt] w]
puts $out [format "%-20s %-34s %10s %10s %8s" instance master "x um" "y um" orient]
proc by_name {a b} {
    set names [list [$a getName] [$b getName]]
    expr {$names eq [lsort -dictionary $names] ? -1 : 1}
}
foreach inst [lsort -command by_name [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]] {
    lassign [dbu_box [$inst getBBox]] x1 y1
    puts $out [format "%-20s %-34s %10.2f %10.2f %8s" [$inst getName] [[$inst getMaster] getName] $x1 $y1 [$inst getOrient]]
}
puts $out ""
puts $out [format "%-20s %-6s %-8s %10s %10s" port edge layer "x um" "y um"]
foreach bterm [lsort -command by_name [[ord::get_db_block] getBTerms]] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [dbu_box $box] x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            set edge [expr {$x < 1.0 ? "west" : $x > [lindex $die_box 2] - 1.0 ? "east" :
                $y > [lindex $die_box 3] - 1.0 ? "north" : $y < 1.0 ? "south" : "inside"}]
            puts $out [format "%-20s %-6s %-8s %10.2f %10.2f" [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
            break
        }
        break
    }
}
close $out

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# Only a placed design has wires to judge.
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
if {$placed} {
    estimate_parasitics -placement
    report_failing_paths -format tsv -slack_max 0 -file [file join $out_dir failing_paths.tsv]
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format end > [file join $out_dir worst_ends.rpt]
    report_logic_depth_histogram -num_bins 12 -exclude_buffers > [file join $out_dir logic_depth.rpt]
    report_long_wires 30 > [file join $out_dir long_wires.rpt]
}
