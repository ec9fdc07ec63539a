# ============================================================================
# outline.tcl  Outline of the stripe pipeline partition
# ============================================================================

# Width sized for 68% utilization of 130 rows
#   synthesized cells (20,973, of which 3,668 flops)    344,195 um2
#   scan swap, 3,668 x 3.84 um x 3.78 um                 53,242 um2
#   padding, 7,182 pin-dense cells x 2 sites             26,062 um2
#   placed area                                         423,499 um2
#   core at 68%                                         622,793 um2
#   width at 491.40 um of rows, 1267.39 um, up to
#   1321 x 0.96 um                                     1268.16 um
#   resulting utilization                                 67.96 %
# The height is 33 steps of the top's 15.12 um grid, so that four
# partitions and the top's margins fit the die-area goal's height of
# 2,071.44 um (plan, section 8.5). The cells' Metal1 rails reach 0.22 um
# past the row edge, and rows can start only on the 3.78 um row grid, so one
# row is left empty at the bottom and at the top to keep every supply shape
# inside the outline and its abstract.
set stripe_width        1268.16
set stripe_height       498.96
set stripe_row_margin   3.78
