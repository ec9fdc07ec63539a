# ============================================================================
# cts.tcl  Clock tree, scan enable tree and timing repair
# ============================================================================
# Environment: as load.tcl with DB_IN, CORNERS, OUT_DIR, and LAYOUT_HOOKS (a
# file with the procs clock_tree_options and hold_net_layers); optional
# LEVEL_HOOKS (a file with the proc level_before_tree, which returns further
# options of the tree)

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir load.tcl]
source [file join $script_dir reports.tcl]

set out_dir [flow_env OUT_DIR]
file mkdir $out_dir
set design [flow_env DESIGN]
set block  [ord::get_db_block]

# Trunk nets are held to the trunk layers here, leaf nets keep the signal
# layers.
set_routing_layers -signal Metal2-$::rules_top_signal_layer -clock $cts_trunk_layers

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The library bars the clock gate from use. It is freed so that the tree and
# the repairs may time and place the gates that the RTL instantiates. No step
# may add a gate: the tree makes no gate copies, repair clones no gates, and
# the count is checked at the end.
set clock_gate_master sg13g2_slgcp_1
proc count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
unset_dont_use $clock_gate_master
set clock_gates [count_masters $clock_gate_master]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
rules_pad_pin_dense_cells
source [flow_env LAYOUT_HOOKS]
set level_options {}
if {[flow_env LEVEL_HOOKS none] ne "none"} {
    source [flow_env LEVEL_HOOKS]
    set level_options [level_before_tree]
}
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -apply_ndr            none \
    {*}[clock_tree_options $cts_max_skew] {*}$level_options
report_cts -out_file [file join $out_dir cts.rpt]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# The clock network is walked from the clock port through buffers, inverters
# and clock gates. A net whose loads include a register clock pin is a leaf
# net. Every other net of the network is trunk and gets double spacing. The
# clock pin of a hardened level in cts_trunk_masters continues the trunk,
# since that level's own tree holds its leaf nets.
set trunk_rule [rules_create_clock_trunk_ndr]
set tree_cell  {^sg13g2_(buf|inv|slgcp)_}
if {![info exists cts_trunk_masters]} {
    set cts_trunk_masters {}
}
set trunk_nets {}
set leaf_nets  {}
set pending    [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf    0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $tree_cell [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {[[$inst getMaster] getName] ni $cts_trunk_masters} {
            set leaf 1
        }
    }
    if {$leaf} {
        lappend leaf_nets $net
    } else {
        lappend trunk_nets $net
        assign_ndr -ndr $trunk_rule -net [$net getName]
    }
}
puts "cts: [llength $trunk_nets] trunk nets with $trunk_rule, [llength $leaf_nets] leaf nets"
set trunk_report [open [file join $out_dir trunk_nets.txt] w]
foreach net $trunk_nets {
    puts $trunk_report [$net getName]
}
close $trunk_report

# ----------------------------------------------------------------------------
# Scan enable tree and electrical repair
# ----------------------------------------------------------------------------
# As at placement, the case analysis of the test controls is lifted so that
# scan_en is buffered as a tree within the fanout limit.
foreach port $place_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_design

# ----------------------------------------------------------------------------
# Constraints of the built tree
# ----------------------------------------------------------------------------
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc [flow_env SDC]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair, setup at the slow corner and hold at the fast one
# ----------------------------------------------------------------------------
repair_timing -setup -skip_gate_cloning
repair_timing -hold -hold_margin $cts_hold_margin -skip_gate_cloning

# ----------------------------------------------------------------------------
# Timing repair in shift
# ----------------------------------------------------------------------------
# Shift leaves scan_en free and times its switch between shift and capture
# at every scan flip-flop and clock gate, through the tree that repair_design
# built for fanout alone. The constraints are read in shift, with the case
# analysis of func on scan_en lifted, then in func again. Shift's long period
# leaves the functional paths with slack that a repair would trade for area,
# so the repair runs only where shift misses its margins, and makes no cell
# smaller, removes no buffer and rebuilds no logic. The setup margin covers
# the routing to come.
unset_case_analysis [get_ports $scan_enable_port]
set ::SIGNOFF_MODE shift
read_sdc [flow_env SDC]
estimate_parasitics -placement
set shift_setup [worst_slack -max]
set shift_hold  [worst_slack -min]
puts [format "cts: shift before repair, setup %.3f ns, hold %.3f ns" $shift_setup $shift_hold]
set shift_repair {-skip_gate_cloning -skip_size_down -skip_pin_swap -skip_buffer_removal}
if {$shift_setup < $cts_shift_setup_margin} {
    repair_timing -setup -setup_margin $cts_shift_setup_margin {*}$shift_repair
}
if {$shift_hold < $cts_hold_margin} {
    repair_timing -hold -hold_margin $cts_hold_margin {*}$shift_repair
}
puts [format "cts: shift after repair, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
unset ::SIGNOFF_MODE
read_sdc [flow_env SDC]
estimate_parasitics -placement

rules_pad_pin_dense_cells
detailed_placement
check_placement
global_connect

set clock_gates_now [count_masters $clock_gate_master]
if {$clock_gates_now != $clock_gates} {
    error "cts.tcl: $clock_gates clock gates before the tree, $clock_gates_now after repair"
}
set_dont_use $clock_gate_master

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
stage_reports $out_dir $flow_corners

write_db      [file join $out_dir $design.odb]
write_def     [file join $out_dir $design.def]
write_verilog [file join $out_dir $design.v]
