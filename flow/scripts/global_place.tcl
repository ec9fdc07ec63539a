# ============================================================================
# global_place.tcl  Global placement and scan stitching
# ============================================================================
# Environment: as load.tcl with DB_IN, and OUT_DIR

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load.tcl]
set_routing_layers -signal Metal2-$::rules_top_signal_layer

set out_dir [flow_env OUT_DIR]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
rules_pad_pin_dense_cells
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join $script_dir scan_stitch.tcl]
global_connect

write_db [file join $out_dir global.odb]
