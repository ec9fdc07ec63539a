# ============================================================================
# die.tcl  Die and rows of lbp_top
# ============================================================================

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_near {value step} {
    expr {round($value / $step) * $step}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "die.tcl: master $name is not loaded"
    }
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Macro sizes
# ----------------------------------------------------------------------------
# The banks are turned by 90 degrees, so their long edge runs north to south.
lassign [master_size $bank_master] bank_height bank_width
lassign [master_size $stripe_master] stripe_width stripe_height

# ----------------------------------------------------------------------------
# Bank region, west to east
# ----------------------------------------------------------------------------
# A tier repeats a pair of banks facing each other across a pin channel, and
# pairs stand back to back. The last bank of a seven-bank tier faces the spine.
set bank_facing_offset [snap_near [expr {$bank_width + $pin_channel}] $site_width]
set bank_pair_pitch    [snap_up [expr {$bank_facing_offset + $bank_width + $bank_back_gap}] $site_width]
set bank_tier_count    [llength $bank_tiers]
set bank_tier_most     [tcl::mathfunc::max {*}$bank_tiers]
set bank_pair_count    [expr {$bank_tier_most / 2}]
set bank_region_west   $bank_region_margin
set bank_region_east   [expr {$bank_region_west + $bank_pair_count * $bank_pair_pitch + ($bank_tier_most % 2) * $bank_width}]

# ----------------------------------------------------------------------------
# Partition stack and die height
# ----------------------------------------------------------------------------
set stripe_pitch       [expr {$stripe_height + $stripe_channel}]
set die_height         [expr {2 * $stripe_margin_y + $stripe_count * $stripe_height + ($stripe_count - 1) * $stripe_channel}]
set stripe_west        [snap_up [expr {$bank_region_east + $spine_width}] $site_width]
set die_width          [snap_up [expr {$stripe_west + $stripe_width + $stripe_margin_east}] $site_width]

foreach value [list $stripe_height $stripe_channel $stripe_margin_y] {
    if {abs($value / $macro_y_grid - round($value / $macro_y_grid)) > 1e-6} {
        error "die.tcl: $value um is off the $macro_y_grid um grid"
    }
}

# ----------------------------------------------------------------------------
# Bank tiers, north to south
# ----------------------------------------------------------------------------
# The tiers are spread evenly over the height with equal margins and gaps,
# then snapped to the macro grid.
set bank_tier_gap [expr {($die_height - $bank_tier_count * $bank_height - 2 * $stripe_margin_y) / ($bank_tier_count - 1)}]
set bank_tier_y {}
for {set tier 0} {$tier < $bank_tier_count} {incr tier} {
    set from_south [expr {$bank_tier_count - 1 - $tier}]
    set y [expr {$stripe_margin_y + $from_south * ($bank_height + $bank_tier_gap)}]
    lappend bank_tier_y [snap_near $y $macro_y_grid]
}
if {[lindex $bank_tier_y 0] + $bank_height + $bank_halo > $die_height} {
    error "die.tcl: the north bank tier leaves the die"
}

# ----------------------------------------------------------------------------
# Die, core and rows
# ----------------------------------------------------------------------------
# One row of margin at the north and south edges keeps the rails inside the
# die, and the rows stay in step with the 15.12 um grid of the macros.
set core_margin_x [expr {10 * $site_width}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $row_height [expr {$die_width - $core_margin_x}] [expr {$die_height - $row_height}]] \
    -site      $site_name

puts [format "die: %.2f x %.2f um (%.3f:1), spine %.2f um, tier gaps %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $spine_width \
    [expr {[lindex $bank_tier_y 0] - [lindex $bank_tier_y 1] - $bank_height}]]
