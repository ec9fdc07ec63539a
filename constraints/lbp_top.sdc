# ============================================================================
# lbp_top.sdc  Timing constraints of lbp_top, func and shift modes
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

# Shift mode keeps the shares of its period that func has: inputs 0.5% to
# 40.5%, outputs 0% to 45%.
#                 period   input        output       test_mode
#                          max   min    max   min
set sdc_modes {
    func        { 6.666    2.7   0.1    3.0   0.0    0 }
    shift       { 20.0     8.1   0.1    9.0   0.0    1 }
}
if {![dict exists $sdc_modes $sdc_mode]} {
    error "lbp_top.sdc: SIGNOFF_MODE is '$sdc_mode', expected func or shift"
}
lassign [dict get $sdc_modes $sdc_mode] \
    sdc_period sdc_input_max sdc_input_min sdc_output_max sdc_output_min sdc_test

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
# Held low in func, so that func times the functional paths through every
# clock gate. In shift it is free and timed by its port budget, so that shift
# times the chains, the capture paths at the shift clock, and the switch of
# scan_en between shift and capture at every scan flip-flop and clock gate.
# A timing view leaves it free in either mode, so that the view carries the
# checks of the scan_en pin.
if {$sdc_mode eq "func" &&
    !([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1")} {
    set_case_analysis 0 [get_ports scan_en]
}
# Low in func, where lbp_reset_sync drives the reset, and high in shift,
# where rst_n bypasses it.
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
# Left out while the level's timing views are written (SDC_FOR_VIEWS=1),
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

# West stream inputs
set sdc_ports [get_ports {in*_valid in*_pixel* in*_sync*}]
set_input_delay  {*}$port_clock -max $sdc_input_max  $sdc_ports
set_input_delay  {*}$port_clock -min $sdc_input_min  $sdc_ports

# West ready outputs
set sdc_ports [get_ports in*_ready]
set_output_delay {*}$port_clock -max $sdc_output_max $sdc_ports
set_output_delay {*}$port_clock -min $sdc_output_min $sdc_ports

# East stream outputs
set sdc_ports [get_ports {out*_valid out*_pixel* out*_sync*}]
set_output_delay {*}$port_clock -max $sdc_output_max $sdc_ports
set_output_delay {*}$port_clock -min $sdc_output_min $sdc_ports

# East ready inputs
set sdc_ports [get_ports out*_ready]
set_input_delay  {*}$port_clock -max $sdc_input_max  $sdc_ports
set_input_delay  {*}$port_clock -min $sdc_input_min  $sdc_ports

# North test and scan inputs
set sdc_ports [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$port_clock -max $sdc_input_max  $sdc_ports
set_input_delay  {*}$port_clock -min $sdc_input_min  $sdc_ports

# North status and scan outputs
set sdc_ports [get_ports {config_error* scan_out*}]
set_output_delay {*}$port_clock -max $sdc_output_max $sdc_ports
set_output_delay {*}$port_clock -min $sdc_output_min $sdc_ports

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous. It enters lbp_reset_sync, which asserts at once and
# releases two clk edges later, and in shift it reaches every reset pin through
# the bypass. Its paths are bounded to one period, without clock latency,
# instead of taking a port budget.
set_max_delay -ignore_clock_latency $sdc_period -from [get_ports rst_n]
# The release has no fixed phase to clk: in func the synchronizer absorbs it,
# and in shift the tester holds rst_n high. No hold or removal check applies.
set_false_path -hold -from [get_ports rst_n]
