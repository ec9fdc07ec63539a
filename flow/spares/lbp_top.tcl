# ============================================================================
# lbp_top.tcl  Spare-cell plan of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# One cluster
# ----------------------------------------------------------------------------
# The partition's cluster. inv_2 and buf_2 stand in for the smallest sizes,
# which the top's repairs do not use either.
#                      master            count
set spare_cluster {
                       sg13g2_inv_2      2
                       sg13g2_nand2_1    2
                       sg13g2_nor2_1     2
                       sg13g2_nand3_1    1
                       sg13g2_nor3_1     1
                       sg13g2_nand4_1    1
                       sg13g2_nor4_1     1
                       sg13g2_a21oi_1    1
                       sg13g2_o21ai_1    1
                       sg13g2_mux2_1     1
                       sg13g2_xor2_1     1
                       sg13g2_buf_2      1
                       sg13g2_sdfrbpq_1  1
                       sg13g2_antennanp  1
}
set spare_tie          sg13g2_tielo
set spare_tie_high     sg13g2_tiehi
set spare_tie_fanout   8
set spare_clock_port   clk

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# A grid of 9 x 8 points over the core, of which those on banks and
# partitions move to the nearest free place or drop, and rings of clusters
# 40 um round the decoders, the claim logic and the bank tiers
set spare_grid         {9 8}
set spare_ring_um      40
set spare_halo         10
#                      unit              clusters
set spare_dense {
                       u_decoder0.       2
                       u_decoder1.       2
                       u_decoder2.       2
                       u_decoder3.       2
                       u_allocator.      6
                       u_tier0.          3
                       u_tier1.          3
                       u_tier2.          3
}
