# ============================================================================
# settings.tcl  Flow settings of lbp_top, by stage
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name         lbp_top
set bank_master         RM_IHPSG13_1P_256x48_c2_bm_bist
set stripe_master       stripe_pipeline
set stripe_count        4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Every macro sits on the 15.12 um y grid (4 rows, 9 reserved Metal5
# periods) and on the 0.48 um site grid in x.
set site_name           CoreSite
set row_height          3.78
set site_width          0.48
set macro_y_grid        15.12
set row_min_width       10.0

# Bank region in the west: three tiers of facing pairs
set bank_tiers          {7 7 6}
set bank_halo           5.0
set pin_channel         60.0
set bank_back_gap       10.0
set bank_region_margin  15.36

# Spine, then the partition stack in the east. With each bank tier's
# arbiters and selects in its own unit, a 490 um spine reached global route
# with less overflow than release 1.2's 600 um spine, while the die-area
# goal's 313.5 to 334.5 um overflowed by far (run record 017). Spines of 430,
# 450, 480, 500 and 520 um stopped the grid builder on a TopMetal1 strap that
# it could not snap (PDN-0215).
set spine_width         490.0
set stripe_channel      15.12
set stripe_margin_y     15.12
set stripe_margin_east  15.36
# The keep-out west of the partition stack reaches past the Metal4 VSS strap
# 12.55 um from the stack's west edge, so that no cell, clock buffers
# included, stands between that strap and the stack, where the partitions'
# pin access fills Metal4 and a clock trunk finds no Metal4 track.
set stripe_halo         13.0

# Bank tiers: with tier_bands 1 each tier's arbiters and selects are held
# in a band at the tier's height during global placement (tier_groups.tcl).
# The bands raised the tier gaps' east-west demand to 117% to 125% of their
# room and the overflow with it at every spine tried (run record 017), so
# placement runs without them. A tier's output word is a kept net whose name
# matches the pattern. Global placement keeps every cell of no group out of
# the bands, so they reach only tier_band_spine into the spine.
set tier_kept_net_pattern {u_tier*line_word*}
set tier_band_spine       120.0
set tier_bands            0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_side      Metal3
set pin_layer_north     Metal4
set pin_pitch_side      0.84
set pin_pitch_north     0.96

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_power        VDD
set supply_ground       VSS
set strap_top_width     10.0
set strap_bar_width     1.6
set strap_metal5_pitch  60.48
# pdngen keeps a Metal5 strap only where its gap to a reserved track is
# strictly wider than the 0.24 um that the spacing table asks, so the straps
# are one grid step each side under the rules' 1.00 um.
set strap_metal5_width  0.99
set bank_band_step      3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain c runs from scan_in[c] through the top's flops and ends on the
# flop scan_entry[c], which drives u_stripe0's scan_in[c] as the RTL does.
# The chains are cut from bands side by side along x.
set scan_enable_port      scan_en
set scan_chain_count      8
set scan_head_format      {scan_in[%d]}
set scan_tail_format      {u_stripe0/scan_in[%d]}
set scan_last_flop_format {scan_entry[%d]*}
set scan_band_axis        x
set scan_no_tail          {u_reset_sync.first_stage*}
set scan_tail_buffer      sg13g2_buf_1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.62
set place_free_ports    {scan_en test_mode}
# The bank capture registers are set beside the SRAM's A_DOUT pins, at this
# distance from the bank's edge
set capture_offset      5.28
set place_setup_margin  0.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Shares of each layer's tracks held back by the global router in the
# routing stage
#                        layer    share
set route_adjustments {
                         Metal2   0.50
                         Metal3   0.30
                         Metal4   0.15
                         Metal5   0.15
}
# The first global route is also judged with 60% of every layer usable, as
# the routing budget of the plan counts
set groute_budget_adjustments {
                         Metal2   0.40
                         Metal3   0.40
                         Metal4   0.40
                         Metal5   0.40
}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# Power of one partition from its own grid budget, 34 mW, with half again
# for its tree and repair; feeds every 100 um of the chip's TopMetal2.
set ir_activity         0.1
set ir_stripe_power     0.050
set ir_feed_pitch       100.0
