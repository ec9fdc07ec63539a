# ============================================================================
# pins.tcl  Port placement: stream west and east, control north
# ============================================================================

proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {[llength $names] == 0} {
        error "pins.tcl: no port matches $pattern"
    }
    lsort -dictionary -decreasing $names
}

# ----------------------------------------------------------------------------
# West inputs, in the tier gaps
# ----------------------------------------------------------------------------
# The stream wires cross the bank region east-west, so each stripe's group
# sits in a tier gap, stripes 0 and 1 in the north gap and 2 and 3 in the
# south one. Groups run north to south in stripe order, and in a group valid,
# ready, sync and pixel follow each other, highest bit first.
set gap_count         [expr {$bank_tier_count - 1}]
set stripes_per_gap   [expr {int(ceil(double($stripe_count) / $gap_count))}]
set placed_ports      {}
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
    set gap       [expr {$stripe / $stripes_per_gap}]
    set gap_north [expr {[lindex $bank_tier_y $gap] - $bank_halo}]
    set gap_south [expr {[lindex $bank_tier_y [expr {$gap + 1}]] + $bank_height + $bank_halo}]
    set slot      [expr {($gap_north - $gap_south) / $stripes_per_gap}]
    set names [concat in${stripe}_valid in${stripe}_ready \
        [port_bits in${stripe}_sync*] [port_bits in${stripe}_pixel*]]
    set slot_north [expr {$gap_north - ($stripe % $stripes_per_gap) * $slot}]
    set y [snap_near [expr {$slot_north - ($slot - ([llength $names] - 1) * $pin_pitch_side) / 2}] 0.42]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer_side -location [list 0 $y] -force_to_die_boundary
        lappend placed_ports $name
        set y [expr {$y - $pin_pitch_side}]
    }
}

# ----------------------------------------------------------------------------
# East outputs, level with the partitions' own pins
# ----------------------------------------------------------------------------
# Each port takes the height of the partition pin that drives or reads it,
# found from the partition's abstract, so the wire between them is straight.
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
    set inst [[ord::get_db_block] findInst u_stripe$stripe]
    foreach name [concat out${stripe}_valid out${stripe}_ready \
            [port_bits out${stripe}_sync*] [port_bits out${stripe}_pixel*]] {
        set pin_name [string map [list out${stripe}_ out_] $name]
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "pins.tcl: u_stripe$stripe has no pin $pin_name"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "pins.tcl: u_stripe$stripe/$pin_name has no shape"
        }
        set y [snap_near [ord::dbu_to_microns $y] 0.42]
        place_pin -pin_name $name -layer $pin_layer_side -location [list $die_width $y] -force_to_die_boundary
        lappend placed_ports $name
    }
}

# ----------------------------------------------------------------------------
# North controls, above the spine
# ----------------------------------------------------------------------------
# The clock sits in the middle of the spine, three pin places clear of its
# neighbours on each side. Scan inputs lie to its west, the chain ends and the status to its east.
set spine_middle [snap_near [expr {($bank_region_east + $stripe_west) / 2}] 0.48]
set west_names [concat [port_bits scan_in*] scan_en test_mode rst_n]
set east_names [concat [port_bits config_error*] [port_bits scan_out*]]
set clock_gap  [expr {3 * $pin_pitch_north}]

set x [expr {$spine_middle - $clock_gap}]
foreach name [lreverse $west_names] {
    place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] -force_to_die_boundary
    lappend placed_ports $name
    set x [expr {$x - $pin_pitch_north}]
}
place_pin -pin_name clk -layer $pin_layer_north -location [list $spine_middle $die_height] -force_to_die_boundary
lappend placed_ports clk
set x [expr {$spine_middle + $clock_gap}]
foreach name $east_names {
    place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] -force_to_die_boundary
    lappend placed_ports $name
    set x [expr {$x + $pin_pitch_north}]
}

set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed_ports} {
        puts "pins.tcl: port [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "pins.tcl: $unplaced ports without a place"
}
