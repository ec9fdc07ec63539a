# ============================================================================
# layout_hooks.tcl  Router options that OpenROAD's commands lack
# ============================================================================

# Options of the clock tree builder beyond OpenROAD's own: a bound on skew,
# without which the builder spends skew on timing, and no copies of the
# design's clock gates.
proc clock_tree_options {max_skew} {
    return [list -max_skew $max_skew -no_gate_clones]
}

# The layer range of set_routing_layers -clock does not reach short clock
# nets that the global router leaves local, so the router's own per-net
# setting holds them. Pin access may still leave the range.
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# The tree builder takes a clock pin's set_clock_latency as skew to build,
# then removes it, so that the pin is timed through the tree.
proc pin_latency_options {} {
    return [list -latency_as_skew]
}

# Detailed route of the nets that have no wire, with the named nets routed
# first and giving way last
proc route_nets_first {options nets} {
    detailed_route {*}$options -first_nets $nets
}
