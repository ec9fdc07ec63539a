# ============================================================================
# floorplan.tcl  Die and rows of the stripe pipeline partition
# ============================================================================

initialize_floorplan \
    -site      CoreSite \
    -die_area  [list 0 0 $stripe_width $stripe_height] \
    -core_area [list 0 $stripe_row_margin $stripe_width [expr {$stripe_height - $stripe_row_margin}]]
