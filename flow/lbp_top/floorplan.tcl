# ============================================================================
# floorplan.tcl  Die, banks and partitions of lbp_top
# ============================================================================

source [file join $level_dir die.tcl]
source [file join $level_dir banks.tcl]
source [file join $level_dir partitions.tcl]

# Rows stop at the halos, so that no rail runs into a macro's Metal1
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width $row_min_width
