# ============================================================================
# floorplan.tcl  Die, banks and partitions of lbp_top
# ============================================================================

source [file join $level_dir die.tcl]
source [file join $level_dir banks.tcl]
source [file join $level_dir partitions.tcl]

# Rows stop at the halos, so that no rail runs into a macro's Metal1
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Port strip rows
# ----------------------------------------------------------------------------
# The strip east of the partitions is narrower than row_min_width and inside
# the partitions' halo, so cut_rows drops its rows. They are made again here,
# after the cut, for the east port buffers, in the orientation of the rows
# of the same height further west.
set block       [ord::get_db_block]
set row_orients {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orients $row_y [$row getOrient]
}
set site        [[lindex [$block getRows] 0] getSite]
set site_dbu    [$site getWidth]
set core_box    [$block getCoreArea]
set strip_x     [expr {[$core_box xMin] + int(ceil(double([ord::microns_to_dbu $port_strip_west] - [$core_box xMin]) / $site_dbu)) * $site_dbu}]
set strip_sites [expr {([$core_box xMax] - $strip_x) / $site_dbu}]
set strip_rows  0
dict for {row_y row_orient} $row_orients {
    odb::dbRow_create $block PORT_STRIP_$strip_rows $site $strip_x $row_y $row_orient HORIZONTAL $strip_sites $site_dbu
    incr strip_rows
}
puts [format "floorplan: %d rows of %d sites in the east port strip" $strip_rows $strip_sites]
