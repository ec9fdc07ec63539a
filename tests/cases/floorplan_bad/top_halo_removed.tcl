# Halo and placement blockages of one bank removed
set removed [bank 5]
$removed setHalo 0 0 0 0 0
set ring [$removed getBBox]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getInstance] eq $removed
        || ([$box xMin] < [$ring xMax] + [dbu 5] && [$box xMax] > [$ring xMin] - [dbu 5]
            && [$box yMin] < [$ring yMax] + [dbu 5] && [$box yMax] > [$ring yMin] - [dbu 5])} {
        odb::dbBlockage_destroy $blockage
    }
}
