# scan_out[0] taken from the tenth flop of chain 0; the rest of the chain is
# cut off
set net [[find_bterm {scan_in[0]}] getNet]
for {set step 0} {$step < 10} {incr step} {
    set net [[[[lindex [scd_pins $net] 0] getInst] findITerm Q] getNet]
}
[lindex [scd_pins $net] 0] disconnect
set tail [find_bterm {scan_out[0]}]
$tail disconnect
$tail connect $net
