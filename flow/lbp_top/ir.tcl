# ============================================================================
# ir.tcl  Static drop of the top's grid at placement
# ============================================================================
# Environment: as flow/scripts/load.tcl with DB_IN, and OUT_DIR

set script_dir [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $script_dir load.tcl]
set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Inputs toggle at the default activity. The partitions' Liberty views carry
# no power, so each is charged with the figure from its own grid budget.
set_power_activity -input -activity $ir_activity
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $stripe_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $ir_stripe_power
    }
}
estimate_parasitics -placement
report_power > [file join $out_dir power.rpt]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The chip's TopMetal2 grid feeds the block where its straps cross the top's
# TopMetal1, every ir_feed_pitch um up each TopMetal1 strap of the net.
proc write_sources {net_name volts file_name} {
    global ir_feed_pitch strap_top_width
    set block [ord::get_db_block]
    set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend xs [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
            }
        }
    }
    set out [open $file_name w]
    set count 0
    foreach x [lsort -real -unique $xs] {
        for {set y [expr {$ir_feed_pitch / 2}]} {$y < $height} {set y [expr {$y + $ir_feed_pitch}]} {
            puts $out [format "%.3f, %.3f, %.2f, %.3f" $x $y $strap_top_width $volts]
            incr count
        }
    }
    close $out
    return $count
}

set supply_volts 1.2
set out [open [file join $out_dir ir.rpt] w]
foreach net [list $supply_power $supply_ground] volts [list $supply_volts 0.0] {
    set sources [file join $out_dir sources_$net.txt]
    set count [write_sources $net $volts $sources]
    tee -quiet -variable text [list analyze_power_grid -net $net -vsrc $sources \
        -voltage_file [file join $out_dir voltage_$net.csv] -enable_em]
    puts $out "$net: $count feed points"
    puts $out $text
}
close $out
