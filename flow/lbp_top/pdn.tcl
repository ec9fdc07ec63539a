# ============================================================================
# pdn.tcl  Power grid of lbp_top on Metal5 and TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The banks' array supply VDDARRAY! is joined to VDD.
add_global_connection -net $supply_power  -pin_pattern {^VDD$}       -power
add_global_connection -net $supply_power  -pin_pattern {^VDD!$}
add_global_connection -net $supply_power  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $supply_ground -pin_pattern {^VSS$}       -ground
add_global_connection -net $supply_ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power $supply_power -ground $supply_ground

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------
# TopMetal1 and the Metal4 bars under it repeat six times per bank pair, and
# the pair's pin channel holds one strap of each net, so every channel's rows
# have a bar of both nets. Offsets of pdngen count to a strap's centre.
set core_box    [[ord::get_db_block] getCoreArea]
set core_x      [ord::dbu_to_microns [$core_box xMin]]
set core_y      [ord::dbu_to_microns [$core_box yMin]]
set top_pitch   [expr {$bank_pair_pitch / 6.0}]
set channel_mid [expr {$bank_region_west + $bank_width + ($bank_facing_offset - $bank_width) / 2.0}]
set top_offset  [expr {fmod($channel_mid - $top_pitch / 4.0 - $core_x, $top_pitch)}]

if {$strap_metal5_width > $::rules_strap_width_max} {
    error "pdn.tcl: Metal5 straps of $strap_metal5_width um exceed the rules' $::rules_strap_width_max um"
}

# Metal5 straps lie on the rules' legal centres, ground first, with power
# one half pitch above, which is a whole number of reserved periods.
proc legal_centre_above {y} {
    set step  $::rules_strap_centre_step
    set first $::rules_strap_centre_first
    expr {$first + ceil(($y - $first) / $step - 1e-9) * $step}
}
set metal5_first  [legal_centre_above [expr {$core_y + $strap_metal5_width}]]
set metal5_offset [expr {$metal5_first - $core_y}]
if {abs(fmod($strap_metal5_pitch / 2.0, $::rules_strap_centre_step)) > 1e-6 &&
        abs(fmod($strap_metal5_pitch / 2.0, $::rules_strap_centre_step) - $::rules_strap_centre_step) > 1e-6} {
    error "pdn.tcl: half the Metal5 pitch $strap_metal5_pitch is not a whole number of reserved periods"
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core_grid -starts_with GROUND -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width $strap_bar_width \
    -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core_grid -layer $::rules_metal5_layer -width $strap_metal5_width \
    -pitch $strap_metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top_width \
    -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# The port strip east of the partitions lies under a TopMetal1 strap of VDD
# only, so its ground rails get a Metal4 bar of their own along the strip,
# which reaches the Metal5 ground straps of the north and south margins.
set strip_bar_x [expr {$port_strip_west + $site_width + $strap_bar_width / 2.0}]
add_pdn_stripe -grid core_grid -layer Metal4 -width $strap_bar_width -nets $supply_ground \
    -pitch [expr {4 * $strap_bar_width}] -offset [expr {$strip_bar_x - $core_x}] -number_of_straps 1

# ----------------------------------------------------------------------------
# Bank grids
# ----------------------------------------------------------------------------
# A bank's Metal4 supply bands run east to west once it is turned. Every
# third band of each net gets a Metal5 strap on a legal centre inside the
# band, and TopMetal1 lands on those straps.
proc bank_bands {inst pin_names} {
    set transform [$inst getTransform]
    set bands {}
    foreach pin_name $pin_names {
        foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                dict set bands [$rect yMin] [$rect yMax]
            }
        }
    }
    set result {}
    foreach low [lsort -integer [dict keys $bands]] {
        lappend result [list [ord::dbu_to_microns $low] [ord::dbu_to_microns [dict get $bands $low]]]
    }
    return $result
}

set bank_strap_count 0
foreach inst $banks {
    set grid  bank_grid_[bank_number $inst]
    set inst_y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    define_pdn_grid -name $grid -macro -instances [string map {. \\.} [$inst getName]] -starts_with GROUND
    foreach net [list $supply_power $supply_ground] pins {{VDD! VDDARRAY!} {VSS!}} {
        set index 0
        foreach band [bank_bands $inst $pins] {
            if {$index % $bank_band_step == $bank_band_step / 2} {
                lassign $band low high
                set centre [legal_centre_above [expr {$low + $strap_metal5_width / 2.0}]]
                if {$centre + $strap_metal5_width / 2.0 > $high} {
                    error "pdn.tcl: no legal Metal5 centre inside the band $low..$high of [$inst getName]"
                }
                add_pdn_stripe -grid $grid -layer $::rules_metal5_layer -width $strap_metal5_width \
                    -pitch $bank_height -offset [expr {$centre - $inst_y}] -number_of_straps 1 -nets $net
                incr bank_strap_count
            }
            incr index
        }
    }
    add_pdn_connect -grid $grid -layers [list Metal4 $::rules_metal5_layer]
    add_pdn_connect -grid $grid -layers [list $::rules_metal5_layer TopMetal1]
}

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------
# The partitions' supply pins are their Metal5 straps, and TopMetal1 lands on
# them where it crosses.
define_pdn_grid -name stripe_grid -macro -cells $stripe_master
add_pdn_connect -grid stripe_grid -layers [list $::rules_metal5_layer TopMetal1]

pdngen -failed_via_report [file join $out_dir pdn_failed_vias.rpt]

puts [format "pdn: TopMetal1 %.2f um at %.3f um, Metal4 bars %.2f um, Metal5 %.2f um at %.2f um, %d bank straps" \
    $strap_top_width $top_pitch $strap_bar_width $strap_metal5_width $strap_metal5_pitch $bank_strap_count]
