# Ground strap of 100 um on TopMetal2
set ground ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND"} {
        set ground $net
        break
    }
}
if {$ground eq ""} {
    set ground [odb::dbNet_create $block VSS]
    $ground setSpecial
    $ground setSigType GROUND
}
set swire [odb::dbSWire_create $ground ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] \
    [$die xMin] [$die yMin] [expr {[$die xMin] + [dbu 100]}] [expr {[$die yMin] + [dbu 2]}] STRIPE
