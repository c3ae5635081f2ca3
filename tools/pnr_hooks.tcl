# ---------------------------------------------------------------------------
# pnr_hooks.tcl : layout steps with options of laypnr's own
# ---------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# slew aim is given at the slow corner.
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}
