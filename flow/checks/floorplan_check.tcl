# ============================================================================
# floorplan_check.tcl  Floorplan and scan targets of a placed level
# ============================================================================
# Environment: LEVEL, DEF, TECH_LEF, CELL_LEF, SRAM_LEF, STRIPE_LEF (top),
# PENDING, REPORT; optional SETTINGS (flow files to read), RULES_TCL

set root [file normalize [file join [file dirname [info script]] .. ..]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] results.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set report $::env(REPORT)
} else {
    set report floorplan.txt
}
file mkdir [file dirname $report]

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
switch -- $level {
    stripe_pipeline { set prefix floorplan_stripe }
    lbp_top         { set prefix floorplan_top }
    default {
        detail "LEVEL must be stripe_pipeline or lbp_top, not '$level'"
        record floorplan_inputs 0 error "LEVEL, DEF and LEFs readable"
        finish
    }
}

set lef_names {TECH_LEF CELL_LEF SRAM_LEF}
if {$level eq "lbp_top"} {
    lappend lef_names STRIPE_LEF
}
set input_error ""
if {[catch {
    foreach name $lef_names {
        set lef [environment $name]
        if {![file readable $lef]} {
            error "$name $lef is not readable"
        }
        read_lef $lef
    }
    set def [environment DEF]
    if {![file readable $def]} {
        error "DEF $def is not readable"
    }
    read_def $def
    if {[ord::get_db_block] eq "NULL"} {
        error "no design in $def"
    }
} input_error]} {
    detail $input_error
    record ${prefix}_inputs 0 error "DEF and LEFs readable"
    finish
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
detail "$level: [file tail $def], die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc dbu {microns} {
    expr {round($microns * $::dbu)}
}

proc square_um {value} {
    format %.0f [expr {double($value) / $::dbu / $::dbu}]
}

proc percent {value} {
    format %.2f%% [expr {100.0 * $value}]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# Rectangles are {xlo ylo xhi yhi} in database units.
proc rect_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc grow {rect margin} {
    lassign $rect xlo ylo xhi yhi
    list [expr {$xlo - $margin}] [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]
}

proc clip {rect limit} {
    lassign $rect xlo ylo xhi yhi
    lassign $limit lxlo lylo lxhi lyhi
    list [expr {max($xlo, $lxlo)}] [expr {max($ylo, $lylo)}] [expr {min($xhi, $lxhi)}] [expr {min($yhi, $lyhi)}]
}

proc overlaps {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}
}

# Area of the union of rectangles, by vertical slabs
proc union_area {rects} {
    set rects [lmap rect $rects {
        lassign $rect xlo ylo xhi yhi
        if {$xhi <= $xlo || $yhi <= $ylo} continue
        set rect
    }]
    set xs [lsort -integer -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
    set area 0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect xlo ylo xhi yhi
            if {$xlo <= $left && $xhi >= $right} {
                lappend spans [list $ylo $yhi]
            }
        }
        set covered 0
        set top -1e18
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$high <= $top} continue
            set covered [expr {$covered + $high - max($low, $top)}]
            set top $high
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# A register has an output Q. A scan register also has SCD and SCE. A
# one-input cell (buffer, inverter, delay cell) is followed when scan nets are
# traced, since repair and hold fixing may insert them on a chain.
set master_kinds {}
proc master_kind {master} {
    set name [$master getName]
    if {[dict exists $::master_kinds $name]} {
        return [dict get $::master_kinds $name]
    }
    set type [$master getType]
    set pins {}
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lappend pins [$term getName]
        switch [$term getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    if {$type eq "BLOCK"} {
        set kind block
    } elseif {![string match CORE* $type] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        set kind physical
    } elseif {"Q" in $pins && "SCD" in $pins && "SCE" in $pins} {
        set kind scan
    } elseif {"Q" in $pins} {
        set kind register
    } elseif {$inputs == 1 && $outputs == 1} {
        set kind follow
    } else {
        set kind logic
    }
    dict set ::master_kinds $name $kind
    return $kind
}

set cells     {}
set registers {}
set blocks    {}
foreach inst [$block getInsts] {
    switch [master_kind [$inst getMaster]] {
        block    { lappend blocks $inst }
        physical { }
        scan     { lappend cells $inst; lappend registers $inst }
        register { lappend cells $inst; lappend registers $inst }
        default  { lappend cells $inst }
    }
}

proc cell_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return $area
}

# Padding is not in the DEF, so the padded area comes from the product rules'
# list of pin-dense masters and is only reported beside the utilization.
proc padded_area {insts} {
    if {![info exists ::rules_padded_masters]} {
        return ""
    }
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set width [$master getWidth]
        if {[$master getName] in $::rules_padded_masters} {
            set width [expr {$width + 2 * [[$master getSite] getWidth]}]
        }
        set area [expr {$area + $width * [$master getHeight]}]
    }
    return $area
}

set rules_tcl [expr {[info exists ::env(RULES_TCL)] ? $::env(RULES_TCL) : [file join $root build rules rules.tcl]}]
if {[file readable $rules_tcl]} {
    source $rules_tcl
} else {
    detail "no product rules at $rules_tcl, so the padded density is not reported"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc signal_bterms {} {
    lmap bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

# Edges of the die that a port's pin shapes touch; empty when unplaced
proc pin_edges {bterm} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        foreach box [$bpin getBoxes] {
            lassign [rect_of $box] xlo ylo xhi yhi
            if {$xlo <= [$::die xMin]} { lappend edges west }
            if {$xhi >= [$::die xMax]} { lappend edges east }
            if {$ylo <= [$::die yMin]} { lappend edges south }
            if {$yhi >= [$::die yMax]} { lappend edges north }
        }
    }
    lsort -unique $edges
}

proc pin_centre_y {bterm} {
    set box [$bterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Ports of the list that are not on the given edge alone
proc pins_on_edge {bterms edge} {
    set wrong {}
    foreach bterm $bterms {
        if {[pin_edges $bterm] ne [list $edge]} {
            lappend wrong "[$bterm getName]([join [pin_edges $bterm] ,])"
        }
    }
    return $wrong
}

proc pin_side_item {key bterms edge} {
    set wrong [pins_on_edge $bterms $edge]
    if {[llength $wrong] > 0} {
        detail "$key: not on the $edge edge: [lrange $wrong 0 9][expr {[llength $wrong] > 10 ? " ..." : ""}]"
    }
    if {[llength $bterms] == 0} {
        error "no ports of this group"
    }
    set good [expr {[llength $bterms] - [llength $wrong]}]
    list [expr {[llength $wrong] == 0}] $good/[llength $bterms]
}

# Stripe groups in north-to-south order: every pin of stripe s lies above
# every pin of stripe s+1.
proc stripe_order {key bterms pattern} {
    set low  {}
    set high {}
    foreach bterm $bterms {
        if {[regexp $pattern [$bterm getName] -> stripe]} {
            set y [pin_centre_y $bterm]
            dict set low  $stripe [expr {[dict exists $low $stripe] ? min([dict get $low $stripe], $y) : $y}]
            dict set high $stripe [expr {[dict exists $high $stripe] ? max([dict get $high $stripe], $y) : $y}]
        }
    }
    set stripes [lsort -integer [dict keys $low]]
    if {$stripes ne {0 1 2 3}} {
        error "stripes found: $stripes"
    }
    set ordered 1
    foreach upper {0 1 2} lower {1 2 3} {
        if {[dict get $low $upper] <= [dict get $high $lower]} {
            detail "$key: stripe $upper pins ([um [dict get $low $upper]]..[um [dict get $high $upper]] um) not all north of stripe $lower ([um [dict get $low $lower]]..[um [dict get $high $lower]] um)"
            set ordered 0
        }
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Scan tracing
# ----------------------------------------------------------------------------
# Scan endpoints reached from a net through one-input cells: SCD pins,
# scan_out ports and scan_in pins of partition instances.
proc scan_targets {net} {
    set targets {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
                lappend targets [list port $chain $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set term [$iterm getMTerm]
            if {[$term getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            switch [master_kind [$inst getMaster]] {
                scan {
                    if {[$term getName] eq "SCD"} {
                        lappend targets [list flop {} $inst]
                    }
                }
                block {
                    if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} {
                        lappend targets [list partition $chain $iterm]
                    }
                }
                follow {
                    foreach other [$inst getITerms] {
                        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
                            lappend pending [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return $targets
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm getNet
}

# Follows chain from the net of scan_in[chain] to its end. Returns {flops end
# problem}: end is "port <n>" or "partition <inst> <n>".
proc trace_chain {chain} {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        return [list {} none "no port scan_in\[$chain\]"]
    }
    set net   [$bterm getNet]
    set flops {}
    set seen  {}
    while 1 {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
            return [list $flops none "[llength $targets] scan endpoints after $from"]
        }
        lassign [lindex $targets 0] kind index object
        switch $kind {
            port {
                return [list $flops "port $index" ""]
            }
            partition {
                return [list $flops "partition [[$object getInst] getName] $index" ""]
            }
            flop {
                if {[dict exists $seen [$object getName]]} {
                    return [list $flops none "loop at [$object getName]"]
                }
                dict set seen [$object getName] 1
                lappend flops $object
                set net [output_net $object Q]
            }
        }
    }
}

# Register that drives a net, looking back through one-input cells
proc driving_register {net} {
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch [master_kind [$driver getMaster]] {
            scan - register {
                return $driver
            }
            follow {
                set net ""
                foreach iterm [$driver getITerms] {
                    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                        set net [$iterm getNet]
                    }
                }
            }
            default {
                return ""
            }
        }
    }
    return ""
}

# First stage of a reset synchronizer: a register of a reset_sync instance
# whose D is not fed by another register of that synchronizer.
proc synchronizer_first_stages {} {
    set stages {}
    foreach inst $::registers {
        if {![string match *reset_sync* [$inst getName]]} continue
        set source [driving_register [output_net $inst D]]
        if {$source eq "" || $source eq $inst || ![string match *reset_sync* [$source getName]]} {
            lappend stages [$inst getName]
        }
    }
    return $stages
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
proc via_layers {via} {
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Routing layers used by a net's wire, decoded once for both layer items
set wire_layer_cache {}
proc wire_layers {wire} {
    if {[dict exists $::wire_layer_cache $wire]} {
        return [dict get $::wire_layer_cache $wire]
    }
    set layers {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend layers {*}[via_layers [$decoder getTechVia]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            lappend layers {*}[via_layers [$decoder getVia]]
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                              $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE \
                              $::odb::dbWireDecoder_RECT]} {
            lappend layers [[$decoder getLayer] getName]
        }
    }
    odb::delete_dbWireDecoder $decoder
    dict set ::wire_layer_cache $wire [lsort -unique $layers]
    return [dict get $::wire_layer_cache $wire]
}

proc box_layers {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        return [via_layers $via]
    }
    list [[$box getTechLayer] getName]
}

# Count of shapes on a layer: signal wires, special wires and port pins
proc layer_usage {name} {
    set usage [dict create wires 0 special 0 pins 0]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && $name in [wire_layers $wire]} {
            dict incr usage wires
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {$name in [box_layers $box]} {
                    dict incr usage special
                }
            }
        }
    }
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $name} {
                    dict incr usage pins
                }
            }
        }
    }
    return $usage
}

proc routing_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology"
    }
    $layer getRoutingLevel
}

# Signal routing layers of the flow's settings: every set_routing_layers
# -signal and every detailed_route -bottom_routing_layer/-top_routing_layer
# in the product rules, the level's settings and the shared stage scripts.
# Assignments run in a safe interpreter in file order, so the layers may come
# through variables. Other commands are skipped.
proc settings_signal_layers {} {
    if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
        set files $::env(SETTINGS)
    } else {
        set files [concat [lsort [glob -nocomplain [file join $::root flow $::level *.tcl]]] \
                          [lsort [glob -nocomplain [file join $::root flow scripts *.tcl]]]]
        if {[llength $files] == 0} {
            error "no settings files in flow/$::level or flow/scripts"
        }
        if {[file readable $::rules_tcl]} {
            set files [linsert $files 0 $::rules_tcl]
        }
    }
    foreach file $files {
        if {![file readable $file]} {
            error "cannot read settings file $file"
        }
    }

    # Only the layer words are substituted, since the other arguments may
    # name variables of the running flow.
    set values [interp create -safe]
    set found {}
    foreach file $files {
        set in [open $file]
        set text [read $in]
        close $in
        foreach command [split_commands $text] {
            if {[regexp {^set\s} $command]} {
                catch {$values eval $command}
                continue
            }
            if {![regexp {^(set_routing_layers|detailed_route)\s} $command]} continue
            set layers {}
            foreach option {signal bottom_routing_layer top_routing_layer} {
                if {[regexp "\\s-$option\\s+(\\S+)" $command -> word]} {
                    if {[catch {$values eval [list subst $word]} value]} {
                        error "[file tail $file]: cannot resolve -$option $word: $value"
                    }
                    dict set layers $option $value
                }
            }
            if {[dict exists $layers signal]} {
                lappend found [list [file tail $file] [dict get $layers signal]]
            } elseif {[dict size $layers] > 0} {
                set low  [expr {[dict exists $layers bottom_routing_layer] ? [dict get $layers bottom_routing_layer] : "default"}]
                set high [expr {[dict exists $layers top_routing_layer] ? [dict get $layers top_routing_layer] : "default"}]
                lappend found [list [file tail $file] $low-$high]
            }
        }
    }
    interp delete $values
    return $found
}

# Complete commands of a Tcl file, comments dropped
proc split_commands {text} {
    set commands {}
    set current ""
    foreach line [split $text \n] {
        if {$current eq "" && [regexp {^\s*#} $line]} continue
        append current $line \n
        if {[info complete $current]} {
            set current [string trim $current]
            if {$current ne ""} {
                lappend commands [regsub -all {\\\n\s*} $current " "]
            }
            set current ""
        }
    }
    return $commands
}

proc layer_items {prefix} {
    # The tracks are held to the rule beside the settings, because the router
    # uses no layer without tracks and a flow may set no layers at all.
    set key ${prefix}_signal_layers
    item $key "Metal2-Metal5 in the settings, no tracks above Metal5" {
        set top_level [routing_level Metal5]
        set tracked {}
        foreach grid [$::block getTrackGrids] {
            lappend tracked [[$grid getTechLayer] getName]
        }
        set tracked [lsort -command {apply {{a b} {expr {[routing_level $a] - [routing_level $b]}}}} [lsort -unique $tracked]]
        if {[llength $tracked] == 0} {
            error "no tracks in the DEF"
        }
        set good [expr {[routing_level [lindex $tracked end]] <= $top_level}]
        detail "$key: tracks on [join $tracked ,]"

        set found [settings_signal_layers]
        foreach setting $found {
            lassign $setting file range
            detail "$key: $file sets $range"
            if {$range ne "Metal2-Metal5"} {
                set good 0
            }
        }
        set figure tracks:[lindex $tracked 0]-[lindex $tracked end]
        if {[llength $found] == 0} {
            detail "$key: no routing layer setting in the flow yet, so only the tracks are checked"
            append figure ,no_setting
        } else {
            append figure ,settings:[join [lsort -unique [lmap setting $found { lindex $setting 1 }]] /]
        }
        list $good $figure
    }

    item ${prefix}_signal_wires "none above Metal5" {
        set top_level [routing_level Metal5]
        set routed 0
        set above {}
        foreach net [$::block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            incr routed
            foreach name [wire_layers $wire] {
                set layer [$::tech findLayer $name]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                    lappend above [$net getName]
                    break
                }
            }
        }
        if {$routed == 0} {
            detail "${::prefix}_signal_wires: no signal net is routed in this DEF"
            list 1 not_routed
        } else {
            if {[llength $above] > 0} {
                detail "${::prefix}_signal_wires: [lrange $above 0 9]"
            }
            list [expr {[llength $above] == 0}] [llength $above]/$routed
        }
    }

    item ${prefix}_metal5_tracks "pitch 0.42 um from the origin" {
        set layer [$::tech findLayer Metal5]
        set grid  [$::block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "no Metal5 tracks in the DEF"
        }
        set pitch [dbu 0.42]
        set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
        set patterns {}
        for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
            lappend patterns [$grid getGridPattern$axis $index]
        }
        if {[llength $patterns] == 0} {
            error "no Metal5 tracks in the preferred direction"
        }
        set good 1
        foreach pattern $patterns {
            lassign $pattern origin number step
            detail "${::prefix}_metal5_tracks: origin [um $origin] um, $number tracks, step [um $step] um"
            if {$step != $pitch || $origin % $pitch != 0} {
                set good 0
            }
        }
        lassign [lindex $patterns 0] origin number step
        list $good pitch[um $step],offset[um [expr {$origin % $pitch}]]
    }

    item ${prefix}_topmetal2 "no shape" {
        set usage [layer_usage TopMetal2]
        dict with usage {}
        list [expr {$wires + $special + $pins == 0}] [expr {$wires + $special + $pins}]
    }
}

# ----------------------------------------------------------------------------
# Scan items shared by both levels
# ----------------------------------------------------------------------------
proc scan_items {prefix} {
    item ${prefix}_scan_flops "every register a scan flip-flop" {
        set plain {}
        foreach inst $::registers {
            if {[master_kind [$inst getMaster]] ne "scan"} {
                lappend plain "[$inst getName]([[$inst getMaster] getName])"
            }
        }
        if {[llength $::registers] == 0} {
            error "no registers in the DEF"
        }
        if {[llength $plain] > 0} {
            detail "${prefix}_scan_flops: [llength $plain] without scan: [lrange $plain 0 9]"
        }
        set scan [expr {[llength $::registers] - [llength $plain]}]
        list [expr {[llength $plain] == 0}] $scan/[llength $::registers]
    }

    # One trace of the eight chains serves the chain items. Balance and chain
    # ends are only judged on chains traced from end to end.
    set ::chains {}
    set problems {}
    set untraced {}
    for {set chain 0} {$chain < 8} {incr chain} {
        if {[catch {trace_chain $chain} traced]} {
            set traced [list {} none $traced]
        }
        lassign $traced flops end problem
        set expected [expr {$::level eq "lbp_top" ? "partition u_stripe0 $chain" : "port $chain"}]
        if {$problem eq "" && $end ne $expected} {
            set problem "ends at $end, not $expected"
        }
        if {$problem ne ""} {
            lappend problems "chain $chain: $problem"
            lappend untraced $chain
        }
        dict set ::chains $chain $flops
        detail "${prefix}_scan_chains: chain $chain, [llength $flops] flops, end $end"
    }

    set segment [expr {$::level eq "lbp_top" ? "top segment " : ""}]
    item ${prefix}_scan_chains "8 chains ${segment}from scan_in\[c\], every scan flop on one" {
        set count {}
        foreach flops [dict values $::chains] {
            foreach inst $flops {
                dict incr count [$inst getName]
            }
        }
        set scan_flops [lmap inst $::registers {
            if {[master_kind [$inst getMaster]] ne "scan"} continue
            $inst getName
        }]
        set missing 0
        foreach name $scan_flops {
            if {![dict exists $count $name]} {
                incr missing
            } elseif {[dict get $count $name] > 1} {
                lappend problems "$name on [dict get $count $name] chains"
            }
        }
        if {$missing > 0} {
            lappend problems "$missing scan flops on no chain"
        }
        foreach problem [lrange $problems 0 9] {
            detail "${::prefix}_scan_chains: $problem"
        }
        set placed [expr {[llength $scan_flops] - $missing}]
        list [expr {[llength $problems] == 0}] $placed/[llength $scan_flops]
    }

    item ${prefix}_scan_balance "lengths within 10%" {
        if {[llength $untraced] > 0} {
            error "chains [join $untraced ,] not traced to their ends"
        }
        set lengths [lmap flops [dict values $::chains] { llength $flops }]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        if {$shortest == 0} {
            error "a chain has no flops: [join $lengths ,]"
        }
        set spread [expr {double($longest - $shortest) / $shortest}]
        detail "${::prefix}_scan_balance: lengths [join $lengths ,]"
        list [expr {$spread <= 0.10}] [percent $spread]
    }

    item ${prefix}_scan_chain_ends "no chain ends on a synchronizer first stage" {
        if {[llength $untraced] > 0} {
            error "chains [join $untraced ,] not traced to their ends"
        }
        set first [synchronizer_first_stages]
        detail "${::prefix}_scan_chain_ends: synchronizer first stages: [expr {[llength $first] ? $first : "none in this level"}]"
        set bad {}
        dict for {chain flops} $::chains {
            if {[llength $flops] > 0 && [[lindex $flops end] getName] in $first} {
                detail "${::prefix}_scan_chain_ends: chain $chain ends on [[lindex $flops end] getName]"
                lappend bad $chain
            }
        }
        list [expr {[llength $bad] == 0}] [llength $bad]/8
    }
}

# ============================================================================
# Partition
# ============================================================================
if {$level eq "stripe_pipeline"} {
    set core_rect [rect_of $core]

    item ${prefix}_utilization "68% (65%..72%), cell area without padding" {
        set area [cell_area $cells]
        set free [union_area [list $core_rect]]
        set utilization [expr {double($area) / $free}]
        set padded [padded_area $cells]
        detail "${prefix}_utilization: [llength $cells] cells, [square_um $area] um2 on [square_um $free] um2 of core"
        if {$padded ne ""} {
            detail "${prefix}_utilization: with one site of padding each side of pin-dense cells [percent [expr {double($padded) / $free}]]"
        }
        list [expr {$utilization >= 0.65 && $utilization <= 0.72}] [percent $utilization]
    }

    item ${prefix}_rows "die height a whole number of 3.78 um rows" {
        set row [dbu 3.78]
        list [expr {[$die dy] % $row == 0}] [format %.3f [expr {double([$die dy]) / $row}]]
    }

    item ${prefix}_height_grid "die height a multiple of 15.12 um" {
        set step [dbu 15.12]
        list [expr {[$die dy] % $step == 0}] [format %.3f [expr {double([$die dy]) / $step}]]
    }

    set bterms [signal_bterms]
    set east_bterms {}
    set west_bterms {}
    foreach bterm $bterms {
        if {[regexp {^out_} [$bterm getName]]} {
            lappend east_bterms $bterm
        } else {
            lappend west_bterms $bterm
        }
    }

    item ${prefix}_pins_west "interface ports on the west edge" {
        pin_side_item ${prefix}_pins_west $west_bterms west
    }

    item ${prefix}_pins_east "out_* and out_ready on the east edge" {
        pin_side_item ${prefix}_pins_east $east_bterms east
    }

    scan_items $prefix
    layer_items $prefix
}

# ============================================================================
# Top
# ============================================================================
if {$level eq "lbp_top"} {
    set core_rect  [rect_of $core]
    set halo       [dbu 5.0]
    set partitions {}
    set banks      {}
    foreach inst $blocks {
        if {[regexp {^u_stripe(\d)$} [$inst getName] -> index]} {
            dict set partitions $index $inst
        } else {
            lappend banks $inst
        }
    }

    item ${prefix}_aspect "width/height 1.2..1.4" {
        set ratio [expr {double([$die dx]) / [$die dy]}]
        list [expr {$ratio >= 1.2 && $ratio <= 1.4}] [format %.3f $ratio]
    }

    item ${prefix}_utilization "62% (59%..66%) of core less banks with 5 um halos and partitions" {
        set taken {}
        foreach inst $banks {
            lappend taken [clip [grow [rect_of [$inst getBBox]] $halo] $core_rect]
        }
        foreach inst [dict values $partitions] {
            lappend taken [clip [rect_of [$inst getBBox]] $core_rect]
        }
        set free [expr {[union_area [list $core_rect]] - [union_area $taken]}]
        set area [cell_area $cells]
        set utilization [expr {double($area) / $free}]
        set padded [padded_area $cells]
        detail "${prefix}_utilization: [llength $cells] cells, [square_um $area] um2 on [square_um $free] um2 left free by [llength $banks] banks and [dict size $partitions] partitions"
        if {$padded ne ""} {
            detail "${prefix}_utilization: with one site of padding each side of pin-dense cells [percent [expr {double($padded) / $free}]]"
        }
        list [expr {$utilization >= 0.59 && $utilization <= 0.66}] [percent $utilization]
    }

    item ${prefix}_keepouts "5 um halo or blockage round every bank, no cell inside" {
        if {[llength $banks] != 20} {
            error "[llength $banks] banks, not 20"
        }
        set hard {}
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
                lappend hard [rect_of [$blockage getBBox]]
            }
        }
        set open  {}
        set rings {}
        foreach inst $banks {
            set outline [rect_of [$inst getBBox]]
            set ring [clip [grow $outline $halo] [rect_of $die]]
            lappend rings $ring
            set cover [list $outline]
            set own [$inst getHalo]
            if {$own ne "NULL"} {
                lassign [rect_of $own] left bottom right top
                lassign $outline xlo ylo xhi yhi
                lappend cover [list [expr {$xlo - $left}] [expr {$ylo - $bottom}] [expr {$xhi + $right}] [expr {$yhi + $top}]]
            }
            lappend cover {*}$hard
            set cover [lmap rect $cover { clip $rect $ring }]
            if {[union_area $cover] < [union_area [list $ring]]} {
                lappend open [$inst getName]
            }
        }
        set inside 0
        foreach cell $cells {
            set rect [rect_of [$cell getBBox]]
            foreach ring $rings {
                if {[overlaps $rect $ring]} {
                    incr inside
                    break
                }
            }
        }
        if {[llength $open] > 0} {
            detail "${prefix}_keepouts: no full 5 um keep-out round [lrange $open 0 9]"
        }
        detail "${prefix}_keepouts: [llength $hard] hard placement blockages, $inside cells within 5 um of a bank"
        list [expr {[llength $open] == 0 && $inside == 0}] [expr {20 - [llength $open]}]/20,${inside}_inside
    }

    item ${prefix}_bank_orientation "R90, R270, MXR90 or MYR90" {
        if {[llength $banks] != 20} {
            error "[llength $banks] banks, not 20"
        }
        set wrong {}
        foreach inst $banks {
            if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
                lappend wrong "[$inst getName]([$inst getOrient])"
            }
        }
        if {[llength $wrong] > 0} {
            detail "${prefix}_bank_orientation: $wrong"
        }
        list [expr {[llength $wrong] == 0}] [expr {20 - [llength $wrong]}]/20
    }

    # The pin edge of a bank must face the pin edge of the next bank across a
    # channel, or face east with no bank in front, toward the spine.
    proc bank_pin_side {inst} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend pins [rect_of $box]
        }
        if {[llength $pins] == 0} {
            error "[$inst getName] has no signal pins"
        }
        lassign [rect_of [$inst getBBox]] xlo ylo xhi yhi
        set xs [lsort -integer [concat {*}[lmap pin $pins { list [lindex $pin 0] [lindex $pin 2] }]]]
        set ys [lsort -integer [concat {*}[lmap pin $pins { list [lindex $pin 1] [lindex $pin 3] }]]]
        set distance [dict create \
            west  [expr {[lindex $xs 0] - $xlo}] \
            east  [expr {$xhi - [lindex $xs end]}] \
            south [expr {[lindex $ys 0] - $ylo}] \
            north [expr {$yhi - [lindex $ys end]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        return $side
    }

    item ${prefix}_bank_pins "pins face a pin channel or the spine" {
        set sides {}
        foreach inst $banks {
            dict set sides [$inst getName] [bank_pin_side $inst]
        }
        set wrong {}
        set channels {}
        foreach inst $banks {
            set side [dict get $sides [$inst getName]]
            lassign [rect_of [$inst getBBox]] xlo ylo xhi yhi
            if {$side ni {east west}} {
                lappend wrong "[$inst getName](pins $side)"
                continue
            }
            set nearest ""
            set gap ""
            foreach other $banks {
                if {$other eq $inst} continue
                lassign [rect_of [$other getBBox]] oxlo oylo oxhi oyhi
                if {$oylo >= $yhi || $oyhi <= $ylo} continue
                set distance [expr {$side eq "east" ? $oxlo - $xhi : $xlo - $oxhi}]
                if {$distance < 0} continue
                if {$gap eq "" || $distance < $gap} {
                    set nearest $other
                    set gap $distance
                }
            }
            if {$nearest eq ""} {
                if {$side ne "east"} {
                    lappend wrong "[$inst getName](pins face the west edge)"
                }
                continue
            }
            set facing [dict get $sides [$nearest getName]]
            if {($side eq "east" && $facing ne "west") || ($side eq "west" && $facing ne "east")} {
                lappend wrong "[$inst getName](pins face the back of [$nearest getName])"
                continue
            }
            lappend channels $gap
        }
        if {[llength $wrong] > 0} {
            detail "${prefix}_bank_pins: $wrong"
        }
        if {[llength $channels] > 0} {
            detail "${prefix}_bank_pins: pin channels [um [tcl::mathfunc::min {*}$channels]]..[um [tcl::mathfunc::max {*}$channels]] um wide"
        }
        list [expr {[llength $wrong] == 0}] [expr {[llength $banks] - [llength $wrong]}]/[llength $banks]
    }

    proc partition {index} {
        if {![dict exists $::partitions $index]} {
            error "no instance u_stripe$index"
        }
        dict get $::partitions $index
    }

    item ${prefix}_partition_order "u_stripe0..3 stacked north to south" {
        set good 1
        foreach upper {0 1 2} lower {1 2 3} {
            lassign [rect_of [[partition $upper] getBBox]] uxlo uylo uxhi uyhi
            lassign [rect_of [[partition $lower] getBBox]] lxlo lylo lxhi lyhi
            if {$uylo < $lyhi || $uxlo >= $lxhi || $lxlo >= $uxhi} {
                detail "${prefix}_partition_order: u_stripe$upper is not stacked above u_stripe$lower"
                set good 0
            }
        }
        set order [lsort -integer -decreasing -stride 2 -index 1 \
            [concat {*}[lmap index {0 1 2 3} { list $index [[[partition $index] getBBox] yMin] }]]]
        list $good [join [dict keys $order] ,]
    }

    item ${prefix}_partition_orientation "R0 or MX, west pins stay west" {
        set wrong {}
        foreach index {0 1 2 3} {
            set orient [[partition $index] getOrient]
            if {$orient ni {R0 MX}} {
                lappend wrong "u_stripe$index ($orient)"
            }
        }
        if {[llength $wrong] > 0} {
            detail "${prefix}_partition_orientation: $wrong"
        }
        list [expr {[llength $wrong] == 0}] [expr {4 - [llength $wrong]}]/4
    }

    item ${prefix}_partition_grid "lower edge on the 15.12 um y grid" {
        set step [dbu 15.12]
        set off {}
        foreach index {0 1 2 3} {
            set y [[[partition $index] getBBox] yMin]
            detail "${prefix}_partition_grid: u_stripe$index at y [um $y] um, [format %.3f [expr {double($y) / $step}]] steps"
            if {$y % $step != 0} {
                lappend off u_stripe$index
            }
        }
        list [expr {[llength $off] == 0}] [expr {4 - [llength $off]}]/4
    }

    item ${prefix}_channels "under 30 um between partitions" {
        set gaps {}
        foreach upper {0 1 2} lower {1 2 3} {
            lappend gaps [expr {[[[partition $upper] getBBox] yMin] - [[[partition $lower] getBBox] yMax]}]
        }
        detail "${prefix}_channels: [join [lmap gap $gaps { um $gap }] ", "] um"
        set widest [tcl::mathfunc::max {*}$gaps]
        set good [expr {$widest < [dbu 30.0] && [tcl::mathfunc::min {*}$gaps] >= 0}]
        list $good [um $widest]um
    }

    set bterms [signal_bterms]
    set west_bterms  {}
    set east_bterms  {}
    set north_bterms {}
    foreach bterm $bterms {
        switch -regexp -- [$bterm getName] {
            {^in\d_}  { lappend west_bterms $bterm }
            {^out\d_} { lappend east_bterms $bterm }
            default   { lappend north_bterms $bterm }
        }
    }

    item ${prefix}_pins_west "in<s>_* on the west edge, stripes north to south" {
        lassign [pin_side_item ${prefix}_pins_west $west_bterms west] good figure
        set ordered [stripe_order ${prefix}_pins_west $west_bterms {^in(\d)_}]
        list [expr {$good && $ordered}] $figure,[expr {$ordered ? "ordered" : "out_of_order"}]
    }

    item ${prefix}_pins_east "out<s>_* on the east edge, stripes north to south" {
        lassign [pin_side_item ${prefix}_pins_east $east_bterms east] good figure
        set ordered [stripe_order ${prefix}_pins_east $east_bterms {^out(\d)_}]
        list [expr {$good && $ordered}] $figure,[expr {$ordered ? "ordered" : "out_of_order"}]
    }

    item ${prefix}_pins_north "clock, reset, scan, test_mode, config_error on the north edge" {
        pin_side_item ${prefix}_pins_north $north_bterms north
    }

    scan_items $prefix

    item ${prefix}_scan_links "u_stripe<n> scan_out\[c\] to u_stripe<n+1> scan_in\[c\], u_stripe3 to scan_out\[c\]" {
        set links 0
        set wrong {}
        foreach index {0 1 2 3} {
            set inst [partition $index]
            for {set chain 0} {$chain < 8} {incr chain} {
                set iterm [$inst findITerm "scan_out\[$chain\]"]
                if {$iterm eq "NULL"} {
                    error "u_stripe$index has no pin scan_out\[$chain\]"
                }
                set targets [lmap target [scan_targets [$iterm getNet]] {
                    lassign $target kind number object
                    if {$kind eq "partition"} {
                        list partition [[$object getInst] getName] $number
                    } else {
                        list $kind $number
                    }
                }]
                set expected [expr {$index < 3 ? [list [list partition u_stripe[expr {$index + 1}] $chain]] : [list [list port $chain]]}]
                if {$targets eq $expected} {
                    incr links
                } else {
                    lappend wrong "u_stripe$index/scan_out\[$chain\] -> [expr {[llength $targets] ? $targets : "nothing"}]"
                }
            }
        }
        foreach link [lrange $wrong 0 9] {
            detail "${prefix}_scan_links: $link"
        }
        list [expr {[llength $wrong] == 0}] $links/32
    }

    layer_items $prefix
}

finish
