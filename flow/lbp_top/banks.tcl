# ============================================================================
# banks.tcl  Bank placement in three tiers of facing pairs
# ============================================================================

# Banks are found by name and taken in number order, north tier first and
# west to east in each tier. R90 turns a bank's pin edge to the east, MXR90
# to the west with the pins at the same heights, so that the two banks of a
# pair mirror each other across their pin channel.
proc bank_number {inst} {
    regexp {u_bank(\d+)} [$inst getName] -> number
    return $number
}

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {expr {[bank_number $a] - [bank_number $b]}}}} $banks]
if {[llength $banks] != [tcl::mathop::+ {*}$bank_tiers]} {
    error "banks.tcl: [llength $banks] banks found, the tiers hold [tcl::mathop::+ {*}$bank_tiers]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set bank_index 0
foreach tier_size $bank_tiers tier_y $bank_tier_y {
    for {set slot 0} {$slot < $tier_size} {incr slot} {
        set inst [lindex $banks $bank_index]
        set x [expr {$bank_region_west + ($slot / 2) * $bank_pair_pitch + ($slot % 2) * $bank_facing_offset}]
        set orient [expr {$slot % 2 ? "MXR90" : "R90"}]
        place_macro -macro_name [$inst getName] -location [list $x $tier_y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        incr bank_index
    }
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
foreach inst $banks {
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
        [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - $bank_halo)}] \
        [expr {max(0.0, [ord::dbu_to_microns [$box yMin]] - $bank_halo)}] \
        [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $bank_halo)}] \
        [expr {min($die_height, [ord::dbu_to_microns [$box yMax]] + $bank_halo)}]]
}
