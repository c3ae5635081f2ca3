# ---------------------------------------------------------------------------
# handoff_sdc.tcl : plain SDC of one mode and corner
# ---------------------------------------------------------------------------

# ---- design ---------------------------------------------------------------

foreach lib [concat $::env(HANDOFF_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set mode_sdc $::env(HANDOFF_MODE_SDC)
set corner   $::env(HANDOFF_CORNER)
set out_file $::env(HANDOFF_SDC)

# ---- object lists ---------------------------------------------------------

# Bus ports are written as name[*] where every bit of the bus is in the list.
set bus_width {}
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} { dict incr bus_width $bus }
}

proc port_names {ports} {
    set bits {}
    set names {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict lappend bits $bus $name } else { lappend names $name }
    }
    dict for {bus members} $bits {
        if {[llength [lsort -unique $members]] == [dict get $::bus_width $bus]} {
            lappend names "$bus\[*\]"
        } else {
            lappend names {*}[lsort -dictionary $members]
        }
    }
    return [lsort -dictionary $names]
}

# A word that holds timer objects becomes the query that finds them again.
proc plain_word {word} {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> kind]} { return $word }
    switch $kind {
        Port        { return "\[get_ports {[port_names $word]}\]" }
        Pin         { return "\[get_pins {[lmap object $word { get_full_name $object }]}\]" }
        Instance    { return "\[get_cells {[lmap object $word { get_full_name $object }]}\]" }
        Net         { return "\[get_nets {[lmap object $word { get_full_name $object }]}\]" }
        Clock       { return "\[get_clocks {[lmap object $word { get_name $object }]}\]" }
        LibertyCell { return "\[get_lib_cells {[lmap object $word { string cat */ [get_name $object] }]}\]" }
        default     { error "no plain form for a list of $kind" }
    }
}

# ---- recorded commands ----------------------------------------------------

# Each SDC command is run as usual and kept as a line of words. A reference
# pin is kept aside, since its arrival is read once all constraints are in.
set recorded {}
set sdc_commands {
    create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_clock_groups
    set_max_transition set_max_capacitance set_max_fanout set_input_transition
    set_clock_latency create_generated_clock
}
foreach command $sdc_commands {
    rename $command ::recorded_$command
    proc $command {args} [string map [list @ $command] {
        ::recorded_@ {*}$args
        set words {}
        set reference ""
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word eq "-reference_pin"} {
                incr index
                set reference [lindex $args $index]
                continue
            }
            if {[llength $word] == 0} { error "@ has an empty object list" }
            lappend words [plain_word $word]
        }
        lappend ::recorded [list @ $words $reference]
    }]
}

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
if {![llength $recorded]} { error "no SDC command was recorded from $mode_sdc" }

# ---- port references as numbers -------------------------------------------

# The timer launches an input at the late arrival of its reference pin and
# captures an output at the early one, and the reverse for hold. The number
# that stands in for the pin follows that rule. Reconvergence credit between
# the reference pin and the port register has no number form and is lost.
proc reference_offset {command words pin} {
    set side [expr {"-min" in $words ? "min" : "max"}]
    if {$command eq "set_input_delay"} {
        return [$pin arrival rise $side]
    }
    return [expr {-[$pin arrival rise [expr {$side eq "max" ? "min" : "max"}]]}]
}

proc with_offset {words offset} {
    set result {}
    set done 0
    set previous ""
    foreach word $words {
        if {!$done && $previous ne "-clock" && [string is double -strict $word]} {
            set word [format %.3f [expr {$word + $offset * 1e12}]]
            set done 1
        }
        lappend result $word
        set previous $word
    }
    if {!$done} { error "no delay in $words" }
    return $result
}

# ---- output ---------------------------------------------------------------

set out [open $out_file.tmp w]
puts $out "# [file tail $out_file] : [file rootname [file tail $mode_sdc]] mode at the $corner corner, times in ps"
puts $out "# Port delays count from the clock pins, with the reference register's arrival added."
set previous ""
set noted {}
foreach entry $recorded {
    lassign $entry command words reference
    if {$command ne $previous} { puts $out "" }
    if {$reference ne ""} {
        set pin_name [get_full_name $reference]
        if {$pin_name ni $noted} {
            puts $out [format "# reference register of %s: %s, clock arrival early %.3f, late %.3f" \
                [lindex $words [expr {[lsearch -exact $words -clock] + 1}]] $pin_name \
                [expr {[$reference arrival rise min] * 1e12}] [expr {[$reference arrival rise max] * 1e12}]]
            lappend noted $pin_name
        }
        set words [with_offset $words [reference_offset $command $words $reference]]
    }
    puts $out [join [concat $command [lmap word $words { expr {[string match {\[get_*} $word] ? $word : [list $word]} }]] " "]
    set previous $command
}
puts $out ""
puts $out "set_propagated_clock \[get_clocks {[lmap clock [all_clocks] { get_name $clock }]}\]"
close $out
file rename -force $out_file.tmp $out_file
