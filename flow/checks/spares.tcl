# ============================================================================
# spares.tcl  Spare cells of a routed layout against the plan
# ============================================================================
# Environment: TECH_LEF, CELL_LEF, LEFS (optional), DEF_IN, SPARE_PLAN,
# REPORT, and USED (the spare gates that the layout may use: 0, or "any")

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF_IN)
source $::env(SPARE_PLAN)
set block [ord::get_db_block]

set failures {}
set report [open $::env(REPORT) w]

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc tie_master {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# Loads of a net other than the scan path: a register's scan data input or
# a chain's tail buffer, also behind the buffers and delay cells that hold
# repair put on that path
proc functional_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SCD"
            || [string match scan_tail_buffer_* [$inst getName]]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            incr count [functional_loads [[lindex [signal_pins $inst OUTPUT] 0] getNet]]
            continue
        }
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Clusters complete
# ----------------------------------------------------------------------------
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}
set want [dict create]
foreach {master count} $spare_cluster {
    dict incr want $master $count
}
set total 0
dict for {cluster insts} $clusters {
    set have [dict create]
    foreach inst $insts {
        dict incr have [[$inst getMaster] getName]
    }
    dict for {master count} $want {
        set found [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
        if {$found != $count} {
            lappend failures "$cluster holds $found $master of $count"
        }
    }
    incr total [llength $insts]
}
puts $report "clusters: [dict size $clusters], [expr {$total}] cells with their ties"
if {[dict size $clusters] == 0} {
    lappend failures "no spare cluster in $::env(DEF_IN)"
}

# ----------------------------------------------------------------------------
# Ties of unused spares, and no tie on a used one
# ----------------------------------------------------------------------------
set used 0
dict for {cluster insts} $clusters {
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {$master ni [dict keys $want]} {
            continue
        }
        set output [lindex [signal_pins $inst OUTPUT] 0]
        if {$output eq ""} {
            # A spare diode is in use once its pin leaves the tie net
            set pin [lindex [signal_pins $inst INPUT] 0]
            if {[tie_master [$pin getNet]] ne $spare_tie} {
                incr used
                puts $report "used: [$inst getName] $master on [[$pin getNet] getName]"
            }
            continue
        }
        set output_net [$output getNet]
        set in_use [expr {[functional_loads $output_net] > 0}]
        foreach iterm [signal_pins $inst INPUT] {
            set pin [[$iterm getMTerm] getName]
            set tie [tie_master [$iterm getNet]]
            if {$pin eq "CLK"} {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
                    lappend failures "[$inst getName]/CLK is not on a clock net"
                }
            } elseif {$pin in {SCD SCE}} {
                if {[$iterm getNet] eq "NULL" || [string match *tie* $tie]} {
                    lappend failures "[$inst getName]/$pin is not on the scan chain or its enable"
                }
            } elseif {$in_use && [string match *tie* $tie]} {
                lappend failures "[$inst getName]/$pin is still tied ($tie) while its output drives [$output_net getName]"
            } elseif {!$in_use && $pin eq "RESET_B" && $tie ne $spare_tie_high} {
                lappend failures "[$inst getName]/RESET_B of an unused spare is not tied high"
            } elseif {!$in_use && $pin ne "RESET_B" && $tie ne $spare_tie} {
                lappend failures "[$inst getName]/$pin of an unused spare is not tied low"
            }
        }
        if {$in_use} {
            incr used
            puts $report "used: [$inst getName] $master drives [$output_net getName]"
        } elseif {[$inst findITerm SCD] ne "NULL" && $output_net eq "NULL"} {
            lappend failures "[$inst getName] is not in a scan chain"
        }
    }
}
puts $report "used spares: $used"
if {$::env(USED) ne "any" && $used != $::env(USED)} {
    lappend failures "$used spares used, $::env(USED) expected"
}

foreach failure $failures {
    puts $report "FAIL $failure"
}
if {[llength $failures] == 0} {
    puts $report "PASS spares"
}
close $report
puts "spares: [dict size $clusters] clusters, $used used, [llength $failures] failures"
foreach failure [lrange $failures 0 9] {
    puts "spares: FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
exit 0
