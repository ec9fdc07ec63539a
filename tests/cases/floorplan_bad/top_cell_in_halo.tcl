# A standard cell moved 2 um east of a bank's outline, inside its halo
set box [[bank 0] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        move_inst $inst [expr {[$box xMax] + [dbu 2.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        break
    }
}
