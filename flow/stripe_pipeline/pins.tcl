# ============================================================================
# pins.tcl  Pin plan of the stripe pipeline partition
# ============================================================================

set pin_layer        Metal3
set pin_track        0.42
set pin_corner       10
set pin_group_gap    3

# Ports named base or base[i], in ascending bit order
proc ports_of {base} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend found [list -1 $name]
        } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> stem bit] && $stem eq $base} {
            lappend found [list $bit $name]
        }
    }
    if {[llength $found] == 0} {
        error "pins.tcl: no port $base"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Pins of the groups on one edge between two tracks, from the high track
# down, spread evenly with a gap of a few empty slots between groups
proc place_edge_groups {x groups high low} {
    set slots {}
    foreach group $groups {
        if {[llength $slots] > 0} {
            lappend slots {*}[lrepeat $::pin_group_gap {}]
        }
        foreach base $group {
            lappend slots {*}[ports_of $base]
        }
    }
    set step [expr {double($high - $low) / max(1, [llength $slots] - 1)}]
    if {$step < 2} {
        error "pins.tcl: [llength $slots] slots do not fit between tracks $low and $high"
    }
    set index 0
    foreach port $slots {
        if {$port ne ""} {
            set track [expr {$high - round($index * $step)}]
            place_pin -pin_name $port -layer $::pin_layer -force_to_die_boundary \
                -location [list $x [expr {$track * $::pin_track}]]
        }
        incr index
    }
}

set edge_tracks [expr {round($stripe_height / $pin_track)}]
set middle      [expr {$edge_tracks / 2}]

# ----------------------------------------------------------------------------
# West edge, facing the spine
# ----------------------------------------------------------------------------
# North half: stream input, frame claims and bank requests. The clock sits
# in the middle of the edge. South half: read words, then reset and test.
place_pin -pin_name clk -layer $pin_layer -force_to_die_boundary \
    -location [list 0 [expr {$middle * $pin_track}]]

place_edge_groups 0 {
    {beat_valid beat_kind beat_data beat_sync beat_drop beat_credit beat_backlog}
    {claim_valid claim_mask claim_grant release_valid config_error}
    {acc_valid acc_bank acc_addr wr_data acc_grant}
} [expr {$edge_tracks - $pin_corner}] [expr {$middle + 2 * $pin_group_gap}]

place_edge_groups 0 {
    {rd_valid rd_data}
    {rst_n stripe_index scan_en test_mode scan_in scan_out}
} [expr {$middle - 2 * $pin_group_gap}] $pin_corner

# ----------------------------------------------------------------------------
# East edge, toward the top's output ports
# ----------------------------------------------------------------------------
set east_groups {{out_valid out_sync out_pixel} {out_ready}}
place_edge_groups $stripe_width $east_groups [expr {$middle + 24}] [expr {$middle - 24}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed [lmap pin [$bterm getBPins] { $pin getPlacementStatus }]
    if {[llength $placed] == 0 || "NONE" in $placed || "UNPLACED" in $placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins.tcl: ports without a pin: $unplaced"
}
