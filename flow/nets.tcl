# ---------------------------------------------------------------------------
# nets.tcl : routing of single nets again, for the route and ECO stages
# ---------------------------------------------------------------------------

# A net that is routed again is held to half again its pins' box and 10 um,
# since detours round the congested centre broke the slew limit (run 14).
proc hold_length {net} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} return
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
        + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}]
    if {$span < 10.0} return
    hold_net_length [get_nets [$net getName]] [expr {1.5 * $span + 10.0}]
}

# The signal and clock nets named in the router's marker report.
proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} continue
        foreach src $srcs {
            if {![string match net:* $src]} continue
            set name [string range $src 4 end]
            set net [$block findNet $name]
            # The list reading drops the backslashes of escaped brackets.
            if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
            if {$net eq "NULL"} { error "route: marker net $name not found" }
            if {[$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
        }
    }
    close $in
    return $nets
}

proc marker_count {report} {
    set in [open $report]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}

# Markers that the router leaves are mended by routing their nets again from
# scratch, each held to a length, for a few rounds.
proc reroute_markers {report rounds} {
    global signal_layers
    for {set round 1} {$round <= $rounds} {incr round} {
        set count [marker_count $report]
        if {$count == 0} return
        set nets [marker_nets $report]
        puts "route: round $round, $count markers, [dict size $nets] nets to route again"
        global_route -start_incremental
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            hold_length $net
        }
        global_route -end_incremental
        detailed_route -output_drc $report \
            -bottom_routing_layer [lindex $signal_layers 0] \
            -top_routing_layer    [lindex $signal_layers 1] \
            -verbose 1
    }
    puts "route: [marker_count $report] markers after $rounds rounds"
}
