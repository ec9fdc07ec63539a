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

estimate_parasitics -placement
stage_reports $out_dir default
set summary [open [file join $out_dir summary.rpt] a]
puts $summary "before setup repair: $before"
close $summary

write_db      [file join $out_dir $design_name.odb]
write_def     [file join $out_dir $design_name.def]
write_verilog [file join $out_dir $design_name.v]
