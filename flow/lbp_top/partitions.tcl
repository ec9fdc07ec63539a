# ============================================================================
# partitions.tcl  Partition stack on the east side
# ============================================================================

# u_stripe0 is the north one. Each partition's origin lies on the 15.12 um
# grid, so that its reserved Metal5 tracks and rows continue the top's.
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
    set inst [[ord::get_db_block] findInst u_stripe$stripe]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $stripe_master} {
        error "partitions.tcl: u_stripe$stripe is not a $stripe_master"
    }
    set y [expr {$stripe_margin_y + ($stripe_count - 1 - $stripe) * $stripe_pitch}]
    place_macro -macro_name u_stripe$stripe -location [list $stripe_west $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The top's cells stay west of the stack. The channels and margins around the
# partitions carry wires only, and the strip at their west edge keeps room
# for the pin access. The strip between the stack and the east die edge is
# left open for the east port buffers. Its wells must stand 3.2 um from the
# partitions' edge wells, which the kit's rules count as another net (NBL.c,
# PWell between nBuLay regions), so the strip starts eight sites clear of
# the partitions.
set stripe_keepout_west [expr {$stripe_west - $stripe_halo}]
set port_strip_west     [expr {$stripe_west + $stripe_width + 8 * $site_width}]
create_blockage -region [list $stripe_keepout_west 0 $port_strip_west $die_height]

# Rows end at the keep-out, so that no rail is left there without a strap.
set keepout_dbu [ord::microns_to_dbu $stripe_keepout_west]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $keepout_dbu} {
        continue
    }
    lassign [$row getOrigin] row_x row_y
    set site      [$row getSite]
    set sites     [expr {($keepout_dbu - $row_x) / [$site getWidth]}]
    set row_name  [$row getName]
    set row_orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create [ord::get_db_block] $row_name $site $row_x $row_y $row_orient HORIZONTAL $sites [$site getWidth]
    }
}
