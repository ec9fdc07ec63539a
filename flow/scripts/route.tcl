# ============================================================================
# route.tcl  Global and detailed routing, antennas, fill and extraction
# ============================================================================
# Environment: as load.tcl with DB_IN, CORNERS, OUT_DIR, and LAYOUT_HOOKS (a
# file with the proc hold_net_layers); optional RCX_RULES (default the
# platform's rcx_patterns.rules), and LEVEL_HOOKS (a file with the proc
# level_before_global_route)

set ::clock_tree_built 1
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load.tcl]
source [file join $script_dir reports.tcl]

set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set route_start [clock seconds]
set design [flow_env DESIGN]
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set scale  [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals on Metal2 to the top signal layer, clock trunks on the trunk layers.
# TopMetal1 and TopMetal2 carry no routing.
set_routing_layers -signal Metal2-$::rules_top_signal_layer -clock $cts_trunk_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# The clock layer range alone left short trunk nets, those within one or two
# gcells, wholly on Metal2 and Metal3. Each trunk net is therefore held to the
# trunk layers by name.
set trunk_names {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::rules_trunk_rule} {
        lappend trunk_names [$net getName]
    }
}
if {[llength $trunk_names] == 0} {
    error "route.tcl: no net has the trunk rule $::rules_trunk_rule"
}
source [flow_env LAYOUT_HOOKS]
hold_net_layers $cts_trunk_layers $trunk_names

# The reserved Metal5 tracks must be obstructed since the floorplan
set metal5 [$tech findLayer $::rules_metal5_layer]
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
        incr reserved
    }
}
if {$reserved == 0} {
    error "route.tcl: no obstruction on the reserved Metal5 tracks"
}
puts "route: $reserved reserved Metal5 track obstructions"

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------
if {[flow_env LEVEL_HOOKS none] ne "none"} {
    source [flow_env LEVEL_HOOKS]
    level_before_global_route
}
global_route -congestion_report_file [file join $out_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

unset_dont_use sg13g2_slgcp_1
global_route -start_incremental
repair_design
repair_timing -setup -skip_gate_cloning
repair_timing -hold -hold_margin $cts_hold_margin -skip_gate_cloning
rules_pad_pin_dense_cells
detailed_placement
global_route -end_incremental
set_dont_use sg13g2_slgcp_1
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $route_diode -ratio_margin 10
check_antennas -report_file [file join $out_dir antenna_global.rpt]

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
# The global router writes its congestion report only where the routes
# exceed the layers' adjusted capacity. A level that sets route_overflow_stop
# ends here with the global route saved, and runs no detailed route.
if {[info exists route_overflow_stop] && $route_overflow_stop} {
    write_db [file join $out_dir ${design}_groute.odb]
    stage_reports $out_dir $flow_corners
    set congestion [file join $out_dir congestion.rpt]
    if {[file exists $congestion] && [file mtime $congestion] >= $route_start && [file size $congestion] > 0} {
        error "route.tcl: the global route overflows, see congestion.rpt; no detailed route is run"
    }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells before the detailed route. Decap cells are left out
# because they break the kit's rule M1.b.
filler_placement $route_fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $::rules_top_signal_layer \
    -output_drc           [file join $out_dir route_drc.rpt] \
    -verbose              1
check_antennas -report_file [file join $out_dir antenna.rpt]
global_connect

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Wire of every trunk net by layer. A trunk keeps to the trunk layers apart
# from the short stubs that reach its buffers' pins.
set trunk_report [open [file join $out_dir trunk_layers.rpt] w]
puts $trunk_report [format "%-40s %-12s %10s %10s %10s" net rule upper_um lower_um longest_lower_um]
set trunk_layers [split $cts_trunk_layers -]
set trunk_upper [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set trunk_lower_worst 0.0
set trunk_shapes [odb::new_dbWireShapeItr]
set trunk_shape  [odb::new_dbShape]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $::rules_trunk_rule} {
        continue
    }
    set upper 0.0
    set lower 0.0
    set longest 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWireShapeItr_begin $trunk_shapes $wire
        while {[odb::dbWireShapeItr_next $trunk_shapes $trunk_shape]} {
            set shape $trunk_shape
            if {[$shape isVia]} {
                continue
            }
            set length [expr {max([$shape getDX], [$shape getDY]) / double($scale)}]
            if {[[$shape getTechLayer] getRoutingLevel] >= $trunk_upper} {
                set upper [expr {$upper + $length}]
            } else {
                set lower [expr {$lower + $length}]
                set longest [expr {max($longest, $length)}]
            }
        }
    }
    set trunk_lower_worst [expr {max($trunk_lower_worst, $longest)}]
    puts $trunk_report [format "%-40s %-12s %10.2f %10.2f %10.2f" [$net getName] [$rule getName] $upper $lower $longest]
}
close $trunk_report
puts "route: longest trunk wire below [lindex $trunk_layers 0] is $trunk_lower_worst um"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db      [file join $out_dir $design.odb]
write_def     [file join $out_dir $design.def]
write_verilog [file join $out_dir $design.v]

# A longer piece of trunk below the trunk layers is routing, not pin access
if {$trunk_lower_worst > $route_trunk_stub} {
    error "route.tcl: a trunk net has $trunk_lower_worst um of wire below [lindex $trunk_layers 0], see trunk_layers.rpt"
}

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
set rules [flow_env RCX_RULES [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 rcx_patterns.rules]]
extract_parasitics -ext_model_file $rules
write_spef [file join $out_dir $design.spef]
read_spef [file join $out_dir $design.spef]
stage_reports $out_dir $flow_corners
