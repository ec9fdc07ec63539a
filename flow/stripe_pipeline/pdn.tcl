# ============================================================================
# pdn.tcl  Power grid of the stripe pipeline partition
# ============================================================================
# Drop inside the partition against 1% of 1.2 V (12 mV) on each net. The
# placed partition draws 34 mW at the typical corner with 10% input activity
# and an ideal clock (report_power), 28 mA over 0.623 mm2 or 45.5 nA/um2.
#   Metal1 rail, 0.44 um, 0.307 ohm/um, 0.17 uA/um, 80.64 um between
#     straps of a net                                           0.04 mV
#   Via1 to Via3 stack at a rail, 3 cuts a level, 20 ohm, 14 uA  0.28 mV
#   Metal4 strap, 1.20 um, 0.086 ohm/um, 3.7 uA/um, 120.96 um
#     between Metal5 straps of a net                            0.58 mV
#   Via4 at a Metal4 to Metal5 crossing, 4 cuts, 5 ohm, 444 uA   2.22 mV
#   Metal5 strap, 1.00 um, 0.103 ohm/um, 5.5 uA/um, fed by the
#     top's TopMetal1 at 100 um or closer                       0.71 mV
#   total                                                        3.8 mV
# The grid's own analysis, fed on the Metal5 straps, gave 3.7 mV on VDD and
# 5.2 mV on VSS. The drop would allow a sparser grid. The pitches are set by
# routing: each Metal5 strap fills one gap between reserved tracks (3 of 27
# free tracks in a 60.48 um band), and each Metal4 strap takes about 4 of
# 84 tracks.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name stripe_grid -voltage_domains CORE -pins {Metal4 Metal5}

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# Centres are in the partition's coordinates. The grid counts a strap's offset
# from the core's lower left corner to its centre.
#                       width   pitch    first centre  VDD after VSS
set metal4_strap {      1.20    80.64    20.16         40.32 }
set metal5_strap {      1.00    120.96   15.96         60.48 }

set core [[ord::get_db_block] getCoreArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set core_origin [dict create \
    Metal4 [expr {[$core xMin] / double($scale)}] \
    Metal5 [expr {[$core yMin] / double($scale)}]]

add_pdn_stripe -grid stripe_grid -layer Metal1 -width 0.44 -followpins

foreach {layer strap} [list Metal4 $metal4_strap Metal5 $metal5_strap] {
    lassign $strap width pitch centre apart
    add_pdn_stripe -grid stripe_grid -layer $layer -width $width -pitch $pitch \
        -offset [expr {$centre - [dict get $core_origin $layer]}] \
        -spacing [expr {$apart - $width}] -starts_with GROUND
}

add_pdn_connect -grid stripe_grid -layers {Metal1 Metal4}
add_pdn_connect -grid stripe_grid -layers {Metal4 Metal5}

pdngen

# ----------------------------------------------------------------------------
# Metal5 straps between reserved tracks
# ----------------------------------------------------------------------------
# Every Metal5 supply shape must be centred on a legal strap centre and no
# wider than the rules allow, or it would come too close to a reserved track.
set legal_step  [expr {round($::rules_strap_centre_step * $scale)}]
set legal_first [expr {round($::rules_strap_centre_first * $scale)}]
set widest      [expr {round($::rules_strap_width_max * $scale)}]
set metal5_straps 0
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::rules_metal5_layer} {
                continue
            }
            set low  [$wire yMin]
            set high [$wire yMax]
            if {$high - $low > $widest || ($low + $high) % 2 != 0 \
                    || (($low + $high) / 2 - $legal_first) % $legal_step != 0} {
                error "pdn.tcl: $net Metal5 shape at y [expr {$low / double($scale)}] to [expr {$high / double($scale)}] is off the legal strap centres"
            }
            incr metal5_straps
        }
    }
}
puts "pdn: $metal5_straps Metal5 strap shapes on legal centres"
