# ---------------------------------------------------------------------------
# clock_wires.tcl : estimate of the wide clock nets
# ---------------------------------------------------------------------------

# The placement estimate gives every net the narrow signal wire, which is
# eight times too resistive for a clock net on the 0.16 um rule of M6 and
# M7, and global routing three times. After each estimate the nets of that
# rule get a pi model and an Elmore delay a load from the rule's own values,
# which the routed trunk of R16 gave in extraction. The other clock nets
# that drive only clock cells are routed on M6 and M7 at the default width,
# and take the M6 values of the platform.
proc clock_wire_models {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        set driver {}
        set loads {}
        set clock_loads 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            lappend loads $iterm
            if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { set clock_loads 0 }
        }
        if {$driver eq "" || ![llength $loads]} continue
        if {$rule ne "NULL" && [$rule getName] eq "clock_wide"} {
            set resistance  $::clock_wire_resistance
            set capacitance $::clock_wire_capacitance
        } elseif {$clock_loads && ([string match clk_* [[$driver getInst] getName]]
                || [string match ICG* [[[$driver getInst] getMaster] getName]])} {
            set resistance  $::clock_net_resistance
            set capacitance $::clock_net_capacitance
        } else continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set xs [list $driver_x]
        set ys [list $driver_y]
        set caps [list 0.0]
        set pins [list {}]
        set pin_cap 0.0
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            set port [[sta::db_to_sta_pin $load] liberty_port]
            set cap [expr {$port eq "NULL" ? 0.0 : [$port capacitance {} max] * 1e15}]
            set pin_cap [expr {$pin_cap + $cap}]
            lappend caps $cap
            lappend pins $load
        }

        # The wire is taken as the minimum spanning tree of the pins, grown
        # from the driver, and each load's Elmore delay counts every segment
        # on its path with the capacitance beyond it.
        set count_pins [llength $xs]
        set parent [lrepeat $count_pins -1]
        set length [lrepeat $count_pins 0.0]
        set best [lrepeat $count_pins 1e30]
        set done [lrepeat $count_pins 0]
        set order {}
        lset best 0 0.0
        for {set step 0} {$step < $count_pins} {incr step} {
            set next -1
            for {set i 0} {$i < $count_pins} {incr i} {
                if {![lindex $done $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} { set next $i }
            }
            lset done $next 1
            lappend order $next
            for {set i 0} {$i < $count_pins} {incr i} {
                if {[lindex $done $i]} continue
                set distance [expr {(abs([lindex $xs $i] - [lindex $xs $next]) + abs([lindex $ys $i] - [lindex $ys $next])) / double($dbu)}]
                if {$distance < [lindex $best $i]} {
                    lset best $i $distance
                    lset parent $i $next
                    lset length $i $distance
                }
            }
        }
        set downstream $caps
        foreach node [lreverse $order] {
            set up [lindex $parent $node]
            if {$up < 0} continue
            lset downstream $up [expr {[lindex $downstream $up] + [lindex $downstream $node] + $capacitance * [lindex $length $node]}]
        }
        set elmore [lrepeat $count_pins 0.0]
        set wire 0.0
        set far 0.0
        foreach node $order {
            set up [lindex $parent $node]
            if {$up < 0} continue
            set segment [lindex $length $node]
            set wire [expr {$wire + $segment}]
            lset elmore $node [expr {[lindex $elmore $up] + $resistance * $segment * ($capacitance * $segment / 2 + [lindex $downstream $node])}]
        }
        foreach node $order { set far [expr {max($far, [lindex $elmore $node])}] }

        set wire_cap [expr {$wire * $capacitance}]
        set driver_pin [get_full_name [sta::db_to_sta_pin $driver]]
        set total_cap [expr {$wire_cap + $pin_cap}]
        set pi_resistance [expr {$total_cap > 0 ? $far / $total_cap : 0.0}]
        sta::set_pi_model $driver_pin [expr {$wire_cap / 2}] $pi_resistance [expr {$wire_cap / 2 + $pin_cap}]
        for {set i 1} {$i < $count_pins} {incr i} {
            sta::set_elmore $driver_pin [get_full_name [sta::db_to_sta_pin [lindex $pins $i]]] [lindex $elmore $i]
        }
        incr count
    }
    return $count
}

# The drivers, gates and leaf buffers below the taps keep free sites beside
# them, as wide as their largest size, so that the balance after routing
# (flow/clock_balance.tcl) can resize them in place. The padding lives in
# the placer of one session, so each stage that legalises sets it again.
proc clock_room {} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set widest_buffer [[[ord::get_db] findMaster [lindex $::clock_leaf_sizes end]] getWidth]
    set widest_gate   [[[ord::get_db] findMaster [lindex $::clock_gate_sizes end]] getWidth]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set widest $widest_gate
        } elseif {[regexp {^clk_(pre|drive|leaf)_} [$inst getName]]} {
            set widest $widest_buffer
        } else continue
        set sites [expr {int(ceil(($widest - [$master getWidth]) / double($site_width)))}]
        if {$sites <= 0} continue
        set_placement_padding -instances [sta::db_inst_to_sta $inst] -right $sites
        incr cells
        set area [expr {$area + $sites * $site_width * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "clock room: %d cells keep %.1f um2 free beside them" $cells [expr {$area / $dbu / $dbu}]]
}
