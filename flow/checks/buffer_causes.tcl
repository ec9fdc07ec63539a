# ============================================================================
# buffer_causes.tcl  Buffers and inverters added to the top, by cause
# ============================================================================
# Environment: DB_IN (a placed or routed top database), SYNTH_NETLIST,
# REPORT; optional STAGE_DBS (label=database, in flow order, where the label
# global_place marks the global placement), STAGE_LABEL and LAYOUT_TOOL,
# which runs this script again on each of them. With COUNTER_OUT set, the
# script writes the highest creation number of DB_IN there and exits.

proc environment {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "buffer_causes.tcl: environment variable $name is not set"
}

proc read_top {file} {
    if {![file readable $file]} {
        error "buffer_causes.tcl: database $file is not readable"
    }
    read_db $file
    if {[ord::get_db_block] eq "NULL"} {
        error "buffer_causes.tcl: no design in $file"
    }
}

# The repair steps name each cell they add with a prefix and a number, and
# a tie cell with its load's name and a number, from one counter of the
# database, so the numbers follow the flow's order. Diodes have counters of
# their own.
proc creation_number {name} {
    if {[regexp {^(partition_antenna_|ANTENNA)} $name]} {
        return ""
    }
    if {[regexp {(?:^[a-z_]+?|_)(\d+)$} $name match number]} {
        return $number
    }
    return ""
}

# ----------------------------------------------------------------------------
# Highest creation number of one stage
# ----------------------------------------------------------------------------
if {[info exists ::env(COUNTER_OUT)]} {
    read_top [environment DB_IN]
    set highest 0
    foreach inst [[ord::get_db_block] getInsts] {
        set number [creation_number [$inst getName]]
        if {$number ne ""} {
            set highest [expr {max($highest, $number)}]
        }
    }
    set out [open $::env(COUNTER_OUT) w]
    puts $out $highest
    close $out
    exit 0
}

set check_dir [file dirname [file normalize [info script]]]
set level_dir [file join [file dirname $check_dir] lbp_top]
source [file join $level_dir settings.tcl]
source [file join $level_dir regions.tcl]

set report_file [environment REPORT]
file mkdir [file dirname $report_file]

# ----------------------------------------------------------------------------
# Stages of the flow
# ----------------------------------------------------------------------------
# Each earlier database bounds the creation numbers of the cells made up to
# its stage. A cell above every bound was made in the stage of DB_IN.
set stage_bounds {}
foreach entry [environment STAGE_DBS none] {
    if {$entry eq "none"} {
        break
    }
    if {![regexp {^([^=]+)=(.+)$} $entry match label file]} {
        error "buffer_causes.tcl: STAGE_DBS entry '$entry' is not label=database"
    }
    set counter [file join [file dirname $report_file] counter.$label]
    file delete $counter
    set database $::env(DB_IN)
    set ::env(COUNTER_OUT) $counter
    set ::env(DB_IN) $file
    if {[catch {exec {*}[environment LAYOUT_TOOL] [info script] > $counter.log 2>@1} message]
            || ![file readable $counter]} {
        error "buffer_causes.tcl: no creation number from $file, see $counter.log"
    }
    set ::env(DB_IN) $database
    unset ::env(COUNTER_OUT)
    set in [open $counter]
    set highest [string trim [read $in]]
    close $in
    if {![string is integer -strict $highest]} {
        error "buffer_causes.tcl: unparsed creation number '$highest' from $file"
    }
    lappend stage_bounds [list $label $highest]
}
set this_stage [environment STAGE_LABEL "this stage"]

proc stage_of {name} {
    set number [creation_number $name]
    if {$number eq ""} {
        return "unnumbered"
    }
    foreach bound $::stage_bounds {
        lassign $bound label highest
        if {$number <= $highest} {
            return $label
        }
    }
    return $::this_stage
}

# ----------------------------------------------------------------------------
# Cells of the synthesized netlist
# ----------------------------------------------------------------------------
set repeater_master {^sg13g2_(buf|inv|dlygate|dlyb)}
set tie_master      {^sg13g2_tie}
set diode_master    {^sg13g2_antenna}

set netlist [environment SYNTH_NETLIST]
if {![file readable $netlist]} {
    error "buffer_causes.tcl: netlist $netlist is not readable"
}
set synthesized {}
set in [open $netlist]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\(} $line match master name]} {
        dict set synthesized [string map {\\ {}} $name] $master
    }
}
close $in
if {[dict size $synthesized] == 0} {
    error "buffer_causes.tcl: no cell of the kit in $netlist"
}

read_top [environment DB_IN]
set block [ord::get_db_block]
derive_floorplan_figures

proc added {inst} {
    expr {![dict exists $::synthesized [string map {\\ {}} [$inst getName]]]}
}

proc is_repeater {inst} {
    expr {[regexp $::repeater_master [[$inst getMaster] getName]] && [added $inst]}
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Banks side is everything west of the bank region's east edge: tiers, tier
# gaps and pin channels. The spine runs from there to the partitions'
# keep-out, and the partition stack and east strip lie beyond.
proc side_of {x} {
    if {$x < $::bank_region_east} {
        return banks
    }
    if {$x < $::stripe_keepout_west} {
        return spine
    }
    return partitions
}

proc region_of {x y} {
    set side [side_of $x]
    if {$side ne "banks"} {
        return $side
    }
    set tier 0
    foreach tier_y $::bank_tier_y {
        incr tier
        if {$y >= $tier_y && $y < $tier_y + $::bank_height} {
            return "tier $tier"
        }
    }
    return "tier gap"
}

proc point_of {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_point {bterm} {
    lassign [$bterm getFirstPinLocation] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# From the clock port through buffers, inverters and clock gates
set clock_instances {}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "buffer_causes.tcl: no clock port clk"
}
set pending [list [$clock_port getNet]]
set seen {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
            continue
        }
        dict set clock_instances $inst 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Repeater trees
# ----------------------------------------------------------------------------
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Root of a net behind every added repeater: {type name x y pin net}, where
# type is cell or port and net is the net that the root drives
set root_of {}
proc net_root {net} {
    if {[dict exists $::root_of $net]} {
        return [dict get $::root_of $net]
    }
    set root [list none [$net getName] 0 0 "" $net]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [list port [$bterm getName] {*}[bterm_point $bterm] "" $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [input_net $inst] ne "NULL"} {
            set root [net_root [input_net $inst]]
        } else {
            set root [list cell [$inst getName] {*}[point_of $iterm] [[$iterm getMTerm] getName] $net]
        }
    }
    dict set ::root_of $net $root
    return $root
}

# Sinks of a net behind every added repeater: {name pin x y} each
set sinks_of {}
proc net_sinks {net} {
    if {[dict exists $::sinks_of $net]} {
        return [dict get $::sinks_of $net]
    }
    dict set ::sinks_of $net {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
            lappend sinks {*}[net_sinks [output_net $inst]]
        } else {
            lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] {*}[point_of $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks [list [$bterm getName] port {*}[bterm_point $bterm]]
        }
    }
    dict set ::sinks_of $net $sinks
    return $sinks
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Registers, block pins and ports near a tree, a few cells of logic away:
# the start points behind its root and the end points past its sinks. A
# register is named by its array (u_bank3.write_data), a block pin by
# instance and bus (u_stripe2/wr_data).
proc end_name {inst pin} {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        return "$name/[regsub {\[.*} $pin {}]"
    }
    regsub {\$.*} $name {} name
    regsub -all {\[\d+\]$} $name {} name
    return $name
}

proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}
}

set starts_of {}
proc net_starts {net depth} {
    set key "$net,$depth"
    if {[dict exists $::starts_of $key]} {
        return [dict get $::starts_of $key]
    }
    dict set ::starts_of $key {}
    set starts {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend starts [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} {
            lappend starts [end_name $inst [[$iterm getMTerm] getName]]
        } elseif {[is_repeater $inst] || $depth > 0} {
            set next [expr {[is_repeater $inst] ? $depth : $depth - 1}]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend starts {*}[net_starts [$input getNet] $next]
                }
            }
        }
    }
    set starts [lsort -unique $starts]
    dict set ::starts_of $key $starts
    return $starts
}

set ends_of {}
proc net_ends {net depth} {
    set key "$net,$depth"
    if {[dict exists $::ends_of $key]} {
        return [dict get $::ends_of $key]
    }
    dict set ::ends_of $key {}
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} {
            lappend ends [end_name $inst [[$iterm getMTerm] getName]]
        } elseif {[is_repeater $inst] || $depth > 0} {
            set next [expr {[is_repeater $inst] ? $depth : $depth - 1}]
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend ends {*}[net_ends $output $next]
            }
        }
    }
    set ends [lsort -unique $ends]
    dict set ::ends_of $key $ends
    return $ends
}

# Kind of a repeater tree, from its root, its sinks and its end points
proc tree_kind {root sinks} {
    lassign $root type name x y pin net
    set name [string map {\\ {}} $name]
    if {$type eq "port" && $name eq $::scan_enable_port} {
        return "scan enable"
    }
    set resets 0
    set stripe_inputs 0
    foreach sink $sinks {
        lassign $sink sink_name sink_pin
        if {[regexp {^u_stripe\d+$} $sink_name]} {
            incr stripe_inputs
            if {$sink_pin eq "rst_n"} {
                incr resets
            }
        } elseif {$sink_pin eq "RESET_B"} {
            incr resets
        }
    }
    if {($type eq "port" && $name eq "rst_n") || 2 * $resets > [llength $sinks]} {
        return "reset"
    }
    if {[regexp {^u_bank\d+\.read_data\[} $name]
            || ([regexp {^u_bank\d+\.u_macro$} $name] && [string match A_DOUT* $pin])} {
        return "captured bank words"
    }
    if {[regexp {^u_tier\d+\.captured_select\[} $name]} {
        return "read line selects"
    }

    # Select gates between the captured words and a read line register
    set ends [net_ends $net 3]
    if {[llength $ends] > 0 && [llength [lsearch -all -inline -not -regexp $ends {^u_read_crossbar\.g_line\[\d+\]\.data_held$}]] == 0} {
        return "read line selects"
    }

    # Write word and address of a partition, directly or through the slot
    # select, into the bank input registers
    set from_writes 0
    foreach start [net_starts $net 2] {
        if {[regexp {^u_stripe\d+/(wr_data|acc_addr)$} $start]} {
            set from_writes 1
        }
    }
    set into_banks 0
    foreach end $ends {
        if {[regexp {^u_bank\d+\.(write_data|address)$} $end]} {
            set into_banks 1
        }
    }
    if {$from_writes && $into_banks} {
        return "write lines"
    }
    if {$stripe_inputs > 0} {
        return "partition inputs"
    }
    return "other nets"
}

# Start and end points of a tree of other nets, by unit: the bank arrays and
# partition pins by name, other registers by their top-level instance
proc unit_of {point} {
    if {[regexp {^(u_bank\d+\.\w+|u_stripe\d+/\w+)} $point match unit]} {
        return [regsub -all {\d+} $unit N]
    }
    regsub -all {\d+} [lindex [split $point .] 0] N
}

proc tree_route {root} {
    set net [lindex $root 5]
    set starts [lsort -unique [lmap start [net_starts $net 2] { unit_of $start }]]
    set ends   [lsort -unique [lmap end [net_ends $net 3] { unit_of $end }]]
    if {[llength $starts] == 0} {
        set starts {(logic)}
    }
    if {[llength $ends] == 0} {
        set ends {(logic)}
    }
    return "[join $starts {, }] -> [join $ends {, }]"
}

proc farthest {root sinks} {
    lassign $root type name x y
    set longest 0.0
    foreach sink $sinks {
        lassign $sink sink_name pin sx sy
        set longest [expr {max($longest, abs($sx - $x) + abs($sy - $y))}]
    }
    return $longest
}

# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------
# One cause a cell, in the order below. Cells that a setup repair names are
# setup repair, except those made by the global placement, whose own repair
# pass buffers for slew, load and fanout. Every other repeater is judged by
# its tree: on a chain link (one load) whose tree runs between the bank side
# and the spine or partitions it is a long wire, else it counts with its
# tree's kind.
set causes {}
set steps {}
set trees {}
set unfitted {}
set long_wires {}
set repair_routes {}
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp "$repeater_master|$tie_master|$diode_master" $master] || ![added $inst]} {
        continue
    }
    incr cells
    set step [stage_of $name]
    set prefix [regsub {_?\d+$} $name {}]
    if {[regexp $tie_master $master]} {
        set prefix "(load)_N"
    } elseif {[string match port_buffer_* $name]} {
        set prefix "port_buffer_(port)"
    } elseif {[regexp {^clk(buf|inv)_} $name]} {
        set prefix [regsub {_\d.*} $name {}]
    }
    if {[regexp $diode_master $master]} {
        set cause [expr {[string match partition_antenna_* $name] ? "antenna diodes, partition edges" : "antenna diodes, router repair"}]
    } elseif {[regexp $tie_master $master]} {
        set cause "tie cells"
    } elseif {[dict exists $clock_instances $inst] || [regexp {^clk(buf|inv|load)_} $name]} {
        set cause "clock tree"
    } elseif {[string match port_buffer_* $name] || [regexp {^(input|output)\d+$} $name]} {
        set cause "port buffers"
    } elseif {[regexp {^hold\d+$} $name]} {
        set cause "hold repair"
    } elseif {[regexp {^(rebuffer|remap|split|clone)\d+$} $name] && $step ne "global_place"} {
        set cause "setup repair"
    } else {
        set cause ""
    }
    if {$cause in {"hold repair" "setup repair"}} {
        if {[input_net $inst] ne "NULL"} {
            dict incr repair_routes "$cause|[tree_route [net_root [input_net $inst]]]"
        }
    } elseif {$cause eq ""} {
        set in_net  [input_net $inst]
        set out_net [output_net $inst]
        if {$in_net eq "NULL" || $out_net eq "NULL"} {
            set cause "no listed cause, unconnected"
        } else {
            set root  [net_root $in_net]
            set sinks [net_sinks $out_net]
            set kind  [tree_kind $root $sinks]
            set root_side  [side_of [lindex $root 2]]
            set sink_sides [lsort -unique [lmap sink $sinks { side_of [lindex $sink 2] }]]
            set crossing [expr {[llength $sink_sides] == 1 && $root_side ne [lindex $sink_sides 0]
                                && "banks" in [concat $root_side $sink_sides]}]
            if {[load_count $out_net] == 1 && $crossing} {
                set cause "long wires, bank side to spine"
                dict incr long_wires "$kind|$root_side -> [lindex $sink_sides 0]"
            } elseif {$kind eq "other nets"} {
                set cause "no listed cause, repair of other nets"
                dict incr unfitted [tree_route $root]
            } else {
                set cause "fanout and slew trees, $kind"
            }

            # Tree figures: kind, repeaters, sinks, farthest sink, root region
            set key [lrange $root 0 4]
            if {![dict exists $trees $key]} {
                set all_sinks [net_sinks [lindex $root 5]]
                dict set trees $key [list $kind 0 [llength $all_sinks] [farthest $root $all_sinks] \
                    [region_of [lindex $root 2] [lindex $root 3]] \
                    [lsort -unique [lmap sink $all_sinks { region_of [lindex $sink 2] [lindex $sink 3] }]]]
            }
            dict set trees $key [lreplace [dict get $trees $key] 1 1 [expr {[lindex [dict get $trees $key] 1] + 1}]]
        }
    }
    dict incr causes $cause
    dict incr steps "$cause|$step|$prefix|[regsub {_\d+$} $master {}]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set cause_order {
    "clock tree" "hold repair" "setup repair"
    "fanout and slew trees, captured bank words" "fanout and slew trees, read line selects"
    "fanout and slew trees, write lines" "fanout and slew trees, partition inputs"
    "fanout and slew trees, scan enable" "fanout and slew trees, reset"
    "long wires, bank side to spine" "port buffers"
    "antenna diodes, partition edges" "antenna diodes, router repair" "tie cells"
    "no listed cause, repair of other nets" "no listed cause, unconnected"
}
foreach cause [dict keys $causes] {
    if {$cause ni $cause_order} {
        error "buffer_causes.tcl: cause '$cause' has no row"
    }
}

set synthesized_repeaters 0
dict for {name master} $synthesized {
    if {[regexp $repeater_master $master]} {
        incr synthesized_repeaters
    }
}
set kept_repeaters 0
foreach inst [$block getInsts] {
    if {[regexp $repeater_master [[$inst getMaster] getName]] && ![added $inst]} {
        incr kept_repeaters
    }
}

set out [open $report_file w]
puts $out "Cells added after synthesis: [environment DB_IN]"
puts $out "Synthesized netlist: $netlist, $kept_repeaters of its $synthesized_repeaters buffers and inverters left"
foreach bound $stage_bounds {
    puts $out [format "  %-28s cells numbered up to %d" [lindex $bound 0] [lindex $bound 1]]
}
puts $out ""
puts $out [format "%-46s %8s" cause cells]
set total 0
foreach cause $cause_order {
    set count [expr {[dict exists $causes $cause] ? [dict get $causes $cause] : 0}]
    incr total $count
    puts $out [format "%-46s %8d" $cause $count]
}
puts $out [format "%-46s %8d" total $total]
if {$total != $cells} {
    error "buffer_causes.tcl: $cells cells found, $total counted"
}

puts $out ""
puts $out "Cells by cause, step and name"
puts $out [format "%-46s %-30s %-14s %-18s %8s" cause step name master cells]
foreach cause $cause_order {
    foreach key [lsort [dict keys $steps "$cause|*"]] {
        lassign [split $key |] cause_name step prefix master
        puts $out [format "%-46s %-30s %-14s %-18s %8d" $cause_name $step $prefix $master [dict get $steps $key]]
    }
}

# Trees by kind: count, repeaters, sinks and reach from the root
puts $out ""
puts $out "Repeater trees of the repairs by kind (reach: root to farthest sink, um)"
puts $out [format "%-22s %7s %10s %10s %10s %10s" kind trees repeaters "sinks avg" "reach avg" "reach max"]
set kind_rows {}
dict for {key tree} $trees {
    lassign $tree kind repeaters sinks reach
    dict lappend kind_rows $kind [list $repeaters $sinks $reach]
}
foreach kind {"captured bank words" "read line selects" "write lines" "partition inputs" "scan enable" "reset" "other nets"} {
    if {![dict exists $kind_rows $kind]} {
        puts $out [format "%-22s %7d" $kind 0]
        continue
    }
    set rows [dict get $kind_rows $kind]
    set count [llength $rows]
    set repeaters [tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]]
    set sinks [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]]
    set reach [tcl::mathop::+ {*}[lmap row $rows { lindex $row 2 }]]
    set longest [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
    puts $out [format "%-22s %7d %10d %10.1f %10.1f %10.1f" $kind $count $repeaters \
        [expr {double($sinks) / $count}] [expr {$reach / $count}] $longest]
}

# Long wires by the kind of their tree and the way they run
puts $out ""
puts $out "Long wire repeaters by tree kind and direction"
foreach key [lsort [dict keys $long_wires]] {
    lassign [split $key |] kind direction
    puts $out [format "  %-22s %-24s %8d" $kind $direction [dict get $long_wires $key]]
}

# Trees with the most repeaters
puts $out ""
puts $out "Trees with the most repeaters"
puts $out [format "%-52s %-20s %9s %6s %8s  %s" root kind repeaters sinks reach "root region -> sink regions"]
set ranked [lsort -integer -decreasing -index 2 [lmap {key tree} $trees { list $key {*}$tree }]]
foreach row [lrange $ranked 0 24] {
    lassign $row key kind repeaters sinks reach root_region sink_regions
    set root_name [string map {\\ {}} [lindex $key 1]]
    if {[lindex $key 4] ne ""} {
        append root_name /[lindex $key 4]
    }
    puts $out [format "%-52s %-20s %9d %6d %8.1f  %s -> %s" $root_name $kind \
        $repeaters $sinks $reach $root_region [join $sink_regions ", "]]
}

# Timing repair cells by their trees' start and end points
foreach cause {"hold repair" "setup repair"} {
    puts $out ""
    puts $out "Cells of $cause by their trees' start and end points"
    set rows {}
    foreach key [dict keys $repair_routes "$cause|*"] {
        lappend rows [list [lindex [split $key |] 1] [dict get $repair_routes $key]]
    }
    set listed 0
    set rest 0
    foreach row [lsort -integer -decreasing -index 1 $rows] {
        if {[incr listed] <= 12} {
            puts $out [format "  %8d  %s" [lindex $row 1] [lindex $row 0]]
        } else {
            incr rest [lindex $row 1]
        }
    }
    if {$rest > 0} {
        puts $out [format "  %8d  in [expr {$listed - 12}] further kinds of tree" $rest]
    }
}

# Repairs that fit no listed kind, by the root's module
if {[dict size $unfitted] > 0} {
    puts $out ""
    puts $out "Repeaters of no listed cause by their trees' start and end points"
    set listed 0
    set rest 0
    foreach {route count} [lsort -stride 2 -index 1 -integer -decreasing $unfitted] {
        if {[incr listed] <= 30} {
            puts $out [format "  %8d  %s" $count $route]
        } else {
            incr rest $count
        }
    }
    if {$rest > 0} {
        puts $out [format "  %8d  in [expr {$listed - 30}] further kinds of tree" $rest]
    }
}
close $out

set in [open $report_file]
puts [read $in]
close $in
