# Signal wire of 50 um on TopMetal1 added to the clock net
set net [[find_bterm clk] getNet]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
} else {
    $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [expr {[$die xMin] + [dbu 10]}] [expr {[$die yMin] + [dbu 10]}]
$encoder addPoint [expr {[$die xMin] + [dbu 60]}] [expr {[$die yMin] + [dbu 10]}]
$encoder end
