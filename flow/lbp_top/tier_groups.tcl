# ============================================================================
# tier_groups.tcl  Placement regions and groups of the bank tiers
# ============================================================================
# Sourced by preplace.tcl before global placement. Each bank tier gets a
# band from the core's west edge to tier_band_spine into the spine, and from
# the die edge or the middle of a tier gap to the middle of the next gap, as
# an inclusive region with a group (plan, section 8.3).
#
# Synthesis flattens the design, so a combinational cell carries no module
# name. A tier's group takes its registers (u_tier<t>.* and the stages of its
# banks, u_bank<b>.*) and every combinational cell that lies only in the
# fan-in of that tier's registers and kept nets or only in their fan-out,
# tracing through combinational cells alone. The trace stops at registers,
# macros, partitions, ports and at the tiers' kept nets, so that a word that
# one tier passes to the next belongs to the tier that adds to it. A cell
# that two tiers reach joins no group, and nor do fixed cells.

source [file join [file dirname [file normalize [info script]]] regions.tcl]
derive_floorplan_figures
if {!$tier_bands} {
    puts "tier groups: no bands (tier_bands 0)"
    return
}

proc tier_cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return stop
    }
    if {[$master isSequential]} {
        return register
    }
    return logic
}

proc tier_of_name {name} {
    global bank_tier_of
    if {[regexp {^u_tier(\d+)\.} $name -> tier]} {
        return $tier
    }
    if {[regexp {^u_bank(\d+)\.} $name -> bank] && [info exists bank_tier_of($bank)]} {
        return $bank_tier_of($bank)
    }
    return ""
}

# Banks by tier, as banks.tcl places them: number order, north tier first
set bank 0
set tier 0
foreach tier_size $bank_tiers {
    for {set slot 0} {$slot < $tier_size} {incr slot} {
        set bank_tier_of($bank) $tier
        incr bank
    }
    incr tier
}
set tier_count [llength $bank_tiers]

# Kept nets at the tiers' outputs
proc boundary_tier {net} {
    global tier_kept_net_pattern
    set name [$net getName]
    if {[string match $tier_kept_net_pattern $name] && [regexp {^u_tier(\d+)\.} $name -> tier]} {
        return $tier
    }
    return ""
}

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
for {set t 0} {$t < $tier_count} {incr t} {
    set tier_registers($t) {}
    set tier_kept($t) {}
}
foreach inst [$block getInsts] {
    if {[tier_cell_kind $inst] ne "register"} {
        continue
    }
    set t [tier_of_name [$inst getName]]
    if {$t ne ""} {
        lappend tier_registers($t) $inst
    }
}
foreach net [$block getNets] {
    set t [boundary_tier $net]
    if {$t ne ""} {
        lappend tier_kept($t) $net
    }
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# marks(inst) lists the tiers whose cones reach a combinational cell
array set tier_marks {}
proc mark {inst tier} {
    global tier_marks
    set key [$inst getName]
    if {![info exists tier_marks($key)]} {
        set tier_marks($key) [list $tier]
        return 1
    }
    if {$tier ni $tier_marks($key)} {
        lappend tier_marks($key) $tier
    }
    return 0
}

proc trace_back {tier nets} {
    global tier_visited_back
    set queue $nets
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tier_cell_kind $inst] ne "logic"} {
                continue
            }
            set key "$tier,[$inst getName]"
            if {[info exists tier_visited_back($key)]} {
                continue
            }
            set tier_visited_back($key) 1
            mark $inst $tier
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} {
                    continue
                }
                set source [$input getNet]
                if {$source eq "NULL" || [$source getSigType] ni {SIGNAL}} {
                    continue
                }
                set other [boundary_tier $source]
                if {$other ne "" && $other != $tier} {
                    continue
                }
                lappend queue $source
            }
        }
    }
}

proc trace_forward {tier nets} {
    global tier_visited_forward
    set queue $nets
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tier_cell_kind $inst] ne "logic"} {
                continue
            }
            set key "$tier,[$inst getName]"
            if {[info exists tier_visited_forward($key)]} {
                continue
            }
            set tier_visited_forward($key) 1
            mark $inst $tier
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} {
                    continue
                }
                set sink [$output getNet]
                if {$sink eq "NULL" || [$sink getSigType] ni {SIGNAL}} {
                    continue
                }
                if {[boundary_tier $sink] ne ""} {
                    continue
                }
                lappend queue $sink
            }
        }
    }
}

for {set t 0} {$t < $tier_count} {incr t} {
    set inputs {}
    set outputs {}
    foreach inst $tier_registers($t) {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $net
            }
        }
    }
    trace_back $t [concat $inputs $tier_kept($t)]
    trace_forward $t $outputs
}

# ----------------------------------------------------------------------------
# Bands, regions and groups
# ----------------------------------------------------------------------------
lassign [dbu_box [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set tier_ys [lsort -real -decreasing $bank_tier_y]
set edges [list $core_y2]
for {set gap 0} {$gap < $tier_count - 1} {incr gap} {
    set upper [lindex $tier_ys $gap]
    set lower [expr {[lindex $tier_ys [expr {$gap + 1}]] + $bank_height}]
    lappend edges [expr {($upper + $lower) / 2}]
}
lappend edges $core_y1

# Global placement keeps the cells of no group out of every region, so the
# bands stop tier_band_spine into the spine and leave its east part to them.
set tier_band_east [expr {min($bank_region_east + $tier_band_spine, $stripe_keepout_west)}]

for {set t 0} {$t < $tier_count} {incr t} {
    set y2 [lindex $edges $t]
    set y1 [lindex $edges [expr {$t + 1}]]
    set name "tier$t"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $tier_band_east] [ord::microns_to_dbu $y2]
    set tier_group($t) [odb::dbGroup_create $region $name]
    set tier_band($t) [list $core_x1 $y1 $tier_band_east $y2]
    set tier_count_of($t,register) 0
    set tier_count_of($t,logic) 0
}

set tier_shared 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set kind [tier_cell_kind $inst]
    set t ""
    if {$kind eq "register"} {
        set t [tier_of_name [$inst getName]]
    } elseif {$kind eq "logic" && [info exists tier_marks([$inst getName])]} {
        if {[llength $tier_marks([$inst getName])] == 1} {
            set t [lindex $tier_marks([$inst getName]) 0]
        } else {
            incr tier_shared
        }
    }
    if {$t eq ""} {
        continue
    }
    $tier_group($t) addInst $inst
    incr tier_count_of($t,$kind)
}

set report [open [file join $out_dir tier_groups.rpt] w]
puts $report [format "%-6s %-34s %10s %10s" group "band (um)" registers logic]
for {set t 0} {$t < $tier_count} {incr t} {
    puts $report [format "%-6s %-34s %10d %10d" tier$t \
        [join [lmap value $tier_band($t) {format %.1f $value}] " "] $tier_count_of($t,register) $tier_count_of($t,logic)]
}
puts $report "combinational cells reached by two or more tiers: $tier_shared"
close $report
for {set t 0} {$t < $tier_count} {incr t} {
    if {$tier_count_of($t,register) == 0} {
        error "tier_groups.tcl: no register of tier $t found (u_tier$t.* or its banks)"
    }
}
for {set t 0} {$t < $tier_count} {incr t} {
    puts "tier groups: tier$t $tier_count_of($t,register) registers, $tier_count_of($t,logic) combinational cells"
}
puts "tier groups: $tier_shared combinational cells shared"
