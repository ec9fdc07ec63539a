# ============================================================================
# eco.tcl  Functional ECO on a routed level
# ============================================================================
# Environment: as load.tcl with DB_IN (the routed database), CORNERS,
# OUT_DIR, CONE_TCL (the cones that flow/eco/cone.py wrote), LAYOUT_HOOKS,
# and optional RCX_RULES

set ::clock_tree_built 1
set script_dir [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $script_dir load.tcl]
source [file join $script_dir reports.tcl]
source [flow_env LAYOUT_HOOKS]

set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set design [flow_env DESIGN]
set block  [ord::get_db_block]
set db     [ord::get_db]
set log    [open [file join $out_dir eco.rpt] w]

source [flow_env CONE_TCL]

# ----------------------------------------------------------------------------
# Start cells held in place
# ----------------------------------------------------------------------------
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts $log "start: [dict size $start_status] cells"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Old cones of the changed registers
# ----------------------------------------------------------------------------
proc is_output {iterm} {
    return [expr {[$iterm getIoType] eq "OUTPUT"}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && [$master getType] eq "CORE" && ![string match *lgcp* [$master getName]]}]
}

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Loads of a net, antenna diodes aside
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![is_output $iterm] && ![is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc same_signal_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_output $iterm] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend nets {*}[same_signal_nets [$output getNet]]
            }
        }
    }
    return $nets
}

set old_cone {}
set touched {}
foreach root $eco_roots {
    lassign $root register pin net_name
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "eco.tcl: no register $register in the database"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    dict set touched [$old_net getName] 1
    set stack [list $old_net]
    set seen {}
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach driver [$net getITerms] {
            if {![is_output $driver]} {
                continue
            }
            set cell [$driver getInst]
            if {![is_logic $cell] || [dict exists $old_cone [$cell getName]]} {
                continue
            }
            dict set old_cone [$cell getName] 1
            foreach input [$cell getITerms] {
                if {![is_output $input] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
}
puts $log "old cones: [dict size $old_cone] cells"

# ----------------------------------------------------------------------------
# Dead cells of the old cones
# ----------------------------------------------------------------------------
# The changed registers leave their old cones first, so that the loads of
# the dead cells are gone before the new cones join the leaf nets.
foreach root $eco_roots {
    lassign $root register pin net_name
    [[$block findInst $register] findITerm $pin] disconnect
}
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $old_cone] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[is_output $iterm] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
        set changed 1
    }
}
# A net left with no driver keeps only antenna diodes, which go with it.
set dead_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} {
            set driven 1
        }
    }
    if {!$driven && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[is_diode [$iterm getInst]]} {
                lappend removed [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dead_nets
    }
}
puts $log "removed: [llength $removed] cells, $dead_nets nets"
foreach name [lsort $removed] {
    puts $log "removed cell: $name"
}

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------
# A cone input joins the leaf register's output, or the output of a buffer
# that the register drives, whichever has the fewest loads. Where even that
# one would pass the fanout limit, a new buffer takes the cone's loads.
set max_fanout 8
set leaf_buffer sg13g2_buf_2

set cone_loads {}
foreach cell $eco_cells {
    lassign $cell name master pins
    foreach pin $pins {
        lassign $pin pin_name net_name
        if {$pin_name ni {X Y}} {
            dict incr cone_loads $net_name
        }
    }
}

set leaf_net {}
set added_buffers 0
lassign [[$block findInst [lindex [lindex $eco_roots 0] 0]] getLocation] root_x root_y

proc leaf_buffer {net} {
    set block [ord::get_db_block]
    set index $::added_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::leaf_buffer] "eco_leaf_buffer_$index"]
    set buffered [odb::dbNet_create $block "eco_leaf_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    incr ::added_buffers
    return $buffered
}
foreach leaf $eco_leaves {
    lassign $leaf net_name kind inst_name pin
    if {$kind ne "register"} {
        error "eco.tcl: cone input $net_name is a $kind, not a register"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco.tcl: no register $inst_name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco.tcl: register $inst_name has no connected pin $pin"
    }
    set loads [dict get $cone_loads $net_name]
    set best ""
    foreach net [same_signal_nets [$iterm getNet]] {
        if {$best eq "" || [net_loads $net] < [net_loads $best]} {
            set best $net
        }
    }
    dict set touched [$best getName] 1
    # A leaf net already at the fanout limit hands the load nearest the
    # changed registers to a new buffer, which then takes the cone's loads.
    if {[net_loads $best] + $loads > $max_fanout && [net_loads $best] >= $max_fanout} {
        set nearest ""
        foreach iterm [$best getITerms] {
            if {[is_output $iterm] || [is_diode [$iterm getInst]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        $nearest disconnect
        set buffered [leaf_buffer $best]
        $nearest connect $buffered
        puts $log "leaf: [[$nearest getInst] getName]/[[$nearest getMTerm] getName] moved from [$best getName] to [$buffered getName]"
        set best $buffered
    }
    set targets [list $best]
    if {[net_loads $best] + $loads > $max_fanout} {
        set buffers [expr {($loads + $max_fanout - 1) / $max_fanout}]
        if {$buffers > $max_fanout || [net_loads $best] >= $max_fanout} {
            error "eco.tcl: no room within fanout $max_fanout for the $loads cone loads of $net_name, whose least loaded net [$best getName] has [net_loads $best]"
        }
        # One buffer on the leaf net, and a second level where the cone's
        # loads need more than one buffer or the leaf net has no room for them
        set source $best
        if {$buffers > 1 && [net_loads $best] + $buffers > $max_fanout} {
            set source [leaf_buffer $best]
        }
        set targets {}
        for {set k 0} {$k < $buffers} {incr k} {
            lappend targets [leaf_buffer $source]
        }
    }
    dict set leaf_net $net_name $targets
    puts $log "leaf: $net_name from $inst_name/$pin on [$best getName], [net_loads $best] loads before, $loads cone loads on [llength $targets] nets"
}

# ----------------------------------------------------------------------------
# New cones
# ----------------------------------------------------------------------------
# The synthesized cone's cells and inner nets take the prefix eco_, since the
# names of the new netlist's gates and nets repeat those of the database.
set new_net {}
foreach cell $eco_cells {
    lassign $cell name master pins
    foreach pin $pins {
        lassign $pin pin_name net_name
        if {![dict exists $leaf_net $net_name] && ![dict exists $new_net $net_name]} {
            dict set new_net $net_name [odb::dbNet_create $block "eco_net_[regsub -all {[^A-Za-z0-9]} $net_name {}]"]
        }
    }
}
set new_cells {}
set leaf_used {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco.tcl: no master $master"
    }
    set inst [odb::dbInst_create $block $cell_master "eco_[regsub -all {[^A-Za-z0-9]} $name {}]"]
    lappend new_cells $inst
    foreach pin $pins {
        lassign $pin pin_name net_name
        if {[dict exists $leaf_net $net_name]} {
            set targets [dict get $leaf_net $net_name]
            dict incr leaf_used $net_name
            set index [expr {[dict get $leaf_used $net_name] - 1}]
            [$inst findITerm $pin_name] connect [lindex $targets [expr {$index / $max_fanout}]]
        } else {
            [$inst findITerm $pin_name] connect [dict get $new_net $net_name]
        }
    }
}
foreach root $eco_roots {
    lassign $root register pin net_name
    [[$block findInst $register] findITerm $pin] connect [dict get $new_net $net_name]
}
puts $log "new cones: [llength $new_cells] cells, [dict size $new_net] nets, $added_buffers leaf buffers"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the registers that its cone joins,
# and the legalizer moves only new cells, since every start cell stays locked
# until the detailed route has run.
set xs {}
set ys {}
foreach root $eco_roots {
    lassign [[$block findInst [lindex $root 0]] getLocation] x y
    lappend xs $x
    lappend ys $y
}
foreach leaf $eco_leaves {
    lassign [[$block findInst [lindex $leaf 2]] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
set centre_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]

# Fill cells in a square window round that centre give up their sites, and
# the fill elsewhere stays as it is.
set scale  [[ord::get_db_tech] getDbUnitsPerMicron]
set window_um 40
set window [expr {round($window_um * $scale)}]
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) <= $window && abs($y - $centre_y) <= $window} {
        dict unset start_status [$inst getName]
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts $log "fill removed: $fill_removed cells within $window_um um in x and y of ([expr {$centre_x / double($scale)}], [expr {$centre_y / double($scale)}])"

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    } elseif {![dict exists $start_status [$inst getName]]} {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
    }
}
rules_pad_pin_dense_cells
detailed_placement
check_placement

# Every new cell must stand in the window, by its origin as the fill that
# gave way, since nowhere else has free sites
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        lassign [$inst getLocation] x y
        set dx [expr {($x - $centre_x) / double($scale)}]
        set dy [expr {($y - $centre_y) / double($scale)}]
        puts $log [format "placed: %-24s %-18s %9.2f %9.2f  %+7.2f %+7.2f um from the centre" \
            [$inst getName] [[$inst getMaster] getName] [expr {$x / double($scale)}] \
            [expr {$y / double($scale)}] $dx $dy]
        if {abs($dx) > $window_um || abs($dy) > $window_um} {
            error "eco.tcl: [$inst getName] stands outside the window"
        }
    }
}

# ----------------------------------------------------------------------------
# Incremental global route of the touched nets
# ----------------------------------------------------------------------------
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend rerouted $net
    }
}
foreach net [dict values $new_net] {
    lappend rerouted $net
}
for {set k 0} {$k < $added_buffers} {incr k} {
    lappend rerouted [$block findNet "eco_leaf_net_$k"]
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $log "rerouted: [llength $rerouted] nets"
foreach net $rerouted {
    puts $log "rerouted net: [$net getName]"
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas, fill and detailed route
# ----------------------------------------------------------------------------
# The start cells stay locked, so a diode takes a free site and moves
# nothing. A diode on a net that keeps its wires would never be routed.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_antennas $route_diode -ratio_margin 10
set diodes 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr diodes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                error "eco.tcl: diode [$inst getName] joins [$net getName], whose wires are kept"
            }
        }
    }
}
puts $log "antenna diodes: $diodes"
filler_placement $route_fillers
global_connect
check_placement

set route_options [list \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $::rules_top_signal_layer \
    -output_drc           [file join $out_dir route_drc.rpt] \
    -verbose              1]
route_nets_first $route_options [lmap net $rerouted { $net getName }]

check_antennas -report_file [file join $out_dir antenna.rpt]
global_connect

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}

set drc_count 0
set drc_report [open [file join $out_dir route_drc.rpt]]
foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr drc_count
    }
}
close $drc_report
puts $log "router rule violations: $drc_count"
close $log

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      [file join $out_dir $design.odb]
write_def     [file join $out_dir $design.def]
write_verilog [file join $out_dir $design.v]

if {$drc_count > 0} {
    error "eco.tcl: the detailed route left $drc_count rule violations, see route_drc.rpt"
}

set rules [flow_env RCX_RULES [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 rcx_patterns.rules]]
extract_parasitics -ext_model_file $rules
write_spef [file join $out_dir $design.spef]
read_spef [file join $out_dir $design.spef]
stage_reports $out_dir $flow_corners
