# ============================================================================
# cts_hooks.tcl  Clock tree steps of lbp_top
# ============================================================================

# ----------------------------------------------------------------------------
# Bank clock lead
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a negative latency that the tree builds as skew.
# The bank's registers stay balanced with the rest of the top.
proc level_before_tree {} {
    global bank_master bank_clock_pin bank_clock_lead
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} {
            lappend pins [get_pins [$inst getName]/$bank_clock_pin]
        }
    }
    if {[llength $pins] == 0} {
        error "cts_hooks.tcl: no $bank_master instance"
    }
    set_clock_latency -clock clk [expr {-$bank_clock_lead}] $pins
    puts "cts: [llength $pins] bank clock pins to lead by $bank_clock_lead ns"

    # Partition clock pins
    global stripe_master stripe_clock_lag
    set stripe_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $stripe_master} {
            lappend stripe_pins [get_pins [$inst getName]/clk]
        }
    }
    set_clock_latency -clock clk $stripe_clock_lag $stripe_pins
    puts "cts: [llength $stripe_pins] partition clock pins to lag by $stripe_clock_lag ns"
    return [pin_latency_options]
}
