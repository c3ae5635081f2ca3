# ---------------------------------------------------------------------------
# reports.tcl : stage figures for clock tree and routing
# ---------------------------------------------------------------------------

# ---- cell figures ---------------------------------------------------------

# Fill and tap cells are left out of the cell count and the Vt share.
proc cell_figures {} {
    set block [ord::get_db_block]
    set counts     [dict create R 0 L 0 SL 0]
    set cell_area  0.0
    set macro_area 0.0
    set tap_area   0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match FILLER* $name]} {
            continue
        } elseif {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} { dict incr counts $threshold }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    return [dict create \
        cells          $cells \
        cell_area_um2  $cell_area \
        utilization    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
        slvt_pct       [expr {100.0 * [dict get $counts SL] / $cells}] \
        lvt_pct        [expr {100.0 * [dict get $counts L] / $cells}]]
}

# ---- clock figures --------------------------------------------------------

# Latency of each register clock pin of a clock, midway between early and
# late as the port budgets take it, with the SRAMs apart from the flops.
proc clock_latencies {clock corner} {
    set latencies [dict create flops {} srams {}]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} continue
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        set kind [expr {[$master isBlock] ? "srams" : "flops"}]
        dict lappend latencies $kind [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $latencies
}

# Clock pins of the registers that a port reaches or is reached from. Every
# register of the kit and of the SRAMs has its clock on CLK or clk. scan_en
# is left out: the layout stages leave it free, and it reaches every flop.
proc port_register_pins {} {
    set pins {}
    set inputs [get_ports -filter "direction == input" [lsearch -all -inline -not \
        [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]]
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
        if {[get_full_name $cell] eq ""} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} { lappend pins [get_full_name $pin] }
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} { lappend pins [get_full_name $pin] }
    }
    return [lsort -unique $pins]
}

proc clock_figures {report clock} {
    set at_ports [port_register_pins]
    foreach corner {slow fast} {
        set latencies [clock_latencies $clock $corner]
        set flops [dict get $latencies flops]
        set times [lsort -real [dict values $flops]]
        set all   [lsort -real [concat $times [dict values [dict get $latencies srams]]]]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set port_offset 0.0
        foreach pin $at_ports {
            if {[dict exists $flops $pin]} {
                set port_offset [expr {max($port_offset, abs([dict get $flops $pin] - $mean))}]
            }
        }
        puts $report [format "%-30s %.1f / %.1f / %.1f" ${clock}_${corner}_latency_ps \
            [lindex $times 0] $mean [lindex $times end]]
        puts $report [format "%-30s %.1f" ${clock}_${corner}_skew_ps [expr {[lindex $times end] - [lindex $times 0]}]]
        if {[llength $all] > [llength $times]} {
            puts $report [format "%-30s %.1f" ${clock}_${corner}_skew_sram_ps [expr {[lindex $all end] - [lindex $all 0]}]]
        }
        puts $report [format "%-30s %.1f" ${clock}_${corner}_port_offset_ps $port_offset]
    }
}

# ---- stage report ---------------------------------------------------------

proc stage_report {stage out_dir} {
    set report [open $out_dir/summary.rpt w]
    puts $report [format "%-30s %s" stage $stage]
    puts $report [format "%-30s %.1f" setup_wns_ps [expr {min(0.0, [sta::worst_slack -max -corner slow])}]]
    puts $report [format "%-30s %.1f" setup_tns_ps [sta::total_negative_slack -max -corner slow]]
    puts $report [format "%-30s %.1f" hold_wns_ps  [expr {min(0.0, [sta::worst_slack -min -corner fast])}]]
    puts $report [format "%-30s %.1f" hold_tns_ps  [sta::total_negative_slack -min -corner fast]]
    dict for {key value} [cell_figures] {
        puts $report [format "%-30s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
    }
    clock_figures $report clk
    clock_figures $report ring_clk
    close $report

    report_clock_latency -clock clk -corner slow -digits 1  > $out_dir/clock.rpt
    report_clock_latency -clock clk -corner fast -digits 1 >> $out_dir/clock.rpt
    report_clock_skew    -clock clk -corner slow -digits 1 >> $out_dir/clock.rpt
    report_clock_skew    -clock clk -corner fast -digits 1 >> $out_dir/clock.rpt
    report_clock_skew    -clock ring_clk -digits 1         >> $out_dir/clock.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out_dir/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators   > $out_dir/electrical.rpt
}
