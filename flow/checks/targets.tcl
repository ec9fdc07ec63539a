# ============================================================================
# targets.tcl  Targets of a level that sign-off does not measure
# ============================================================================
# Environment: LEVEL, DEF, TECH_LEF, CELL_LEF, SRAM_LEF, STRIPE_LEF (top),
# LIMITS, PLAN_INSTANCES, SIGNOFF_DIR, SDC, MODES, CORNERS, LIBS_<corner>,
# SPEF_<corner>, RCX_RULES, STA_COMMAND, PENDING, REPORT; optional
# CLOCK_PORT (clk). With CLOCK_OUT set, the script measures the clock tree of
# CLOCK_MODE at CLOCK_CORNER into that file and exits.

source [file join [file dirname [info script]] results.tcl]

proc read_layout {} {
    set names {TECH_LEF CELL_LEF SRAM_LEF}
    if {[environment LEVEL] eq "lbp_top"} {
        lappend names STRIPE_LEF
    }
    foreach name $names {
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
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# From the clock port through buffers and inverters (one signal input, one
# signal output) and clock gates (output GCLK). Returns {nets tree_masters}.
proc clock_network {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no clock port $port_name"
    }
    set tree_masters {}
    set nets {}
    set pending [list [$port getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net getName] in $nets} {
            continue
        }
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set inputs {}
            set outputs {}
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {POWER GROUND}} {
                    continue
                }
                switch -- [$term getIoType] {
                    INPUT  { lappend inputs [$term getName] }
                    OUTPUT { lappend outputs [$term getName] }
                }
            }
            set output ""
            if {"GCLK" in $outputs} {
                set output GCLK
            } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
                set output [lindex $outputs 0]
            }
            if {$output eq ""} {
                continue
            }
            dict set tree_masters [$master getName] 1
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend pending $next
            }
        }
    }
    list $nets [dict keys $tree_masters]
}

# ----------------------------------------------------------------------------
# Liberty slew limits: {cell {pin value}}, with * for the library default
# ----------------------------------------------------------------------------
# Groups are followed by their braces. A value in a bus group is kept under
# the bus name and serves each of its bits.
proc liberty_limits {files} {
    set limits {}
    foreach file $files {
        set in [open $file]
        set groups {}
        set default ""
        set number 0
        while {[gets $in line] >= 0} {
            incr number
            set line [regsub {/\*.*?\*/} $line {}]
            set opens  [regexp -all {\{} $line]
            set closes [regexp -all {\}} $line]
            if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> type name]} {
                lappend groups [list $type $name]
                incr opens -1
                if {$type eq "cell" && $default ne ""} {
                    dict set limits $name * $default
                }
            }
            for {} {$opens > 0} {incr opens -1} {
                lappend groups {other {}}
            }
            if {[regexp {^\s*time_unit\s*:\s*"?([^";]+)"?\s*;} $line -> unit]
                && [string trim $unit] ne "1ns"} {
                close $in
                error "$file has time unit $unit, expected 1ns"
            }
            if {[regexp {^\s*default_max_transition\s*:\s*"?([-0-9.eE+]+)"?\s*;} $line -> value]} {
                set default $value
            } elseif {[regexp {^\s*max_transition\s*:\s*"?([-0-9.eE+]+)"?\s*;} $line -> value]} {
                set cell ""
                set pin ""
                foreach group $groups {
                    lassign $group type name
                    switch -- $type {
                        cell        { set cell $name }
                        pin - bus   { set pin $name }
                    }
                }
                if {$cell eq "" || $pin eq ""} {
                    close $in
                    error "$file line $number: max_transition outside a pin"
                }
                dict set limits $cell $pin $value
            } elseif {[string match *max_transition* $line]} {
                close $in
                error "$file line $number: unparsed '[string trim $line]'"
            }
            for {} {$closes > 0} {incr closes -1} {
                set groups [lrange $groups 0 end-1]
            }
        }
        close $in
    }
    return $limits
}

# ----------------------------------------------------------------------------
# Tree latency of a hardened level's clock pin, from its timing view
# ----------------------------------------------------------------------------
# The view gives the latency from the pin to the level's registers as a
# max_clock_tree_path table over the slew at the pin. Returns {index values}
# of its rising edge.
proc view_tree_latency {file pin_name} {
    set in [open $file]
    set text [read $in]
    close $in
    set templates {}
    foreach {match name index} [regexp -all -inline \
            {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "no pin $pin_name in $file"
    }
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
            [string range $text $start end] match template values]} {
        error "no max_clock_tree_path on $pin_name in $file"
    }
    if {![dict exists $templates $template]} {
        error "no template $template in $file"
    }
    set index  [dict get $templates $template]
    set values [split $values ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "table $template of $pin_name in $file has [llength $index] indices and [llength $values] values"
    }
    list $index $values
}

# Linear in the slew, and straight on past the table's ends
proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc spread {values} {
    set values [lsort -real $values]
    list [llength $values] [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [lindex $values end]
}

# ----------------------------------------------------------------------------
# Clock tree of one mode and corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CLOCK_OUT)]} {
    set mode   [environment CLOCK_MODE]
    set corner [environment CLOCK_CORNER]
    set out    [environment CLOCK_OUT]
    read_layout
    set libs [environment LIBS_$corner]
    foreach lib $libs {
        read_liberty $lib
    }

    # Signoff's parasitics where they belong to this layout, else the flow's
    # own extraction rules
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        read_spef $::env(CLOCK_SPEF)
        set parasitics [file tail $::env(CLOCK_SPEF)]
    } else {
        set rules [environment RCX_RULES]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $out.spef
        read_spef $out.spef
        set parasitics "extracted with [file tail $rules]"
    }

    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc [environment SDC]


    # A slew limit on clock paths in the SDC replaces Liberty's
    write_sdc $out.sdc
    set sdc_limit ""
    set in [open $out.sdc]
    foreach line [split [read $in] \n] {
        if {[regexp {^set_max_transition\s+-clock_path\s+(?:-rise\s+|-fall\s+)*([-0-9.eE+]+)} $line -> value]} {
            if {$sdc_limit eq "" || $value < $sdc_limit} {
                set sdc_limit $value
            }
        }
    }
    close $in
    set liberty [liberty_limits $libs]

    lassign [clock_network [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]] nets tree_masters

    # Only the timer's register clock pins give the insertion delay. The
    # router's antenna diodes also load clock nets, beside the partitions' clock
    # pins at the top, and would otherwise count as registers.
    set register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clock_pins [get_full_name $pin] 1
    }
    set port_nets {}
    set pins 0
    set over 0
    set worst ""
    set clock_pins {}
    set partition_pins {}
    set latencies {}
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            error "clock net $name is not in the timing graph"
        }
        foreach pin [get_pins -of_objects $net] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set pin_name [get_property $pin lib_pin_name]
            set slew [get_property $pin slew_max]
            if {$sdc_limit ne ""} {
                set limit $sdc_limit
                set source "SDC clock path"
            } elseif {[dict exists $liberty $cell $pin_name]} {
                set limit [dict get $liberty $cell $pin_name]
                set source "Liberty $cell/$pin_name"
            } elseif {[dict exists $liberty $cell [regsub {\[.*} $pin_name {}]]} {
                set limit [dict get $liberty $cell [regsub {\[.*} $pin_name {}]]
                set source "Liberty $cell/[regsub {\[.*} $pin_name {}]"
            } elseif {[dict exists $liberty $cell *]} {
                set limit [dict get $liberty $cell *]
                set source "Liberty default, $cell"
            } else {
                error "no slew limit for [get_full_name $pin] ($cell)"
            }
            incr pins
            set margin [expr {$limit - $slew}]
            if {$margin < 0} {
                incr over
            }
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin $slew $limit [get_full_name $pin] $source]
            }

            # Register and bank clock pins give the insertion delay
            if {[dict exists $register_clock_pins [get_full_name $pin]] && $cell ni $tree_masters
                && $cell ne "stripe_pipeline"} {
                lappend clock_pins $pin
            }
            if {$cell eq "stripe_pipeline" && $pin_name eq "clk"} {
                lappend partition_pins $pin
            }
        }
    }
    if {[llength $clock_pins] == 0} {
        error "no register clock pin on the clock network"
    }

    # The insertion delays are given without the SDC's derates, as the tree
    # was built.
    unset_timing_derate
    foreach pin $clock_pins {
        lappend latencies [get_property $pin arrival_max_rise]
    }
    # Sink groups of the top: the spine's registers (every top register
    # outside a bank), each bank's registers and its SRAM clock pin, and each
    # partition's clock pin, whose registers follow by its view's latency
    set groups {}
    set bank_registers {}
    set bank_macros {}
    set top [expr {[environment LEVEL] eq "lbp_top"}]
    foreach pin [expr {$top ? $clock_pins : {}}] {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
            dict lappend groups "SRAM clock pins" $arrival
            dict set bank_macros [lindex [split $cell_name .] 0] $arrival
        } elseif {[regexp {^(u_bank\d+)\.} $cell_name match bank]} {
            dict lappend groups "bank registers" $arrival
            dict lappend bank_registers $bank $arrival
        } else {
            dict lappend groups "spine registers" $arrival
        }
    }
    set leads {}
    dict for {bank arrival} $bank_macros {
        if {![dict exists $bank_registers $bank]} {
            error "no register of $bank on the clock network"
        }
        lassign [spread [dict get $bank_registers $bank]] count low mean high
        lappend leads [list $bank [expr {$mean - $arrival}]]
    }
    set partitions {}
    if {$top && [llength $partition_pins] > 0} {
        set view ""
        foreach lib $libs {
            if {[string match stripe_pipeline_*.lib [file tail $lib]]} {
                set view $lib
            }
        }
        if {$view eq ""} {
            error "no timing view of stripe_pipeline among LIBS_$corner"
        }
        set table [view_tree_latency $view clk]
        foreach pin $partition_pins {
            set arrival [get_property $pin arrival_max_rise]
            set slew    [get_property $pin slew_max_rise]
            set own     [table_value $table $slew]
            dict lappend groups "partition clock pins" $arrival
            dict lappend groups "partition registers" [expr {$arrival + $own}]
            lappend partitions [list [get_full_name [get_cells -of_objects $pin]] $arrival $slew $own]
        }
    }
    set group_figures {}
    foreach name {"spine registers" "bank registers" "SRAM clock pins" "partition clock pins" "partition registers"} {
        if {[dict exists $groups $name]} {
            lappend group_figures $name [spread [dict get $groups $name]]
        }
    }

    set latencies [lsort -real $latencies]
    set sum 0.0
    foreach value $latencies {
        set sum [expr {$sum + $value}]
    }
    set result [open $out w]
    puts $result [list pins $pins over $over worst $worst parasitics $parasitics \
        registers [llength $latencies] latency_min [lindex $latencies 0] \
        latency_max [lindex $latencies end] latency_mean [expr {$sum / [llength $latencies]}] \
        groups $group_figures leads $leads partitions $partitions]
    close $result
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set report targets.txt
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set report $::env(REPORT)
}
file mkdir [file dirname $report]

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
switch -- $level {
    stripe_pipeline { set prefix targets_stripe }
    lbp_top         { set prefix targets_top }
    default {
        detail "LEVEL must be stripe_pipeline or lbp_top, not '$level'"
        record targets_inputs 0 error "LEVEL, DEF and LEFs readable"
        finish
    }
}
if {[catch read_layout input_error]} {
    detail $input_error
    record ${prefix}_inputs 0 error "DEF and LEFs readable"
    finish
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set def   [environment DEF]
detail "$level: $def"

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
detail "$routed routed signal nets"

# Sign-off's figures belong to this layout only if its last run read this
# DEF: missing, no_layout (a run without one), stale or current
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : ""}]
set signoff_state missing
if {$signoff_dir ne "" && [file readable [file join $signoff_dir report.json]]} {
    package require json
    set in [open [file join $signoff_dir report.json]]
    set signoff_report [json::json2dict [read $in]]
    close $in
    set digest [lindex [exec sha256sum $def] 0]
    set signoff_state no_layout
    if {[dict exists $signoff_report inputs]} {
        dict for {path hash} [dict get $signoff_report inputs] {
            if {[string match *.def $path] && $signoff_state eq "no_layout"} {
                set signoff_state stale
            }
            if {$hash eq $digest} {
                set signoff_state current
            }
        }
    }
}
detail "sign-off run in '$signoff_dir': $signoff_state"

# ----------------------------------------------------------------------------
# Instance count
# ----------------------------------------------------------------------------
# Standard cells of the level's own logic: no fill or decap (class CORE
# SPACER), no well tap, no bank and no partition.
item ${prefix}_instances "instances against the plan's estimate, at most the sign-off cells limit" {
    set limits_file [environment LIMITS]
    set plan [environment PLAN_INSTANCES]
    set in [open $limits_file]
    set ceiling ""
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*cells\s*=\s*([0-9_]+)\s*(#.*)?$} $line -> value]} {
            set ceiling [string map {_ {}} $value]
        }
    }
    close $in
    if {$ceiling eq ""} {
        error "$limits_file sets no cells"
    }
    set count 0
    set macros 0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        if {[string match CORE* $type]} {
            incr count
        } else {
            incr macros
        }
    }
    set ratio [format %.2f [expr {double($count) / $plan}]]
    detail "$count standard cells, $macros macros and partitions, plan $plan, ceiling $ceiling from [file tail $limits_file]"
    list [expr {$count <= $ceiling}] $count/$plan=$ratio
}

# ----------------------------------------------------------------------------
# Electromigration of the supply grid
# ----------------------------------------------------------------------------
# Sign-off's static solution gives the current of every resistor of each
# supply net (ir/NET.current.csv, in A). A wire's limit is the technology
# LEF's DCCURRENTDENSITY (mA per um) times the width of the shape that holds
# it. A via's is the cut layer's value (mA per cut, as the kit's process
# specification states it) times the cuts of the via that joins its nodes.
proc lef_current_limits {file} {
    set limits {}
    set layer ""
    set in [open $file]
    while {[gets $in line] >= 0} {
        set line [regsub {#.*} $line {}]
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {[regexp {DCCURRENTDENSITY} $line]} {
            if {$layer eq "" || ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
                close $in
                error "$file: unparsed line '[string trim $line]'"
            }
            dict set limits $layer $value
        }
    }
    close $in
    return $limits
}

set bucket 10000
proc add_bucketed {name key_prefix rect entry} {
    upvar #0 $name index
    lassign $rect xlo ylo xhi yhi
    for {set bx [expr {$xlo / $::bucket}]} {$bx <= $xhi / $::bucket} {incr bx} {
        for {set by [expr {$ylo / $::bucket}]} {$by <= $yhi / $::bucket} {incr by} {
            dict lappend index $key_prefix,$bx,$by $entry
        }
    }
}

# Cut layer, metal layers and cut centres (relative to the origin) of a via,
# kept per via master
proc via_of {via} {
    if {[dict exists $::via_masters $via]} {
        return [dict get $::via_masters $via]
    }
    set centres {}
    set cut_layer ""
    set metals {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        if {[$layer getType] eq "CUT"} {
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            set cut_layer [$layer getName]
        } else {
            dict set metals [$layer getRoutingLevel] [$layer getName]
        }
    }
    set result [list $centres $cut_layer [lmap level [lsort -integer [dict keys $metals]] { dict get $metals $level }]]
    dict set ::via_masters $via $result
    return $result
}

# Supply shapes and vias of one net
set via_masters {}
proc supply_geometry {net} {
    set ::supply_wires {}
    set ::supply_vias {}
    set vias 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [via_of $via] centres cut_layer metals
                lassign [$box getViaXY] x y
                set xs [lmap {cx cy} $centres { expr {$x + $cx} }]
                set ys [lmap {cx cy} $centres { expr {$y + $cy} }]
                if {[llength $xs] == 0} {
                    continue
                }
                set extent [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                add_bucketed ::supply_vias [join $metals -] $extent [list $x $y $via $cut_layer]
                incr vias
            } else {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                add_bucketed ::supply_wires [[$box getTechLayer] getName] $rect $rect
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                add_bucketed ::supply_wires [[$box getTechLayer] getName] $rect $rect
            }
        }
    }

    # The solver also has a node at each cell's supply pin. The pins of a
    # hardened block are kept apart as well, see block_pin_segment.
    set ::block_pin_wires {}
    foreach iterm [$net getITerms] {
        set block [[[$iterm getInst] getMaster] isBlock]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            add_bucketed ::supply_wires [$layer getName] $rect $rect
            if {$block} {
                add_bucketed ::block_pin_wires [$layer getName] $rect $rect
            }
        }
    }
    return $vias
}

# True when both nodes of a segment lie on one supply pin shape of a
# hardened block. Those shapes are the block's own straps: the block's
# electromigration check judges them with its own load spread over its
# grid, while the top's solution draws the block's whole current at the
# pin's nodes.
proc block_pin_segment {layer x0 y0 x1 y1} {
    set key $layer,[expr {$x0 / $::bucket}],[expr {$y0 / $::bucket}]
    if {![dict exists $::block_pin_wires $key]} {
        return 0
    }
    foreach rect [dict get $::block_pin_wires $key] {
        lassign $rect xlo ylo xhi yhi
        if {$x0 >= $xlo && $x0 <= $xhi && $y0 >= $ylo && $y0 <= $yhi &&
            $x1 >= $xlo && $x1 <= $xhi && $y1 >= $ylo && $y1 <= $yhi} {
            return 1
        }
    }
    return 0
}

# Width of the conductor between two nodes on one layer: the widest shape
# that holds both, measured across the segment. Where no shape holds both,
# as from a rail to a cell's supply pin, the narrower of the widest shapes
# that hold each node. Empty if a node lies on no shape.
proc holders {layer x y} {
    set key $layer,[expr {$x / $::bucket}],[expr {$y / $::bucket}]
    if {![dict exists $::supply_wires $key]} {
        return {}
    }
    set found {}
    foreach rect [dict get $::supply_wires $key] {
        lassign $rect xlo ylo xhi yhi
        if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
            lappend found $rect
        }
    }
    return $found
}

proc wire_width {layer x0 y0 x1 y1} {
    set width ""
    foreach rect [holders $layer $x0 $y0] {
        lassign $rect xlo ylo xhi yhi
        if {$x1 < $xlo || $x1 > $xhi || $y1 < $ylo || $y1 > $yhi} {
            continue
        }
        if {$y0 == $y1 && $x0 != $x1} {
            set this [expr {$yhi - $ylo}]
        } elseif {$x0 == $x1 && $y0 != $y1} {
            set this [expr {$xhi - $xlo}]
        } else {
            set this [expr {min($xhi - $xlo, $yhi - $ylo)}]
        }
        if {$width eq "" || $this > $width} {
            set width $this
        }
    }
    if {$width ne ""} {
        return $width
    }
    set widths {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        set widest ""
        foreach rect [holders $layer $x $y] {
            lassign $rect xlo ylo xhi yhi
            set this [expr {min($xhi - $xlo, $yhi - $ylo)}]
            if {$widest eq "" || $this > $widest} {
                set widest $this
            }
        }
        if {$widest eq ""} {
            return ""
        }
        lappend widths $widest
    }
    tcl::mathfunc::min {*}$widths
}

# {cuts cut_layer} of the via between the nodes. The solver places each
# layer's nodes on its own grid and splits a long via array (at the top, up to
# 119 um over a bank) into several resistors, so only the cuts whose centres
# lie within the box of the two nodes, grown by the tolerance, are counted for
# one resistor. Of several vias, the one with fewest such cuts.
set via_tolerance 500
proc via_between {pair x0 y0 x1 y1} {
    set xlo [expr {min($x0, $x1) - $::via_tolerance}]
    set xhi [expr {max($x0, $x1) + $::via_tolerance}]
    set ylo [expr {min($y0, $y1) - $::via_tolerance}]
    set yhi [expr {max($y0, $y1) + $::via_tolerance}]
    set found ""
    set seen {}
    for {set bx [expr {$xlo / $::bucket}]} {$bx <= $xhi / $::bucket} {incr bx} {
        for {set by [expr {$ylo / $::bucket}]} {$by <= $yhi / $::bucket} {incr by} {
            set key $pair,$bx,$by
            if {![dict exists $::supply_vias $key]} {
                continue
            }
            foreach entry [dict get $::supply_vias $key] {
                if {[dict exists $seen $entry]} {
                    continue
                }
                dict set seen $entry 1
                lassign $entry x y via cut_layer
                set cuts 0
                foreach {cx cy} [lindex [dict get $::via_masters $via] 0] {
                    set cx [expr {$x + $cx}]
                    set cy [expr {$y + $cy}]
                    if {$cx >= $xlo && $cx <= $xhi && $cy >= $ylo && $cy <= $yhi} {
                        incr cuts
                    }
                }
                if {$cuts > 0 && ($found eq "" || $cuts < [lindex $found 0])} {
                    set found [list $cuts $cut_layer]
                }
            }
        }
    }
    return $found
}

item ${prefix}_electromigration "every supply wire and via of sign-off's static solution within the technology LEF's DCCURRENTDENSITY" {
    if {$signoff_state ne "current"} {
        detail "sign-off's run in '$signoff_dir' is $signoff_state for this DEF"
        return [list 0 $signoff_state]
    }
    set limits [lef_current_limits [environment TECH_LEF]]
    set rows 0
    set block_rows 0
    set block_milliamps 0.0
    set over {}
    set worst ""
    set worst_by_layer {}
    set supplies 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supplies
        set csv [file join $signoff_dir ir [$net getName].current.csv]
        if {![file readable $csv]} {
            error "no current file $csv"
        }
        set vias [supply_geometry $net]
        set in [open $csv]
        gets $in header
        if {![string match "Node0 Layer,*Current" $header]} {
            close $in
            error "$csv: unexpected header '$header'"
        }
        set line_number 1
        while {[gets $in line] >= 0} {
            incr line_number
            if {$line eq ""} {
                continue
            }
            set fields [split $line ,]
            if {[llength $fields] != 7} {
                close $in
                error "$csv line $line_number: unparsed '$line'"
            }
            lassign $fields layer0 x0 y0 layer1 x1 y1 current
            foreach value [list $x0 $y0 $x1 $y1 $current] {
                if {![string is double -strict $value]} {
                    close $in
                    error "$csv line $line_number: unparsed '$line'"
                }
            }
            lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::dbu)} }] x0 y0 x1 y1
            set milliamps [expr {abs($current) * 1000.0}]
            if {$layer0 eq $layer1 && [block_pin_segment $layer0 $x0 $y0 $x1 $y1]} {
                incr block_rows
                set block_milliamps [expr {max($block_milliamps, $milliamps)}]
                continue
            }
            if {$layer0 eq $layer1} {
                set width [wire_width $layer0 $x0 $y0 $x1 $y1]
                if {$width eq ""} {
                    close $in
                    error "$csv line $line_number: no [$net getName] shape on $layer0 holds the segment"
                }
                if {![dict exists $limits $layer0]} {
                    close $in
                    error "the technology LEF gives $layer0 no DCCURRENTDENSITY"
                }
                set limit [expr {[dict get $limits $layer0] * $width / double($::dbu)}]
                set what "$layer0 [um $width] um wide"
                set layer $layer0
            } else {
                set found [via_between "$layer0-$layer1" $x0 $y0 $x1 $y1]
                if {$found eq ""} {
                    set found [via_between "$layer1-$layer0" $x0 $y0 $x1 $y1]
                }
                if {$found eq ""} {
                    close $in
                    error "$csv line $line_number: no [$net getName] via from $layer0 to $layer1 between the nodes"
                }
                lassign $found cuts layer
                if {![dict exists $limits $layer]} {
                    close $in
                    error "the technology LEF gives $layer no DCCURRENTDENSITY"
                }
                set limit [expr {[dict get $limits $layer] * $cuts}]
                set what "$layer $cuts cuts"
            }
            incr rows
            set ratio [expr {$milliamps / $limit}]
            set here [list $ratio $milliamps $limit "[$net getName] $what at ([um $x0] [um $y0])"]
            if {$ratio > 1.0} {
                lappend over $here
            }
            if {$worst eq "" || $ratio > [lindex $worst 0]} {
                set worst $here
            }
            if {![dict exists $worst_by_layer $layer] || $ratio > [lindex [dict get $worst_by_layer $layer] 0]} {
                dict set worst_by_layer $layer $here
            }
        }
        close $in
        detail "[$net getName]: $vias vias, [file tail $csv] read"
    }
    if {$supplies == 0 || $rows == 0} {
        error "no supply net or no current read"
    }
    dict for {layer here} $worst_by_layer {
        lassign $here ratio milliamps limit where
        detail [format "  %-10s worst %6.1f%%  %.4f mA of %.4f mA, %s" $layer [expr {100 * $ratio}] $milliamps $limit $where]
    }
    foreach here [lrange $over 0 19] {
        lassign $here ratio milliamps limit where
        detail [format "  over: %.4f mA of %.4f mA, %s" $milliamps $limit $where]
    }
    detail "$rows resistors, [llength $over] over the limit"
    if {$block_rows > 0} {
        detail [format "%d resistors on the supply pins of hardened blocks left to their own check, up to %.4f mA in this solution" $block_rows $block_milliamps]
    }
    list [expr {[llength $over] == 0}] [format %.1f%% [expr {100 * [lindex $worst 0]}]]
}

# ----------------------------------------------------------------------------
# Clock slew, skew and insertion delay
# ----------------------------------------------------------------------------
# Each mode and corner is timed in a session of its own, so that one corner's
# libraries and parasitics never serve another.
set modes   [expr {[info exists ::env(MODES)] ? $::env(MODES) : ""}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
set clock_results {}
set clock_errors {}
set scratch [file join [file dirname $report] targets_clock]
file mkdir $scratch
foreach mode $modes {
    foreach corner $corners {
        if {$routed == 0} {
            dict set clock_errors $mode,$corner not_routed
            continue
        }
        set out [file join $scratch $mode.$corner]
        file delete -force $out
        set ::env(CLOCK_OUT)    $out
        set ::env(CLOCK_MODE)   $mode
        set ::env(CLOCK_CORNER) $corner
        set spef ""
        if {[info exists ::env(SPEF_$corner)] && [file readable $::env(SPEF_$corner)] && $signoff_state eq "current"} {
            set spef $::env(SPEF_$corner)
        }
        set ::env(CLOCK_SPEF) $spef
        set command [environment STA_COMMAND]
        if {[catch {exec {*}$command [info script] > $out.log 2>@1} message] || ![file readable $out]} {
            detail "clock tree, $mode at $corner: failed, see $out.log"
            dict set clock_errors $mode,$corner error
        } else {
            set in [open $out]
            dict set clock_results $mode,$corner [read $in]
            close $in
        }
    }
}
foreach name {CLOCK_OUT CLOCK_MODE CLOCK_CORNER CLOCK_SPEF} {
    unset -nocomplain ::env($name)
}

foreach mode $modes {
    foreach corner $corners {
        set key ${prefix}_clock_slew_${mode}_$corner
        if {[dict exists $clock_errors $mode,$corner]} {
            record $key 0 [dict get $clock_errors $mode,$corner] "every clock-tree pin within its slew limit"
            continue
        }
        set result [dict get $clock_results $mode,$corner]
        lassign [dict get $result worst] margin slew limit pin source
        detail "$mode at $corner: [dict get $result pins] clock-tree pins, parasitics [dict get $result parasitics], worst $pin [format %.4f $slew] ns of [format %.4f $limit] ns ($source)"
        record $key [expr {[dict get $result over] == 0}] \
            [format %.4fns $slew] "every clock-tree pin within its slew limit ([dict get $result over] of [dict get $result pins] over, worst pin's limit [format %.3f $limit] ns, $source)"
    }
}

# Skew and insertion delay at the register clock pins, in the first mode
set mode [lindex $modes 0]
foreach corner $corners {
    if {[dict exists $clock_errors $mode,$corner]} {
        set figure [dict get $clock_errors $mode,$corner]
        record ${prefix}_clock_skew_$corner 0 $figure "reported, $mode mode"
        record ${prefix}_insertion_delay_$corner 0 $figure "reported, $mode mode"
        continue
    }
    set result [dict get $clock_results $mode,$corner]
    set low  [dict get $result latency_min]
    set high [dict get $result latency_max]
    detail "$mode at $corner: [dict get $result registers] register clock pins, insertion delay [format %.4f $low] to [format %.4f $high] ns, mean [format %.4f [dict get $result latency_mean]] ns"
    record ${prefix}_clock_skew_$corner 1 [format %.4fns [expr {$high - $low}]] "reported, latest minus earliest arrival at the register clock pins, $mode mode"
    record ${prefix}_insertion_delay_$corner 1 [format %.4f..%.4fns $low $high] "reported, clock port to the register clock pins, $mode mode"
}
# Sink groups of the top at each corner, in the first mode
foreach corner [expr {$level eq "lbp_top" ? $corners : {}}] {
    set key ${prefix}_clock_groups_$corner
    set target "reported, insertion delay of the spine and bank registers, the SRAM clock pins and the partitions' registers, $mode mode"
    if {[dict exists $clock_errors $mode,$corner]} {
        record $key 0 [dict get $clock_errors $mode,$corner] $target
        continue
    }
    set result [dict get $clock_results $mode,$corner]
    set figures [dict get $result groups]
    foreach name {"spine registers" "bank registers" "SRAM clock pins" "partition clock pins" "partition registers"} {
        if {![dict exists $figures $name]} {
            detail "$mode at $corner: no $name on the clock network"
            record $key 0 error $target
            continue 2
        }
    }
    dict for {name figure} $figures {
        lassign $figure count low mean high
        detail [format "%s at %s: %-21s %5d  %.4f to %.4f ns, mean %.4f, skew %.4f" \
            $mode $corner $name $count $low $high $mean [expr {$high - $low}]]
    }
    set leads [lmap row [dict get $result leads] { lindex $row 1 }]
    lassign [spread $leads] count low mean high
    detail [format "%s at %s: SRAM clock ahead of its bank's registers by %.4f to %.4f ns, mean %.4f" \
        $mode $corner $low $high $mean]
    foreach row [dict get $result partitions] {
        lassign $row instance arrival slew own
        detail [format "%s at %s: %s clock pin %.4f ns at %.4f ns slew, view latency %.4f, registers %.4f ns" \
            $mode $corner $instance $arrival $slew $own [expr {$arrival + $own}]]
    }
    set figure [join [lmap {name short} {"spine registers" spine "bank registers" bank "SRAM clock pins" sram "partition registers" partition} {
        lassign [dict get $figures $name] count low mean high
        format %s=%.3f..%.3f $short $low $high
    }] ,]
    record $key 1 ${figure}ns $target
}

if {[llength $modes] == 0 || [llength $corners] == 0} {
    record ${prefix}_clock_slew 0 error "MODES and CORNERS set"
}

finish
