# ============================================================================
# route_hooks.tcl  Routing steps of lbp_top
# ============================================================================

# ----------------------------------------------------------------------------
# Diodes at the partition edges
# ----------------------------------------------------------------------------
# A partition pin without antenna values in the abstract can break the
# antenna rule in the merged GDS while the router's own check passes. Such an
# input gets a diode beside its pin, and each gate input that such an output
# drives gets one beside the gate, before the global route. A pin with a gate
# area (input) or a diffusion area (output) in the abstract is left to the
# router's check and repair, which see those values. The east port nets and
# the nets from their buffers to the partition pins, kept untouched since
# placement, span at most the 15 um strip to the die edge and get none.
proc level_before_global_route {} {
    global stripe_master stripe_halo route_diode
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $route_diode]
    if {$master eq "NULL"} {
        error "route_hooks.tcl: no master $route_diode"
    }
    set diode_pin ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set diode_pin [$mterm getName]
        }
    }
    set stripes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $stripe_master} {
            lappend stripes $inst
        }
    }
    set west [tcl::mathfunc::min {*}[lmap inst $stripes { [$inst getBBox] xMin }]]
    set west [expr {$west - [ord::microns_to_dbu $stripe_halo] - [$master getWidth]}]

    set sites {}
    foreach inst $stripes {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
                continue
            }
            set mterm [$iterm getMTerm]
            set model [$mterm getDefaultAntennaModel]
            if {[$iterm isInputSignal] && $model ne "NULL" && [llength [$model getGateArea]] > 0} {
                continue
            }
            if {[$iterm isOutputSignal] && [llength [$mterm getDiffArea]] > 0} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sites [list $net [expr {min($x, $west)}] $y]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lassign [[$load getInst] getLocation] x y
                        lappend sites [list $net $x $y]
                    }
                }
            }
        }
    }

    set count 0
    foreach site $sites {
        lassign $site net x y
        set diode [odb::dbInst_create $block $master partition_antenna_$count]
        [$diode findITerm $diode_pin] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
    puts "route: $count diodes at the partition edges"

    global_connect
    rules_pad_pin_dense_cells
    detailed_placement
    check_placement
}
