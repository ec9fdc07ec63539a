# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================
# Level variables: scan_chain_count, scan_head_format, scan_tail_format,
# scan_band_axis, scan_no_tail, scan_tail_buffer, and optionally
# scan_last_flop_format. Sets scan_chains, a list of the chains' flop names.

set stitch_block [ord::get_db_block]

# Terminal named by a port name or by instance/pin
proc stitch_terminal {name} {
    set bterm [$::stitch_block findBTerm $name]
    if {$bterm ne "NULL"} {
        return $bterm
    }
    set split [string last / $name]
    set inst [$::stitch_block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$split < 0 || $inst eq "NULL"} {
        error "scan_stitch.tcl: no port or pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "scan_stitch.tcl: no pin $name"
    }
    return $iterm
}

# Removes a net that drives nothing, and the buffer or tie cell behind it
# when that cell then drives nothing either. Port nets stay.
proc stitch_remove_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [regexp {^sg13g2_(buf|tiehi|tielo)} [[$driver getMaster] getName]]} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        foreach input $inputs {
            stitch_remove_dead $input
        }
    } elseif {$driver eq ""} {
        odb::dbNet_destroy $net
    }
}

proc stitch_no_tail {name} {
    foreach pattern $::scan_no_tail {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Flops of one pass across a band, in strips of about the pass's height,
# each strip walked up and down in turn
proc stitch_pass {flops along across east} {
    if {[llength $flops] == 0} {
        return {}
    }
    set low  [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop $across }]]
    set high [tcl::mathfunc::max {*}[lmap flop $flops { lindex $flop $across }]]
    set strip [expr {max(10.0, $high - $low)}]
    set keyed {}
    foreach flop $flops {
        set bin [expr {int(floor([lindex $flop $along] / $strip))}]
        if {!$east} {
            set bin [expr {-$bin}]
        }
        set height [lindex $flop $across]
        if {$bin % 2} {
            set height [expr {-$height}]
        }
        lappend keyed [list $bin $height [lindex $flop 0]]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }]
}

# ----------------------------------------------------------------------------
# Scan flops and their places
# ----------------------------------------------------------------------------
# A level may name a flop that ends each chain wherever it stands. Its
# output keeps the net that synthesis gave it, so the chain needs no tail
# wiring.
if {![info exists scan_last_flop_format]} {
    set scan_last_flop_format ""
}
set last_flops {}
if {$scan_last_flop_format ne ""} {
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set pattern [string map {[ \\[ ] \\]} [format $scan_last_flop_format $chain]]
        set found {}
        foreach inst [$stitch_block getInsts] {
            if {[[$inst getMaster] findMTerm SCD] ne "NULL" &&
                [string match $pattern [string map {\\\[ \[ \\\] \]} [$inst getName]]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "scan_stitch.tcl: [llength $found] flops match [format $scan_last_flop_format $chain]"
        }
        lappend last_flops [lindex $found 0]
    }
}

set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set flops {}
foreach inst [$stitch_block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $inst in $last_flops} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch.tcl: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst \
        [expr {([$box xMin] + [$box xMax]) / (2.0 * $scale)}] \
        [expr {([$box yMin] + [$box yMax]) / (2.0 * $scale)}]]
}
if {[llength $flops] < $scan_chain_count} {
    error "scan_stitch.tcl: [llength $flops] scan flops for $scan_chain_count chains"
}

# ----------------------------------------------------------------------------
# Chains from bands of equal flop count
# ----------------------------------------------------------------------------
# A chain runs out along the lower half of its band and back along the upper
# half, so that it starts and ends near the edge with the scan pins.
if {$scan_band_axis eq "y"} {
    lassign {1 2} along across
} else {
    lassign {2 1} along across
}
set flops [lsort -real -index $across $flops]
set total [llength $flops]
set scan_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set band  [lrange $flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
        [stitch_pass [lrange $band 0 [expr {$half - 1}]] $along $across 1] \
        [stitch_pass [lrange $band $half end] $along $across 0]]

    # No chain may end on a synchronizer's first stage
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [stitch_no_tail [[lindex $order $index] getName]]} {
        incr index -1
    }
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail
    if {$scan_last_flop_format ne ""} {
        lappend order [lindex $last_flops $chain]
    }
    lappend scan_chains $order
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster $scan_tail_buffer]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $scan_chains $chain]

    # Tail: the last flop drives the chain's end through a buffer of its own
    if {$scan_last_flop_format eq ""} {
        set terminal [stitch_terminal [format $scan_tail_format $chain]]
        set old_net [$terminal getNet]
        if {[string match *dbBTerm* $terminal]} {
            if {$old_net eq "NULL"} {
                set tail_net [odb::dbNet_create $stitch_block [$terminal getName]]
                $terminal connect $tail_net
            } else {
                # The port keeps its net. Its present driver, a tie cell or the
                # port buffer behind one, is taken out.
                set tail_net $old_net
                foreach iterm [$tail_net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                        if {![regexp {^sg13g2_(buf|tiehi|tielo)} [[$driver getMaster] getName]]} {
                            error "scan_stitch.tcl: [$terminal getName] is driven by [$driver getName], not by a tie cell or its buffer"
                        }
                        $iterm disconnect
                        foreach input [$driver getITerms] {
                            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                                set input_net [$input getNet]
                                $input disconnect
                                stitch_remove_dead $input_net
                            }
                        }
                        odb::dbInst_destroy $driver
                    }
                }
            }
        } else {
            $terminal disconnect
            stitch_remove_dead $old_net
            set tail_net [odb::dbNet_create $stitch_block scan_tail_$chain]
            $terminal connect $tail_net
        }
        set last_flop [lindex $order end]
        set buffer [odb::dbInst_create $stitch_block $buffer_master scan_tail_buffer_$chain]
        $buffer setLocation {*}[$last_flop getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $tail_net
    }

    # Head and links
    set head [stitch_terminal [format $scan_head_format $chain]]
    set from [$head getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $stitch_block [$head getName]]
        $head connect $from
    }
    foreach flop $order {
        [$flop findITerm SCD] connect $from
        set q [$flop findITerm Q]
        set from [$q getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $stitch_block [$flop getName]_scan]
            $q connect $from
        }
    }
    if {$scan_last_flop_format eq ""} {
        [$buffer findITerm A] connect $from
    }
}

# ----------------------------------------------------------------------------
# Check and chain list
# ----------------------------------------------------------------------------
set open 0
foreach inst [concat [lmap entry $flops { lindex $entry 0 }] $last_flops] {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        incr open
    }
}
if {$open > 0} {
    error "scan_stitch.tcl: $open scan flops left out of the chains"
}

set report [open [file join $out_dir scan_chains.txt] w]
puts $report "# chain position instance (netlist name)"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set position 0
    foreach flop [lindex $scan_chains $chain] {
        puts $report "$chain $position [string map {\\\[ \[ \\\] \]} [$flop getName]]"
        incr position
    }
}
close $report
puts "scan_stitch: [expr {$total + [llength $last_flops]}] flops in $scan_chain_count chains of [join [lmap order $scan_chains { llength $order }] {, }]"
