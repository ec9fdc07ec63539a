# ============================================================================
# layout_settings.tcl  Clock tree and routing settings of lbp_top
# ============================================================================

# The settings up to placement come first. They stand in a file of their own
# so that a change below reruns no placement.
source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clusters of eight keep every clock net within the kit's fanout limit. The
# partition's clock pin is a sink whose own tree latency its timing view
# gives, and the net into it is trunk.
set cts_cluster_size    8
set cts_max_skew        0.08
set cts_trunk_layers    Metal4-Metal5
set cts_trunk_masters   {stripe_pipeline}

# The SRAM clock leads the bank's input and capture registers, which widens
# the read into the capture register and the hold window on A_DIN and A_ADDR.
# The SRAM samples those pins late: at the slow corner their setup is -0.96
# ns and their hold up to 1.08 ns, at the fast one -0.31 and 0.42 ns. A lead
# of 0.8 ns (0.37 ns at the fast corner) meets most of that hold without
# delay cells, and keeps the registers' insertion where it was. At 1.1 ns
# the tree builder could not bring the SRAM pins earlier than 1.36 ns and
# put every register 0.5 ns later instead.
set bank_clock_lead     0.8
set bank_clock_pin      A_CLK

# Without a lag the tree builder left the partitions' registers, reached
# through the tree latency of the partition's view, about 0.09 ns ahead of
# the top's at the slow corner. A lag of 0.05 ns on their clock pins brought
# them within 0.02 ns of the top's mean.
set stripe_clock_lag    0.05

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold into the SRAM inputs is met with this margin at the fast corner
set cts_hold_margin     0.1
# Setup margin of the repair in shift, for the routing to come
set cts_shift_setup_margin 0.5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_diode         sg13g2_antennanp
# Longest trunk wire below Metal4 that counts as the way into a pin (um)
set route_trunk_stub    2.5
# Vias stacked over each trunk pin before the detailed route: the first
# choices into Metal1, then into Metal3 and Metal4
set route_trunk_stub_vias {Via1_XY Via1_YY Via2_YX Via3_XY}
set route_fillers       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The top's spine and pin channels carry the crossbar north to south, so
# the router keeps back less of Metal2 and Metal4 than in the partition.
# With these shares the global route ends a few dozen tracks over the
# adjusted capacity in the spine's middle, with no gcell edge short of real
# tracks, and the detailed route finishes clean (run record 005). The stage
# therefore goes on to the detailed route, whose violations fail it.
#                        layer    share
set route_adjustments {
                         Metal2   0.35
                         Metal3   0.30
                         Metal4   0.10
                         Metal5   0.15
}
set route_overflow_stop 0
