# Every second combinational cell removed
set index 0
foreach inst [$block getInsts] {
    set pins [lmap term [[$inst getMaster] getMTerms] { $term getName }]
    if {[[$inst getMaster] getType] ne "CORE" || "Q" in $pins} continue
    if {[incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
    }
}
