# ============================================================================
# floorplan.tcl  Floorplan stage: die, tracks, pins, scan and grid
# ============================================================================
# Environment: as load.tcl, and OUT_DIR. The level's folder holds
# floorplan.tcl, pins.tcl and pdn.tcl.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load.tcl]

set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set design [flow_env DESIGN]

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
source [file join $level_dir floorplan.tcl]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
# Pitches of 0.48 um in x and 0.42 um in y from the level's origin on every
# signal layer. Metal5 takes the rules' pitch and offset, so that its reserved
# tracks fall on tracks 0, 4, 8 and so on.
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks $::rules_metal5_layer -x_pitch 0.48 -x_offset 0 \
    -y_pitch $::rules_metal5_pitch -y_offset $::rules_metal5_offset

# Metal1 only for cell pins, nothing above the top signal layer
set_routing_layers -signal Metal2-$::rules_top_signal_layer

# ----------------------------------------------------------------------------
# Pins, scan and power grid
# ----------------------------------------------------------------------------
source [file join $level_dir pins.tcl]
source [file join $script_dir scan_swap.tcl]
source [file join $level_dir pdn.tcl]

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------
# Obstructed only once the grid stands: with the obstructions in place the
# grid generator drew each net's Metal5 straps as a single 0.2 um sliver.
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $scale}
}]
set reserved [rules_reserve_metal5_tracks $die_box]
puts "floorplan: $reserved reserved Metal5 tracks over the die"

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
report_design_area > [file join $out_dir area.rpt]

# Cell area with one site of padding on each side of every pin-dense cell,
# against the core
set cell_area 0
set padded_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($scale * $scale)}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] in $::rules_padded_masters} {
        set site [$master getSite]
        set padded_area [expr {$padded_area + 2.0 * [$site getWidth] * [$site getHeight] / ($scale * $scale)}]
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($scale * $scale)}]
set report [open [file join $out_dir utilization.rpt] w]
puts $report [format "%-24s %12.1f um2" "cells" $cell_area]
puts $report [format "%-24s %12.1f um2" "padding" $padded_area]
puts $report [format "%-24s %12.1f um2" "core" $core_area]
puts $report [format "%-24s %12.2f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "%-24s %12.2f %%" "with padding" [expr {100.0 * ($cell_area + $padded_area) / $core_area}]]
close $report
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db      [file join $out_dir $design.odb]
write_def     [file join $out_dir $design.def]
write_verilog [file join $out_dir $design.v]
