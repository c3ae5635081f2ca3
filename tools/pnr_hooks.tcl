# ---------------------------------------------------------------------------
# pnr_hooks.tcl : layout steps with options of laypnr's own
# ---------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# slew aim is given at the slow corner.
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}

# Nets that the ECO routes again are held to a length, so that the router
# does not take them round a congested area. Such nets are routed first.
proc hold_net_length {net length} {
    set_net_routing -max_length $length $net
}
