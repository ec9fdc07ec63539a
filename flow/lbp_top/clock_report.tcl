# ============================================================================
# clock_report.tcl  Clock arrival of the top's sink groups at one corner
# ============================================================================
# Environment: as flow/scripts/load.tcl with DB_IN, LIBS of one corner,
# CORNER (its name), STRIPE_LIB (the partition's view of that corner) and
# OUT_DIR

set ::clock_tree_built 1
set script_dir [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $script_dir load.tcl]
set out_dir [flow_env OUT_DIR]
set corner  [flow_env CORNER]
file mkdir $out_dir
set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition's own tree latency
# ----------------------------------------------------------------------------
# The partition's view gives its clock pin's latency to its registers as
# max_clock_tree_path, a table over the slew at the pin.
proc view_tree_latency {lib_file pin_name} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set templates {}
    foreach {match name index} [regexp -all -inline \
            {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "clock_report.tcl: no pin $pin_name in $lib_file"
    }
    set text [string range $text $start end]
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
            $text match template values]} {
        error "clock_report.tcl: no max_clock_tree_path on $pin_name in $lib_file"
    }
    return [list [dict get $templates $template] [split $values ,]]
}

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

set stripe_table [view_tree_latency [flow_env STRIPE_LIB] clk]

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
# Late arrivals of the rising edge, derates included
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

set groups {}
# The timer counts the SRAMs and partitions among the registers, by their
# timing checks. They are taken below.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] name] in [list $bank_master $stripe_master]} {
        continue
    }
    set name [get_full_name $cell]
    if {[regexp {^(u_bank\d+)\.} $name match bank]} {
        dict lappend groups "bank registers" [arrival $pin]
        dict lappend bank_registers $bank [arrival $pin]
    } else {
        dict lappend groups "top registers" [arrival $pin]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set at [arrival [get_pins [$inst getName]/$bank_clock_pin]]
        dict lappend groups "SRAM clock pins" $at
        dict set bank_macro [lindex [split [$inst getName] .] 0] $at
    }
}

set stripe_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $stripe_master} {
        continue
    }
    set pin   [get_pins [$inst getName]/clk]
    set at    [arrival $pin]
    set slew  [get_property $pin slew_max_rise]
    set own   [table_value $stripe_table $slew]
    lappend stripe_rows [list [$inst getName] $at $slew $own [expr {$at + $own}]]
    dict lappend groups "partition registers" [expr {$at + $own}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set out [open [file join $out_dir tree_$corner.rpt] w]
puts $out "Clock arrival at the $corner corner, late, rising edge (ns)"
puts $out ""
puts $out [format "%-22s %6s %8s %8s %8s %8s" group sinks min mean max skew]
foreach name {"top registers" "bank registers" "SRAM clock pins" "partition registers"} {
    set values [dict get $groups $name]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] \
        $low [mean $values] $high [expr {$high - $low}]]
}

puts $out ""
puts $out [format "%-12s %10s %10s %12s %12s" partition "clk pin" "pin slew" "own latency" "registers"]
foreach row $stripe_rows {
    puts $out [format "%-12s %10.3f %10.3f %12.3f %12.3f" {*}$row]
}

# Lead of each SRAM clock over the mean of its own bank's registers
puts $out ""
puts $out [format "%-10s %10s %12s %8s" bank "SRAM clock" "registers" lead]
set leads {}
foreach bank [lsort -dictionary [dict keys $bank_macro]] {
    set macro [dict get $bank_macro $bank]
    set registers [mean [dict get $bank_registers $bank]]
    lappend leads [expr {$registers - $macro}]
    puts $out [format "%-10s %10.3f %12.3f %8.3f" $bank $macro $registers [expr {$registers - $macro}]]
}
puts $out [format "lead over all banks: %.3f to %.3f ns, mean %.3f" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [mean $leads]]
close $out
