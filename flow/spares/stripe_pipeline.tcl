# ============================================================================
# stripe_pipeline.tcl  Spare-cell plan of the stripe pipeline partition
# ============================================================================

# ----------------------------------------------------------------------------
# One cluster
# ----------------------------------------------------------------------------
# The gates cover an added enable term, a changed compare and a new select,
# the register one more bit of control state, and the diode an antenna that
# a rerouted net cannot cure by a bridge.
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
# A grid of 7 x 3 clusters, about 180 um x 165 um apart, and rings of
# clusters 40 um round the units that hold control state
set spare_grid         {7 3}
set spare_ring_um      40
set spare_halo         10
#                      unit              clusters
set spare_dense {
                       u_config.         5
                       u_round.          4
                       u_output.         4
}
