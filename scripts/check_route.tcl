# ---------------------------------------------------------------------------
# check_route.tcl : routed database held to the flow's gate
# ---------------------------------------------------------------------------

set report_dir $::env(ROUTE_CHECK_DIR)
file mkdir $report_dir
set report [open $report_dir/check_route.rpt w]

# ---- verdicts -------------------------------------------------------------

set passed 0
set failed 0

proc say {line} {
    puts $line
    puts $::report $line
    flush $::report
}

proc verdict {name pass figure} {
    global passed failed
    if {$pass} { incr passed } else { incr failed }
    say [format "%-4s %-12s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
}

# The body returns {pass figure}. An error in it is a failure of the item.
proc check {name body} {
    if {[catch {uplevel 1 $body} result]} {
        verdict $name 0 "did not run: [lindex [split $result \n] 0]"
    } elseif {[llength $result] != 2 || ![string is boolean -strict [lindex $result 0]]} {
        verdict $name 0 "no verdict: $result"
    } else {
        verdict $name {*}$result
    }
}

# ---- design ---------------------------------------------------------------

define_corners SS FF
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner SS $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner FF $lib }
read_db $::env(ROUTE_CHECK_DESIGN)
read_spef -corner SS $::env(ROUTE_CHECK_SPEF)
read_spef -corner FF $::env(ROUTE_CHECK_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- 1. constraints matching nothing --------------------------------------

# The timer warns once for each pattern that finds nothing, for a filter that
# keeps nothing and for a command left with no objects. -quiet would hide the
# first two, so the file may not use it.
set sdc_file $::env(ROUTE_CHECK_SDC)
set ::clock_tree_built 1
set sdc_error [catch {with_output_to_variable sdc_messages { read_sdc $sdc_file }} sdc_result]
set_propagated_clock [all_clocks]
with_output_to_variable probe_messages { get_ports route_check_no_such_port }

check constraints {
    if {$sdc_error} { error "read_sdc: $sdc_result" }
    if {![string match "*not found*" $probe_messages]} { error "the timer's warnings are not captured" }
    set misses {}
    set unknown {}
    set notes 0
    foreach line [split $sdc_messages \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\[WARNING STA-\d+\] .*(not found|keeps nothing|names nothing)} $line]} {
            lappend misses $line
        } elseif {[regexp {^\[WARNING STA-1122\] } $line]} {
            incr notes
        } else {
            lappend unknown $line
        }
    }
    set quiet 0
    set sdc [open $sdc_file]
    foreach line [split [read $sdc] \n] {
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {get_\w+\s[^\]]*-quiet} $line]} { incr quiet }
    }
    close $sdc
    foreach line [concat $misses $unknown] { say "     $line" }
    list [expr {![llength $misses] && ![llength $unknown] && !$quiet}] \
        "[llength $misses] misses, $quiet -quiet queries, [llength $unknown] unparsed lines ($notes library notes) in [file tail $sdc_file]"
}

# ---- 2. unconstrained endpoints -------------------------------------------

# check_setup also lists input ports that drive nothing, and endpoints whose
# only paths are a set_max_delay from a port without input delay (the reset
# inputs). A finite setup slack shows that the latter are timed.
check endpoints {
    set listing $report_dir/unconstrained.rpt
    file delete $listing
    check_setup -unconstrained_endpoints -verbose > $listing
    set text [open $listing]
    set lines [split [string trimright [read $text]] \n]
    close $text
    set stated 0
    if {[llength $lines] && ![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> stated]} {
        error "unparsed line in [file tail $listing]: [lindex $lines 0]"
    }
    set untimed {}
    set unused_inputs 0
    set path_delays 0
    foreach line [lrange $lines 1 end] {
        if {![regexp {^\s+(\S+)$} $line -> name]} { error "unparsed line in [file tail $listing]: $line" }
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
            incr unused_inputs
            continue
        }
        set object [expr {$port ne "NULL" ? [get_ports $name] : [get_pins $name]}]
        set slack [get_property $object slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            incr path_delays
        } else {
            lappend untimed $name
        }
    }
    if {[llength $lines] - 1 != $stated} { error "[file tail $listing] states $stated endpoints and lists [expr {[llength $lines] - 1}]" }
    foreach name [lrange $untimed 0 19] { say "     $name" }
    list [expr {![llength $untimed]}] \
        "[llength $untimed] untimed of $stated listed by check_setup ($unused_inputs unused input ports, $path_delays timed by set_max_delay only)"
}

# ---- 3. macros ------------------------------------------------------------

check macros {
    set grid_lef ""
    set lef [open $::env(TECH_LEF)]
    regexp {MANUFACTURINGGRID\s+([0-9.]+)\s*;} [read $lef] -> grid_lef
    close $lef
    if {$grid_lef eq ""} { error "no MANUFACTURINGGRID in [file tail $::env(TECH_LEF)]" }
    set grid [expr {round($grid_lef * $dbu)}]
    if {$grid < 1} { error "grid of $grid_lef um is below the database unit" }

    set core [$block getCoreArea]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend macros [list $name {*}$corners]
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        foreach value $corners {
            if {$value % $grid} { lappend faults "$name off the $grid_lef um grid"; break }
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
    }
    if {![llength $macros]} { error "no macros in the design" }

    for {set i 0} {$i < [llength $macros]} {incr i} {
        lassign [lindex $macros $i] name x0 y0 x1 y1
        foreach other [lrange $macros $i+1 end] {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend faults "$name overlaps $other_name" }
        }
    }

    # Cells against macros, by 10 um columns
    set column [expr {10 * $dbu}]
    set columns {}
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        for {set c [expr {$x0 / $column}]} {$c <= $x1 / $column} {incr c} { dict lappend columns $c $macro }
    }
    set cells_on_macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set hit 0
        for {set c [expr {$x0 / $column}]} {$c <= $x1 / $column && !$hit} {incr c} {
            if {![dict exists $columns $c]} continue
            foreach macro [dict get $columns $c] {
                lassign $macro name mx0 my0 mx1 my1
                if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
                    if {$cells_on_macros < 5} { lappend faults "[$inst getName] overlaps $name" }
                    set hit 1
                    break
                }
            }
        }
        incr cells_on_macros $hit
    }

    set placement_report $report_dir/placement.rpt
    file delete $placement_report
    set placement_error [catch {check_placement -verbose -report_file_name $placement_report} placement_result]
    set placement_faults [expr {[file exists $placement_report] ? [file size $placement_report] > 0 : 0}]
    if {$placement_error || $placement_faults} { lappend faults "check_placement: [lindex [split $placement_result \n] 0] (see [file tail $placement_report])" }

    foreach fault [lrange $faults 0 19] { say "     $fault" }
    list [expr {![llength $faults]}] \
        "[llength $macros] macros, [llength $faults] faults ($cells_on_macros cells on macros), grid $grid_lef um, check_placement [expr {$placement_error || $placement_faults ? "failed" : "clean"}]"
}

# ---- 4. supplies ----------------------------------------------------------

check supplies {
    set supply_pins [dict create]
    set open_pins {}
    set checked 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $supply_pins $master_name]} {
            set pins {}
            foreach mterm [$master getMTerms] {
                set type [$mterm getSigType]
                if {$type eq "POWER"} { lappend pins [$mterm getName] VDD }
                if {$type eq "GROUND"} { lappend pins [$mterm getName] VSS }
            }
            if {![llength $pins]} { error "$master_name has no supply pins" }
            dict set supply_pins $master_name $pins
        }
        foreach {pin supply} [dict get $supply_pins $master_name] {
            incr checked
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getName] ne $supply} {
                lappend open_pins "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        }
    }
    set grid_faults {}
    foreach supply {VDD VSS} {
        if {[catch {check_power_grid -net $supply -error_file $report_dir/power_grid_$supply.rpt} result] || $result != 1} {
            lappend grid_faults "$supply: [lindex [split $result \n] 0]"
        }
    }
    foreach fault [concat [lrange $open_pins 0 19] $grid_faults] { say "     $fault" }
    list [expr {![llength $open_pins] && ![llength $grid_faults]}] \
        "[llength $open_pins] of $checked supply pins off VDD/VSS, check_power_grid [expr {[llength $grid_faults] ? "failed" : "VDD and VSS connected"}]"
}

# ---- 5. unrouted nets -----------------------------------------------------

check routing {
    set signal_nets 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr signal_nets
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    with_output_to_variable wiring_messages { set wiring_faults [check_wiring] }
    if {![string is integer -strict $wiring_faults]} { error "check_wiring returned '$wiring_faults'" }
    set routed [design_is_routed]
    foreach name [lrange $unrouted 0 19] { say "     no wire: $name" }
    if {$wiring_faults} {
        foreach line [lrange [split [string trim $wiring_messages] \n] 0 19] { say "     $line" }
    }
    list [expr {![llength $unrouted] && $wiring_faults == 0 && $routed}] \
        "[llength $unrouted] of $signal_nets signal nets without wire, $wiring_faults wiring faults (opens), design_is_routed $routed"
}

# ---- 6. router DRC --------------------------------------------------------

check drc {
    set drc_file $::env(ROUTE_CHECK_DRC)
    set markers 0
    set kinds {}
    set drc_text [open $drc_file]
    foreach line [split [read $drc_text] \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            incr markers
            dict incr kinds [string trim $kind]
        } elseif {![regexp {^\s+(srcs:|comment:|bbox = )} $line]} {
            error "unparsed line in [file tail $drc_file]: $line"
        }
    }
    close $drc_text
    dict for {kind count} $kinds { say "     $count $kind" }
    list [expr {$markers == 0}] "$markers markers in $drc_file"
}

# ---- 7. slack -------------------------------------------------------------

# A negative slack passes only under a row of signoff/pending:
# oruro_pgo:slack, or oruro_pgo:slack:ITEM with ITEM matching e.g. setup/func/SS.
proc pending_row {item} {
    set pending [open $::env(ROUTE_CHECK_PENDING)]
    set rows [split [read $pending] \n]
    close $pending
    foreach row $rows {
        if {[string trim $row] eq "" || [string match "#*" [string trim $row]]} continue
        if {![regexp {^(\S+)\s+\S} $row -> key]} { error "unparsed row in pending: $row" }
        set fields [split $key :]
        if {[llength $fields] < 2 || [llength $fields] > 3} { error "unparsed key in pending: $key" }
        lassign $fields name kind pattern
        if {![string match $name oruro_pgo] || $kind ne "slack"} continue
        if {[llength $fields] == 2 || [string match $pattern $item]} { return $row }
    }
    return ""
}

foreach {side corner limit} {setup SS max hold FF min} {
    check "$side $corner" {
        set slack [sta::worst_slack -$limit -corner $corner]
        if {![string is double -strict $slack] || abs($slack) > 1e20} { error "no timed path ($slack)" }
        set slack [format %.1f $slack]
        set item $side/func/$corner
        if {$slack >= 0} {
            list 1 "worst $side slack $slack ps at $corner"
        } else {
            set row [pending_row $item]
            if {$row ne ""} { say "     pending: $row" }
            list [expr {$row ne ""}] "worst $side slack $slack ps at $corner, [expr {$row eq "" ? "no pending row for oruro_pgo:slack:$item" : "pending"}]"
        }
    }
}

# ---- result ---------------------------------------------------------------

say "route check: $passed passed, $failed failed"
close $report
exit [expr {$failed > 0 || $passed != 8}]
