# ============================================================================
# repair.tcl  Setup repair of the placed top
# ============================================================================
# Environment: as flow/scripts/load.tcl with DB_IN, and OUT_DIR

set script_dir [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $script_dir load.tcl]
source [file join $script_dir reports.tcl]
set_routing_layers -signal Metal2-$::rules_top_signal_layer
set out_dir [flow_env OUT_DIR]
file mkdir $out_dir

# The repeaters that repair_design puts on the crossbar's long nets are of
# the smallest drive, which leaves the single-cycle paths from the
# partitions' request registers through the bank arbiters to the bank input
# registers 2.4 to 2.7 ns late. Setup repair sizes and rebuffers them here,
# at placement, ahead of the clock tree.
estimate_parasitics -placement
set before [report_text report_worst_slack -max -digits 3]
repair_timing -setup -setup_margin $place_setup_margin

rules_pad_pin_dense_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Port buffers held
# ----------------------------------------------------------------------------
# Each signal port keeps the buffer that stands at it after this repair. The
# later stages' setup repair may otherwise remove it: on one placement the
# clock tree stage took out the buffer behind in2_sync[3], and the port then
# met logic directly. The buffer and the port's net are set untouched, as
# the east ports' buffers are from the preplacement on. Clock ports get their
# tree later and are left free.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set held_report [open [file join $out_dir port_buffers_held.rpt] w]
puts $held_report "# Buffers held at the signal ports after the placement's setup repair"
set counts [dict create held 0 already 0 unbuffered 0]
foreach bterm [[ord::get_db_block] getBTerms] {
    set port_name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $port_name in $clock_ports} {
        continue
    }
    if {[$net isDoNotTouch]} {
        dict incr counts already
        continue
    }
    set buffer ""
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
        if {[get_property $lib_cell is_buffer]} {
            set buffer $inst
        }
    }
    if {$buffer eq ""} {
        dict incr counts unbuffered
        puts $held_report [format "%-20s no single buffer (%d cell pins)" $port_name [llength $iterms]]
        continue
    }
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    dict incr counts held
    puts $held_report [format "%-20s %-24s %s" $port_name [$buffer getName] [[$buffer getMaster] getName]]
}
puts $held_report "held [dict get $counts held], held before [dict get $counts already], without a single buffer [dict get $counts unbuffered]"
close $held_report
puts "repair.tcl: port buffers held [dict get $counts held], held before [dict get $counts already], without a single buffer [dict get $counts unbuffered]"

estimate_parasitics -placement
stage_reports $out_dir default
set summary [open [file join $out_dir summary.rpt] a]
puts $summary "before setup repair: $before"
close $summary

write_db      [file join $out_dir $design_name.odb]
write_def     [file join $out_dir $design_name.def]
write_verilog [file join $out_dir $design_name.v]
