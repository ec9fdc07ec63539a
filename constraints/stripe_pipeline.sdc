# ============================================================================
# stripe_pipeline.sdc  Timing constraints of the stripe pipeline partition
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
}

# Largest input and output delays (ns) by port group. The groups follow the
# top's structure, and shift keeps the shares of its period that func has.
# Every input has -min 0.1 ns and every output -min 0.0 ns.
#                 period   spine  reset  test   scan   ready  spine  stream status scan   test_mode
#                          in     in     in     in     in     out    out    out    out
set sdc_modes {
    func        { 6.666    2.0    3.0    4.7    2.5    3.3    4.0    3.6    5.0    5.0    0 }
    shift       { 20.0     6.0    9.0   14.1    7.5    9.9   12.0   10.8   15.0   15.0    1 }
}
if {![dict exists $sdc_modes $sdc_mode]} {
    error "stripe_pipeline.sdc: SIGNOFF_MODE is '$sdc_mode', expected func or shift"
}
lassign [dict get $sdc_modes $sdc_mode] sdc_period \
    budget_spine_in budget_reset_in budget_test_in budget_scan_in budget_ready_in \
    budget_spine_out budget_stream_out budget_status_out budget_scan_out sdc_test

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $sdc_period [get_ports clk]
set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Held low in func, as the top holds its own scan_en, so that func times the
# functional paths through every clock gate. In shift it is free and timed by
# its port budget, so that shift times the chains, the capture paths at the
# shift clock, and the switch of scan_en at every scan flip-flop and clock
# gate. A timing view leaves it free in either mode, so that the view carries
# the checks of the scan_en pin; at the top, func holds that pin low.
if {$sdc_mode eq "func" &&
    !([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1")} {
    set_case_analysis 0 [get_ports scan_en]
}
# Held like the top's test_mode, which drives it: low in func, high in shift.
set_case_analysis $sdc_test [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation and electrical limits
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]

# Port drivers
# Left out while the partition's timing views are written (SDC_FOR_VIEWS=1),
# because a view would count the driver into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)] || $::env(SDC_FOR_VIEWS) ne "1"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]

# West inputs from the top's spine registers
set sdc_ports [get_ports {beat_valid beat_kind* beat_data* beat_sync* beat_drop acc_grant* rd_valid* rd_data* claim_grant}]
set_input_delay  {*}$port_clock -max $budget_spine_in   $sdc_ports
set_input_delay  {*}$port_clock -min 0.1                $sdc_ports

# West outputs to the top's arbiter, allocator and bank input registers
set sdc_ports [get_ports {acc_valid* acc_bank* acc_addr* wr_data* claim_valid claim_mask* release_valid beat_credit beat_backlog}]
set_output_delay {*}$port_clock -max $budget_spine_out  $sdc_ports
set_output_delay {*}$port_clock -min 0.0                $sdc_ports

# Synchronized reset from the top
set sdc_ports [get_ports rst_n]
set_input_delay  {*}$port_clock -max $budget_reset_in   $sdc_ports
set_input_delay  {*}$port_clock -min 0.1                $sdc_ports

# Stripe number, tied at each instance of the top, so any budget holds; it
# takes the spine inputs' budget to stay constrained
set sdc_ports [get_ports stripe_index*]
set_input_delay  {*}$port_clock -max $budget_spine_in   $sdc_ports
set_input_delay  {*}$port_clock -min 0.1                $sdc_ports

# Test controls from the top's north ports
set sdc_ports [get_ports {scan_en test_mode}]
set_input_delay  {*}$port_clock -max $budget_test_in    $sdc_ports
set_input_delay  {*}$port_clock -min 0.1                $sdc_ports

# Scan chains, from the top's segment or the partition to the north
set sdc_ports [get_ports scan_in*]
set_input_delay  {*}$port_clock -max $budget_scan_in    $sdc_ports
set_input_delay  {*}$port_clock -min 0.1                $sdc_ports
set sdc_ports [get_ports scan_out*]
set_output_delay {*}$port_clock -max $budget_scan_out   $sdc_ports
set_output_delay {*}$port_clock -min 0.0                $sdc_ports

# Status to the top's north port
set sdc_ports [get_ports config_error]
set_output_delay {*}$port_clock -max $budget_status_out $sdc_ports
set_output_delay {*}$port_clock -min 0.0                $sdc_ports

# East stream outputs to the top's east ports
set sdc_ports [get_ports {out_valid out_pixel* out_sync*}]
set_output_delay {*}$port_clock -max $budget_stream_out $sdc_ports
set_output_delay {*}$port_clock -min 0.0                $sdc_ports

# East ready from the top's east port
set sdc_ports [get_ports out_ready]
set_input_delay  {*}$port_clock -max $budget_ready_in   $sdc_ports
set_input_delay  {*}$port_clock -min 0.1                $sdc_ports
