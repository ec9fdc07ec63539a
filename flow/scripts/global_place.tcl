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

# Placement regions, where a level has them, guide global placement alone.
# They are removed before legalisation and repair, whose buffers join no
# group, so that those move no cell out of a region or into one.
set regions_removed 0
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr regions_removed
}
if {$regions_removed > 0} {
    puts "global_place: $regions_removed placement regions removed after global placement"
}

# ----------------------------------------------------------------------------
# Spare cells, where the variant has a plan
# ----------------------------------------------------------------------------
if {[flow_env SPARE_PLAN none] ne "none"} {
    source [file join $script_dir spares.tcl]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join $script_dir scan_stitch.tcl]
global_connect

write_db [file join $out_dir global.odb]
