# The reset synchronizer's first stage moved to the end of the top segment
# of chain 0, just before u_stripe0 scan_in[0]
set first ""
foreach inst [$block getInsts] {
    if {[register_kind $inst] ne "scan" || ![string match *reset_sync* [$inst getName]]} continue
    # A tie cell named after its load may drive the first stage's D, so only
    # a register counts as the stage's source.
    set source [driving_inst [[$inst findITerm D] getNet]]
    if {$source eq "" || [register_kind $source] ne "scan" || ![string match *reset_sync* [$source getName]]} {
        set first $inst
    }
}
if {$first eq ""} {
    error "no reset synchronizer first stage"
}
puts "moving [$first getName]"

# Out of its chain
set before [[$first findITerm SCD] getNet]
foreach scd [scd_pins [[$first findITerm Q] getNet]] {
    $scd disconnect
    $scd connect $before
}
[$first findITerm SCD] disconnect

# Onto the end of chain 0
set link [[find_inst u_stripe0] findITerm {scan_in[0]}]
[$first findITerm SCD] connect [$link getNet]
$link disconnect
$link connect [[$first findITerm Q] getNet]
