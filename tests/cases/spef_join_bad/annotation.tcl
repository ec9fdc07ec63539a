# ============================================================================
# annotation.tcl  Timing of mini_top from joined or separate SPEFs
# ============================================================================
read_liberty $::env(LIB)
read_verilog $::env(CASES)/mini_part.v
read_verilog $::env(CASES)/mini_top.v
link_design mini_top

# Joined SPEF, or the top's and each partition copy's SPEF in the order given
set reads {}
foreach spef $::env(SPEFS) {
    lassign [split $spef @] file path
    set command [list read_spef $file]
    if {$path ne ""} {
        set command [list read_spef -path $path $file]
    }
    lappend reads [with_output_to_variable text $command]
    puts "messages [regexp -all -line {^(Warning|Error)} $text]"
}
puts "read_spef $reads"

create_clock -name clk -period 10
set_input_delay 0 -clock clk [get_ports din]
report_parasitic_annotation
report_checks -to dout -unconstrained -fields {cap} -digits 4
