# ============================================================================
# detail_place.tcl  Port buffers, repair, detailed placement and reports
# ============================================================================
# Environment: as load.tcl with DB_IN, and OUT_DIR

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load.tcl]
set_routing_layers -signal Metal2-$::rules_top_signal_layer

set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set design [flow_env DESIGN]

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
# The repair leaves the nets of ports under case analysis unbuffered, but
# scan_en reaches every flop and must meet the fanout limit in shift. Their
# case analysis is lifted for the repair and the SDC read again after it.
estimate_parasitics -placement
foreach port $place_free_ports {
    unset_case_analysis [get_ports $port]
}
buffer_ports
repair_design
read_sdc [flow_env SDC]
global_connect

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
rules_pad_pin_dense_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -digits 3 \
    -fields {slew cap fanout} > [file join $out_dir timing_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $out_dir timing_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $out_dir electrical.rpt]
report_design_area > [file join $out_dir area.rpt]

set summary [file join $out_dir summary.rpt]
report_worst_slack -max -digits 3  > $summary
report_wns -digits 3               >> $summary
report_tns -digits 3               >> $summary
report_worst_slack -min -digits 3  >> $summary
report_design_area                 >> $summary

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      [file join $out_dir $design.odb]
write_def     [file join $out_dir $design.def]
write_verilog [file join $out_dir $design.v]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route after the results are written, so that no route is
# kept in the database
tee -quiet -file [file join $out_dir congestion.rpt] {global_route -verbose -allow_congestion}
