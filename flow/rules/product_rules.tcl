# ============================================================================
# product_rules.tcl  Product rules derived from the kit's LEFs
# ============================================================================
# Environment: TECH_LEF, CELL_LEF, RULES_DIR

proc fail {message} {
    puts stderr "product_rules: ERROR: $message"
    exit 1
}

proc microns {dbu} {
    format %.3f [expr {double($dbu) / $::dbu_per_micron}]
}

# Smallest value in [low, high] at which a rising step function reaches target
proc first_reaching {low high target query} {
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[{*}$query $middle] >= $target} {
            set high $middle
        } else {
            set low [expr {$middle + 1}]
        }
    }
    return $low
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {TECH_LEF CELL_LEF RULES_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "environment variable $name is not set"
    }
}
set tech_lef  $::env(TECH_LEF)
set cell_lef  $::env(CELL_LEF)
set rules_dir $::env(RULES_DIR)

# A failed run must not leave the rules of an earlier one for the flow to find
file mkdir $rules_dir
file delete -force [file join $rules_dir rules.tcl] [file join $rules_dir rules.txt]

foreach lef [list $tech_lef $cell_lef] {
    if {![file isfile $lef] || ![file readable $lef]} {
        fail "cannot read LEF $lef"
    }
}
if {[catch {read_lef $tech_lef} message]} {
    fail "reading $tech_lef: $message"
}
if {[catch {read_lef $cell_lef} message]} {
    fail "reading $cell_lef: $message"
}

set tech [[ord::get_db] getTech]
if {$tech eq "NULL"} {
    fail "$tech_lef holds no technology"
}
set dbu_per_micron [$tech getDbUnitsPerMicron]
set grid 1
if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
}

proc routing_layer {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "$::tech_lef has no routing layer $name"
    }
    return $layer
}

# ----------------------------------------------------------------------------
# Metal5 tracks
# ----------------------------------------------------------------------------
set metal5    [routing_layer Metal5]
set direction [$metal5 getDirection]
if {$direction eq "HORIZONTAL"} {
    set pitch  [$metal5 getPitchY]
    set offset [$metal5 getOffsetY]
} else {
    set pitch  [$metal5 getPitchX]
    set offset [$metal5 getOffsetX]
}
if {$pitch <= 0} {
    fail "Metal5 in $tech_lef has no PITCH"
}

set reserved_every 4
set period         [expr {$reserved_every * $pitch}]
set reserved_width [$metal5 getMinWidth]
if {$reserved_width <= 0} {
    set reserved_width [$metal5 getWidth]
}

# ----------------------------------------------------------------------------
# Metal5 straps between reserved tracks
# ----------------------------------------------------------------------------
if {![$metal5 hasV55SpacingRules]} {
    fail "Metal5 has no SPACINGTABLE PARALLELRUNLENGTH in $tech_lef, so the strap width beside a reserved track cannot be derived"
}

# A strap runs beside the reserved wire over its whole length, so the table is
# read at an unbounded run. The wider of the two wires selects the row.
set long_run 1073741823
proc strap_spacing {width} {
    $::metal5 findV55Spacing $width $::long_run
}

set gap         [expr {$period - $reserved_width}]
set width_step  [expr {2 * $grid}]
set first_width [expr {(($reserved_width + $width_step - 1) / $width_step) * $width_step}]
set strap_width 0
for {set width $first_width} {$width <= $gap} {incr width $width_step} {
    set spacing [strap_spacing $width]
    if {$width + 2 * $spacing <= $gap} {
        set strap_width $width
        set strap_space $spacing
    }
}
if {$strap_width == 0} {
    fail "no Metal5 strap fits between two reserved tracks $period dbu apart"
}

# The table's own row and column for the report. Both thresholds are strict,
# so the step sits one database unit above them; the first row and column are 0.
set row_width  [expr {max(0, [first_reaching $reserved_width $strap_width $strap_space strap_spacing] - 1)}]
set run_length [expr {max(0, [first_reaching 0 $long_run $strap_space [list $metal5 findV55Spacing $strap_width]] - 1)}]
if {$row_width < $reserved_width} {
    set row_width 0
}
set narrow_space [$metal5 findV55Spacing $reserved_width 0]

set strap_centre [expr {$offset + $period / 2}]
if {$period % 2 != 0 || $strap_centre % $grid != 0} {
    fail "the midpoint between reserved Metal5 tracks is off the manufacturing grid"
}

# ----------------------------------------------------------------------------
# Clock trunk rule
# ----------------------------------------------------------------------------
proc minimum_spacing {layer} {
    if {[$layer hasV55SpacingRules]} {
        return [$layer findV55Spacing [$layer getWidth] 0]
    }
    return [$layer getSpacing]
}

set trunk_spacing {}
set trunk_source  {}
foreach name {Metal4 Metal5} {
    set layer   [routing_layer $name]
    set spacing [minimum_spacing $layer]
    if {$spacing <= 0} {
        fail "$name in $tech_lef has no minimum spacing"
    }
    dict set trunk_spacing $name [expr {2 * $spacing}]
    if {[$layer hasV55SpacingRules]} {
        dict set trunk_source $name "SPACINGTABLE, WIDTH [microns [$layer getWidth]] at run 0"
    } else {
        dict set trunk_source $name "SPACING"
    }
}

# ----------------------------------------------------------------------------
# Layers of the chip and of the block
# ----------------------------------------------------------------------------
routing_layer TopMetal1
routing_layer TopMetal2

# ----------------------------------------------------------------------------
# Pin-dense masters
# ----------------------------------------------------------------------------
# A pin is a signal pin unless its USE is POWER or GROUND, so clock and scan
# pins count. The kit marks its clock pins USE SIGNAL in any case.
set padded {}
set sites  {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} {
            continue
        }
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 5} {
            dict set padded [$master getName] $signals
            set site [$master getSite]
            if {$site ne "NULL"} {
                dict set sites [$site getName] [list [$site getWidth] [$site getHeight]]
            }
        }
    }
}
if {[dict size $padded] == 0} {
    fail "no standard cell in $cell_lef has five or more signal pins"
}
set padded_names [lsort [dict keys $padded]]

# ----------------------------------------------------------------------------
# rules.tcl
# ----------------------------------------------------------------------------
set trunk_values {}
dict for {name spacing} $trunk_spacing {
    lappend trunk_values $name [microns $spacing]
}

set out [open [file join $rules_dir rules.tcl.partial] w]
puts $out "# ============================================================================"
puts $out "# rules.tcl  Product rules for the flow, generated"
puts $out "# ============================================================================"
puts $out "# Written by flow/rules/product_rules.tcl from"
puts $out "#   $tech_lef"
puts $out "#   $cell_lef"
puts $out "# Lengths are in microns. Do not edit: run the rule script again."
puts $out ""
puts $out "# Reserved Metal5 tracks"
puts $out [format "set ::rules_metal5_layer       %s" [$metal5 getName]]
puts $out [format "set ::rules_metal5_direction   %s" $direction]
puts $out [format "set ::rules_metal5_pitch       %s" [microns $pitch]]
puts $out [format "set ::rules_metal5_offset      %s" [microns $offset]]
puts $out [format "set ::rules_reserved_every     %d" $reserved_every]
puts $out [format "set ::rules_reserved_period    %s" [microns $period]]
puts $out [format "set ::rules_reserved_width     %s" [microns $reserved_width]]
puts $out ""
puts $out "# Metal5 power straps, centred between reserved tracks"
puts $out [format "set ::rules_strap_width_max    %s" [microns $strap_width]]
puts $out [format "set ::rules_strap_centre_first %s" [microns $strap_centre]]
puts $out [format "set ::rules_strap_centre_step  %s" [microns $period]]
puts $out ""
puts $out "# Clock trunks"
puts $out "set ::rules_trunk_rule         clock_trunk"
puts $out "set ::rules_trunk_layers       {Metal4 Metal5}"
puts $out [format "set ::rules_trunk_spacing      {%s}" $trunk_values]
puts $out ""
puts $out "# Layers"
puts $out "set ::rules_top_signal_layer   Metal5"
puts $out "set ::rules_top_supply_layer   TopMetal1"
puts $out "set ::rules_chip_grid_layer    TopMetal2"
puts $out ""
puts $out "# Masters with five or more signal pins"
puts $out "set ::rules_padded_masters {"
foreach name $padded_names {
    puts $out "    $name"
}
puts $out "}"
puts $out {
# One site of padding on each side, before every placement and legalization
proc rules_pad_pin_dense_cells {} {
    set_placement_padding -masters $::rules_padded_masters -left 1 -right 1
}

# Obstructions on tracks 0, 4, 8 and so on of Metal5, counted from the level's
# origin (0, 0), across the box {xlo ylo xhi yhi} in microns. A track on the
# box's edge is cut at the edge. Returns the number of obstructions.
proc rules_reserve_metal5_tracks {box} {
    set tech   [[ord::get_db] getTech]
    set block  [ord::get_db_block]
    set layer  [$tech findLayer $::rules_metal5_layer]
    set scale  [$tech getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $scale)} }] xlo ylo xhi yhi
    set period [expr {round($::rules_reserved_period * $scale)}]
    set offset [expr {round($::rules_metal5_offset * $scale)}]
    set half   [expr {round($::rules_reserved_width * $scale / 2.0)}]

    if {$::rules_metal5_direction eq "HORIZONTAL"} {
        lassign [list $ylo $yhi $xlo $xhi] low high start end
    } else {
        lassign [list $xlo $xhi $ylo $yhi] low high start end
    }

    set index [expr {int(ceil(double($low - $half - $offset) / $period))}]
    set count 0
    for {set track [expr {$offset + $index * $period}]} {$track - $half < $high} {incr track $period} {
        set bottom [expr {max($low, $track - $half)}]
        set top    [expr {min($high, $track + $half)}]
        if {$top <= $bottom} {
            continue
        }
        if {$::rules_metal5_direction eq "HORIZONTAL"} {
            odb::dbObstruction_create $block $layer $start $bottom $end $top
        } else {
            odb::dbObstruction_create $block $layer $bottom $start $top $end
        }
        incr count
    }
    return $count
}

# Double spacing on Metal4 and Metal5 at the default width. Returns the
# rule's name; the rule is made once for each design.
proc rules_create_clock_trunk_ndr {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::rules_trunk_rule] eq "NULL"} {
        create_ndr -name $::rules_trunk_rule -width *1 -spacing $::rules_trunk_spacing
    }
    return $::rules_trunk_rule
}}
close $out

# ----------------------------------------------------------------------------
# rules.txt
# ----------------------------------------------------------------------------
set out [open [file join $rules_dir rules.txt.partial] w]
puts $out "Product rules derived from the kit"
puts $out ""
puts $out "Technology LEF  $tech_lef"
puts $out "Cell LEF        $cell_lef"
puts $out "Generated by    flow/rules/product_rules.tcl"
puts $out ""
set row "%-34s %-24s %s"
puts $out [format $row "Value" "Derived" "From"]
puts $out [format $row "Metal5 direction" $direction "LAYER Metal5 DIRECTION"]
puts $out [format $row "Metal5 track pitch" "[microns $pitch] um" "LAYER Metal5 PITCH"]
puts $out [format $row "Metal5 track offset" "[microns $offset] um" "LAYER Metal5 OFFSET"]
puts $out [format $row "Reserved wire width" "[microns $reserved_width] um" "LAYER Metal5 WIDTH (minimum)"]
puts $out [format $row "Reserved tracks" "0, $reserved_every, [expr {2 * $reserved_every}], ..." "every fourth track from the level's origin"]
puts $out [format $row "Reserved track positions" "[microns $offset] + k x [microns $period] um" "OFFSET + k x $reserved_every x PITCH"]
puts $out [format $row "Gap between reserved wires" "[microns $gap] um" "$reserved_every x PITCH - WIDTH"]
puts $out [format $row "Spacing table row for a strap" "WIDTH [microns $row_width]" "LAYER Metal5 SPACINGTABLE, wires wider than [microns $row_width] um"]
puts $out [format $row "Spacing table column" "PRL [microns $run_length]" "runs longer than [microns $run_length] um"]
puts $out [format $row "Strap to reserved wire spacing" "[microns $strap_space] um" "that row and column"]
puts $out [format $row "Minimum-width spacing" "[microns $narrow_space] um" "SPACINGTABLE, WIDTH [microns $reserved_width] at run 0"]
puts $out [format $row "Largest Metal5 strap width" "[microns $strap_width] um" "gap - 2 x spacing, even multiple of MANUFACTURINGGRID [microns $grid]"]
puts $out [format $row "Strap centres" "[microns $strap_centre] + k x [microns $period] um" "midway between reserved tracks"]
dict for {name spacing} $trunk_spacing {
    puts $out [format $row "$name clock trunk spacing" "[microns $spacing] um" "2 x minimum spacing, LAYER $name [dict get $trunk_source $name]"]
}
puts $out [format $row "Clock trunk layers" "Metal4, Metal5" "product rule"]
puts $out [format $row "Block top signal layer" "Metal5" "product rule"]
puts $out [format $row "Block top supply layer" "TopMetal1" "product rule"]
puts $out [format $row "Chip grid layer (never used)" "TopMetal2" "product rule"]
dict for {name size} $sites {
    puts $out [format $row "Padding site $name" "[microns [lindex $size 0]] x [microns [lindex $size 1]] um" "SITE $name SIZE"]
}
puts $out [format $row "Padded masters" "[llength $padded_names], one site each side" "MACRO pins whose USE is not POWER or GROUND"]
puts $out ""
puts $out [format "%-24s %s" "Padded master" "Signal pins"]
foreach name $padded_names {
    puts $out [format "%-24s %d" $name [dict get $padded $name]]
}
close $out

file rename -force [file join $rules_dir rules.tcl.partial] [file join $rules_dir rules.tcl]
file rename -force [file join $rules_dir rules.txt.partial] [file join $rules_dir rules.txt]
puts "product_rules: Metal5 straps up to [microns $strap_width] um, [llength $padded_names] padded masters, rules in $rules_dir"
exit 0
