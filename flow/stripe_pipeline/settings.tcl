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

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# Clusters of eight keep every clock net within the kit's fanout limit. The
# skew bound keeps the port registers near the mean arrival that the port
# budgets count from.
set cts_cluster_size    8
set cts_max_skew        0.12
set cts_trunk_layers    Metal4-Metal5
set cts_hold_margin     0.1
# Setup margin of the repair in shift, for the routing to come
set cts_shift_setup_margin 0.5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
#                        layer    share of capacity held back
set route_adjustments {
                         Metal2   0.50
                         Metal3   0.30
                         Metal4   0.15
                         Metal5   0.15
}
set route_diode         sg13g2_antennanp
# Longest trunk wire below Metal4 that counts as the way into a pin (um)
set route_trunk_stub    2.5
set route_fillers       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
