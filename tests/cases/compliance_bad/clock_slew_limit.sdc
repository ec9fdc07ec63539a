# ============================================================================
# clock_slew_limit.sdc  Partition constraints with a tight clock slew limit
# ============================================================================

source constraints/stripe_pipeline.sdc

# Far below the slews that the tree reaches at the slow corner
set_max_transition -clock_path 0.05 [get_clocks clk]
