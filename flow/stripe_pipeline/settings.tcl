# ============================================================================
# settings.tcl  Flow settings of the stripe pipeline partition
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
source [file join $level_dir outline.tcl]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain c starts at scan_in[c] and its last flop drives scan_out[c] through a
# buffer. The chains are cut from bands stacked along y.
set scan_enable_port    scan_en
set scan_chain_count    8
set scan_head_format    {scan_in[%d]}
set scan_tail_format    {scan_out[%d]}
set scan_band_axis      y
set scan_no_tail        {}
set scan_tail_buffer    sg13g2_buf_1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.74
set place_free_ports    {scan_en test_mode}
