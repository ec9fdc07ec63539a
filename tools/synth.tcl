# ============================================================================
# synth.tcl  Synthesis of one level for gatesyn
# ============================================================================
# Environment: TOP, RTL_FILES, BLACKBOXES, LIBS, TECH_LEF, CELL_LEFS, SDC,
# SDC_DIR, OUT_DIR, THREADS, DONT_USE

set top        $::env(TOP)
set out_dir    $::env(OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef -library $lef
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Registers keep their source names and are never merged, so that the
# sign-off comparison against the RTL can pair them one by one.
set_register_policy keep
set_keep_registers

foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_design_area > $out_dir/area.rpt

write_verilog $out_dir/synth.v
