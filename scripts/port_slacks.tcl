# ---------------------------------------------------------------------------
# port_slacks.tcl : worst setup and hold slack at every port
# ---------------------------------------------------------------------------

set view     $::env(PORT_VIEW)
set out_file $::env(PORT_SLACKS)

# ---- design ---------------------------------------------------------------

foreach lib [concat $::env(PORT_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }

if {$view eq "flat"} {
    read_db $::env(PORT_DB)
    read_spef $::env(PORT_SPEF)
} elseif {$view eq "model"} {
    read_liberty $::env(PORT_MODEL)

    # The wrapper carries the block's own port declarations, taken from the
    # hand-off netlist, and one instance of the model.
    set design $::env(DESIGN_TOP)
    set netlist [open $::env(PORT_NETLIST)]
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s} $line]} { lappend declarations [string trim $line] }
        if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    }
    close $netlist
    set names [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
    set wrapper [file rootname $out_file]_wrapper.v
    set out [open $wrapper w]
    puts $out "module ${design}_top ([join $names {, }]);"
    foreach declaration $declarations { puts $out "  $declaration" }
    puts $out "  $design u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${design}_top
} else {
    error "PORT_VIEW is flat or model, not $view"
}

# ---- constraints ----------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# ---- slacks ---------------------------------------------------------------

# An input's slack is that of its worst path from the port, an output's that
# of its worst path to it. A port with no constrained path reads none.
proc worst_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} { return none }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || abs($slack) > 1e6} { return none }
    return [format %.2f $slack]
}

set out [open $out_file.tmp w]
puts $out "port\tsetup_ps\thold_ps"
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] $port }
foreach name [lsort -dictionary [dict keys $ports]] {
    if {$name in {clk ring_clk}} continue
    set port [dict get $ports $name]
    puts $out "$name\t[worst_slack $port max]\t[worst_slack $port min]"
}
close $out
file rename -force $out_file.tmp $out_file
