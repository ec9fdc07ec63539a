# Chain 3 cut after its tenth flop
set net [[find_bterm {scan_in[3]}] getNet]
for {set step 0} {$step < 10} {incr step} {
    set net [[[[lindex [scd_pins $net] 0] getInst] findITerm Q] getNet]
}
[lindex [scd_pins $net] 0] disconnect
