# ---------------------------------------------------------------------------
# clock_report.tcl : core clock skew, insertion delay and SLVT share
# ---------------------------------------------------------------------------

# Targets
set skew_max_ps      60.0
set insertion_max_ps 380.0
set slvt_max_pct     32.0

proc say {channel text} {
    puts $text
    puts $channel $text
}

# ---- summary of the corners -----------------------------------------------

if {[info exists ::env(CLOCK_SUMMARY)]} {
    set report [open $::env(CLOCK_REPORT) w]
    set failures 0

    # One row a corner
    set columns "%-6s %-11s %6s %9s %9s %8s %9s %s"
    say $report [format $columns "" "" "" insertion insertion "" "with OCV" ""]
    say $report [format $columns corner clock sinks "min ps" "max ps" "skew ps" "skew ps" result]
    foreach file $::env(CLOCK_SUMMARY) {
        set channel [open $file]
        set figures [read $channel]
        close $channel
        dict with figures {}
        if {!$propagated} {
            say $report [format $columns $corner ideal - - - - - "FAIL clk is not propagated, no clock tree in $design"]
            incr failures
            continue
        }
        set misses {}
        if {$insertion_max > $insertion_max_ps} { lappend misses "insertion over $insertion_max_ps ps" }
        if {$skew > $skew_max_ps} { lappend misses "skew over $skew_max_ps ps" }
        if {[llength $misses]} { incr failures }
        say $report [format $columns $corner propagated $sinks $insertion_min $insertion_max $skew $skew_ocv \
            [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "ok"}]]
    }

    # Insertion of the latest sink by part
    say $report ""
    say $report "Insertion of the latest sink by part, in ps, with the buffers between the tap and the gate and behind it"
    set columns "%-6s %7s %7s %7s %7s %7s %7s %7s %s"
    say $report [format $columns corner trunk H-tree tap-gate gate behind above behind sink]
    foreach file $::env(CLOCK_SUMMARY) {
        set channel [open $file]
        set figures [read $channel]
        close $channel
        dict with figures {}
        dict with parts {}
        say $report [format $columns $corner $trunk $htree $tap_to_gate $gate $behind_gate \
            [dict get $depth above_gate] [dict get $depth behind_gate] $latest]
    }
    say $report [format "clock gates %s, at most %s sinks behind one" $gates $gate_fanout]

    # SoC clock latency window by interface
    say $report ""
    say $report "SoC clock latency at which each interface still meets, from the worst setup and hold slack"
    set columns "%-6s %-8s %9s %9s %9s %9s %9s"
    say $report [format $columns corner port "mean ps" "setup ps" "hold ps" "min ps" "max ps"]
    foreach file $::env(CLOCK_SUMMARY) {
        set channel [open $file]
        set figures [read $channel]
        close $channel
        dict with figures {}
        dict for {name window} $windows {
            lassign $window setup hold low high
            if {$low eq "none"} {
                say $report [format "%-6s %-8s FAIL no constrained path" $corner $name]
                incr failures
                continue
            }
            say $report [format $columns $corner $name $mean_arrival $setup $hold $low $high]
        }
    }
    say $report "The window is a figure for the SoC's clock tree, not a target of the block."

    # Threshold mix and footer
    set slvt_result [expr {$slvt_pct > $slvt_max_pct ? "FAIL" : "ok"}]
    if {$slvt_result ne "ok"} { incr failures }
    say $report ""
    say $report [format "SLVT cells %d of %d standard cells, %.1f %% (at most %.0f %%) %s" \
        $slvt_cells $cells $slvt_pct $slvt_max_pct $slvt_result]
    say $report "database $design"
    say $report "parasitics $parasitics"
    say $report [format "targets: skew at most %.0f ps, insertion at most %.0f ps from the clk pin" $skew_max_ps $insertion_max_ps]
    say $report "Insertion and skew use the rising edge at every clk register and SRAM clock pin, midway"
    say $report "between early and late arrival. The skew with OCV (latest late less earliest early"
    say $report "arrival) is not judged."
    if {$failures} {
        say $report "clock-report: FAIL, $failures targets missed or not measured"
        close $report
        exit 1
    }
    say $report "clock-report: PASS"
    close $report
    exit 0
}

# ---- design at one corner -------------------------------------------------

set corner      $::env(CLOCK_CORNER)
set design_file $::env(CLOCK_DESIGN)
set spef_file   [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

# The flow names the SS views, and the other corners differ only in that field.
foreach lib $::env(LIB_FILES) { read_liberty [string map [list _SS_ _${corner}_] $lib] }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
read_db $design_file
set block [ord::get_db_block]

# Before the tree the clock port feeds several thousand sinks directly.
set clock_net  [[$block findBTerm clk] getNet]
set propagated [expr {[llength [$clock_net getITerms]] < 100}]
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $::env(FUNC_SDC)
if {$propagated} { set_propagated_clock [all_clocks] }

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF [file tail $spef_file]"
} else {
    source flow/settings.tcl
    source flow/clock_wires.tcl
    estimate_parasitics -placement
    if {$::env(CLOCK_TREE) eq "sinks"} { clock_wire_models }
    set parasitics "placement estimate (set_wire_rc, set_layer_rc)"
}

# ---- sinks ----------------------------------------------------------------

# The timer does not count macros as registers, so their clock pins are added by name.
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sinks [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/clk] }
}

# Insertion is taken midway between the early and late arrival, where the
# derates cancel. The spread with derates is kept for reference.
set early    [lmap pin $sinks { expr {[$pin arrival rise min] * 1e12} }]
set late     [lmap pin $sinks { expr {[$pin arrival rise max] * 1e12} }]
set arrivals [lmap early_time $early late_time $late { expr {($early_time + $late_time) / 2} }]
set insertion_min [tcl::mathfunc::min {*}$arrivals]
set insertion_max [tcl::mathfunc::max {*}$arrivals]
set early_min     [tcl::mathfunc::min {*}$early]
set late_max      [tcl::mathfunc::max {*}$late]

# ---- insertion by part ----------------------------------------------------

# The clock path of the latest sink is traced back to the port and split at
# the hand-placed buffers and the clock gate. A sink behind no gate counts
# its whole way from the tap as behind the gate.
proc arrival_at {pin} {
    expr {([$pin arrival rise min] + [$pin arrival rise max]) / 2 * 1e12}
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK clk}} { return $iterm }
    }
    error "clock report: no clock input on [$inst getName]"
}

set latest none
set parts [dict create trunk - htree - tap_to_gate - gate - behind_gate -]
set depth [dict create above_gate - behind_gate -]
if {$propagated} {
    set latest [lindex $sinks [lsearch -exact $arrivals $insertion_max]]
    set sink_time [arrival_at $latest]
    set iterm [sta::sta_to_db_pin $latest]
    set parts [dict create trunk 0.0 htree 0.0 tap_to_gate 0.0 gate 0.0 behind_gate 0.0]
    set marks [dict create]
    set depth [dict create above_gate 0 behind_gate 0]
    set gated 0
    while 1 {
        set driver {}
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set input [clock_input $inst]
        if {[string match ICG* $master]} {
            set gated 1
            dict set marks gate_out [arrival_at [sta::db_to_sta_pin $driver]]
            dict set marks gate_in  [arrival_at [sta::db_to_sta_pin $input]]
        } elseif {[string match clk_tap_* $name]} {
            dict set marks tap [arrival_at [sta::db_to_sta_pin $driver]]
        } elseif {[string match clk_half_* $name] || [string match clk_branch_* $name]} {
            dict set marks centre [arrival_at [sta::db_to_sta_pin $input]]
        } elseif {![string match clk_trunk* $name] && ![string match clk_root* $name]} {
            dict incr depth [expr {$gated ? "above_gate" : "behind_gate"}]
        }
        set iterm $input
    }
    if {![dict exists $marks tap] || ![dict exists $marks centre]} {
        error "clock report: the clock path of [get_full_name $latest] passes no tap or branch buffer"
    }
    set tap_time [dict get $marks tap]
    set centre_time [dict get $marks centre]
    dict set parts trunk [expr {$centre_time}]
    dict set parts htree [expr {$tap_time - $centre_time}]
    if {$gated} {
        dict set parts tap_to_gate [expr {[dict get $marks gate_in] - $tap_time}]
        dict set parts gate        [expr {[dict get $marks gate_out] - [dict get $marks gate_in]}]
        dict set parts behind_gate [expr {$sink_time - [dict get $marks gate_out]}]
    } else {
        dict set parts behind_gate [expr {$sink_time - $tap_time}]
    }
    set parts [dict map {key value} $parts { format %.1f $value }]
    set latest [get_full_name $latest]
}

# Gates on the clock and the sinks of the largest one
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set gates 0
set gate_fanout_max 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set count 0
    set pending [list [[output_of $inst] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set load_inst [$load getInst]
            if {[string match BUF* [[$load_inst getMaster] getName]]} {
                lappend pending [[output_of $load_inst] getNet]
            } else {
                incr count
            }
        }
    }
    set gate_fanout_max [expr {max($gate_fanout_max, $count)}]
}

# ---- SoC clock latency window ----------------------------------------------

# The port budgets count from the mean clock arrival at the registers, so the
# SoC's registers on the far side are assumed to be clocked at that latency.
# A SoC latency above the mean by d costs d of setup slack into the block and
# of hold slack out of it, and the reverse below the mean. The slacks of each
# interface bound the SoC latency for which its paths still meet.
set mean_arrival [mean_clock_arrival clk]
set interfaces [dict create \
    axi_in  [list in  [get_ports -filter "direction == input" m_axi_*]] \
    axi_out [list out [get_ports -filter "direction == output" m_axi_*]] \
    irq_out [list out [get_ports {irq_done irq_error}]]]
set windows {}
dict for {name entry} $interfaces {
    lassign $entry direction ports
    set worst {}
    foreach side {max min} {
        if {$direction eq "in"} {
            set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        }
        set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        dict set worst $side $slack
    }
    set setup [dict get $worst max]
    set hold  [dict get $worst min]
    if {$setup eq "none" || $hold eq "none"} {
        dict set windows $name [list $setup $hold none none]
        continue
    }
    if {$direction eq "in"} {
        set low  [expr {$mean_arrival - $hold}]
        set high [expr {$mean_arrival + $setup}]
    } else {
        set low  [expr {$mean_arrival - $setup}]
        set high [expr {$mean_arrival + $hold}]
    }
    dict set windows $name [list [format %.1f $setup] [format %.1f $hold] [format %.1f $low] [format %.1f $high]]
}

# ---- threshold mix --------------------------------------------------------

set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
}

# ---- figures --------------------------------------------------------------

set figures [dict create \
    corner        $corner \
    design        $design_file \
    parasitics    $parasitics \
    propagated    $propagated \
    sinks         [llength $sinks] \
    insertion_min [format %.1f $insertion_min] \
    insertion_max [format %.1f $insertion_max] \
    skew          [format %.1f [expr {$insertion_max - $insertion_min}]] \
    skew_ocv      [format %.1f [expr {$late_max - $early_min}]] \
    cells         $cells \
    slvt_cells    $slvt_cells \
    slvt_pct      [format %.2f [expr {100.0 * $slvt_cells / $cells}]] \
    mean_arrival  [format %.1f $mean_arrival] \
    windows       $windows \
    latest        $latest \
    parts         $parts \
    depth         $depth \
    gates         $gates \
    gate_fanout   $gate_fanout_max]
set channel [open $::env(CLOCK_FIGURES) w]
dict for {key value} $figures { puts $channel [list $key $value] }
close $channel
puts $figures
