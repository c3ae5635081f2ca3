# ---------------------------------------------------------------------------
# cts_sinks.tcl : clock tree built from the sink locations
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
source flow/clock_wires.tcl
source $::env(PNR_HOOKS)
set out_dir $::env(STAGE_DIR)

# ---- design ---------------------------------------------------------------

define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner fast $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_max_fanout $max_fanout [current_design]

# The trunk and the H-tree run on M6 and M7, so the clock estimate takes their values.
set_wire_rc -clock -layers $clock_trunk_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set centre_x    [expr {$core_left + $core_width / 2}]
set centre_y    [expr {$core_bottom + $core_height / 2}]

proc output_net {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "cts: $inst_name drives no net"
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# A buffer placed by hand, returned with its output net.
proc place_buffer {cell where location name} {
    set inst [insert_buffer -buffer_cell $cell {*}$where -location $location -buffer_name $name -net_name $name]
    return [list [get_full_name $inst] [output_net [get_full_name $inst]]]
}

# ---- clock net ------------------------------------------------------------

# The SRAM clock pins stay on the net and are split among the quadrants with
# the flops. The tree builder then balances them as sinks of the register
# tree below the taps (summary.rpt gives the skew with and without them).
set clock_net [[$block findBTerm clk] getNet]

# ---- trunk ----------------------------------------------------------------

# The trunk climbs the corner pocket from the clk pin on M7 and runs east on M6
# along the middle of the band to the die centre, with a repeater at equal
# steps of no more than sinks_trunk_step.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y  [expr {$core_bottom + $clock_root_offset}]

lassign [place_buffer $clock_root_cell [list -net [$clock_net getName]] [list $pin_x $root_y] clk_root] \
    root_inst net
set trunk_buffers [list $root_inst]

set rise   [expr {$centre_y - $root_y}]
set length [expr {$rise + $centre_x - $pin_x}]
set steps  [expr {int(ceil($length / $sinks_trunk_step))}]
for {set i 1} {$i <= $steps} {incr i} {
    set along [expr {$length * $i / $steps}]
    if {$along <= $rise} {
        set location [list $pin_x [expr {$root_y + $along}]]
    } else {
        set location [list [expr {$pin_x + $along - $rise}] $centre_y]
    }
    set cell [expr {$i == $steps ? $clock_centre_cell : $clock_trunk_cell}]
    lassign [place_buffer $cell [list -net [$net getName]] $location clk_trunk] inst net
    lappend trunk_buffers $inst
}
set centre_net $net

# ---- grouping -------------------------------------------------------------

proc group_weight {items} {
    set total 0
    foreach item $items { incr total [lindex $item 2] }
    return $total
}

proc group_box {items} {
    set xs [lsort -real [lmap item $items { lindex $item 0 }]]
    set ys [lsort -real [lmap item $items { lindex $item 1 }]]
    list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]
}

proc group_centre {items} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0
    foreach item $items {
        lassign $item x y weight
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        incr total $weight
    }
    list [expr {$sum_x / $total}] [expr {$sum_y / $total}]
}

# Two halves of equal weight across the given axis (0 for x, 1 for y).
proc halves {items axis} {
    set items [lsort -real -index $axis $items]
    set half [expr {[group_weight $items] / 2.0}]
    set sum 0
    set index 0
    foreach item $items {
        incr sum [lindex $item 2]
        incr index
        if {$sum >= $half} break
    }
    if {$index >= [llength $items]} { set index [expr {[llength $items] - 1}] }
    list [lrange $items 0 [expr {$index - 1}]] [lrange $items $index end]
}

# The fanout that a group of items gives its tap: one for each clock gate,
# and for the sinks behind no gate one for each driver buffer, which takes
# clock_drive_leaves_max leaf buffers of clock_leaf_weight_max.
proc group_fanout {items} {
    set fanout 0.0
    foreach item $items {
        if {[lindex $item 3] ne ""} {
            set fanout [expr {$fanout + 1}]
        } else {
            set fanout [expr {$fanout + [lindex $item 2] / double($::clock_leaf_weight_max * $::clock_drive_leaves_max)}]
        }
    }
    return $fanout
}

# Groups of at most weight_max and fanout_max within a box of box_max on each
# side, cut at the weighted median of the longer side.
proc split_groups {items weight_max box_max {fanout_max 1e9}} {
    lassign [group_box $items] x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {[llength $items] == 1 || ([group_weight $items] <= $weight_max
            && ($fanout_max >= 1e9 || [group_fanout $items] <= $fanout_max)
            && $width <= $box_max && $height <= $box_max)} {
        return [list $items]
    }
    lassign [halves $items [expr {$width >= $height ? 0 : 1}]] lower upper
    concat [split_groups $lower $weight_max $box_max $fanout_max] [split_groups $upper $weight_max $box_max $fanout_max]
}

# Half-perimeter plus a spread term, times the clock wire's capacitance.
proc load_estimate {driver_x driver_y points pin_cap} {
    set items [concat [list [list $driver_x $driver_y 1]] $points]
    lassign [group_box $items] x0 y0 x1 y1
    set wire [expr {($x1 - $x0) + ($y1 - $y0) + 0.7 * sqrt([llength $points] * ($x1 - $x0) * ($y1 - $y0))}]
    expr {$wire * $::clock_wire_capacitance + $pin_cap}
}

# The first cell of a list whose load limit covers the load.
proc cell_for_load {table load} {
    foreach {cell limit} $table {
        if {$load <= $limit} { return $cell }
    }
    return $cell
}

# ---- sinks ----------------------------------------------------------------

# Every register and SRAM clock pin below clk is a sink. A clock gate with its
# registers is kept whole as one item at their weighted centre, and every
# other sink is an item of its own. An SRAM clock pin weighs as much as
# clock_sram_weight register pins.
set items {}
set sink_count 0
set gate_count 0
foreach iterm [$centre_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        set members {}
        foreach load [[output_net [$inst getName]] getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [iterm_location $load] x y
            lappend members [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 1 $load]
        }
        lassign [group_centre $members] x y
        lappend items [list $x $y [llength $members] $inst $members]
        incr sink_count [llength $members]
        incr gate_count
    } else {
        set weight [expr {[$master isBlock] ? $clock_sram_weight : 1}]
        lassign [iterm_location $iterm] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        lappend items [list $x $y $weight {} [list [list $x $y $weight $iterm]]]
        incr sink_count
    }
}
puts "cts: $sink_count sinks, $gate_count clock gates"

# ---- cells ----------------------------------------------------------------

proc new_cell {master_name name x y} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "cts: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc mterm_cap {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set port [$pin liberty_port]
    if {$port eq "NULL" || $port eq ""} { return 0.5 }
    expr {[$port capacitance {} max] * 1e15}
}

# ---- branches and taps ----------------------------------------------------

# The items are cut at the weighted median of x and each half at its weighted
# median of y. Each quarter gets a branch buffer at its weighted centre and
# is cut further into taps of bounded weight and extent.
# With clock_centre_halves set, the centre buffer drives a buffer at the
# weighted centre of each half, west and east, and each of those the
# branches of its half. A single net from the centre to all eight branches
# is 530 um long, and its far end saw 175 ps of slew after routing, but the
# extra level made every sink later (run 18, layouts I and L).
set tree_cells {}
set wide_nets  [list $centre_net]
set branch_groups {}
set half_index 0
foreach half [halves $items 0] {
    if {$clock_centre_halves} {
        lassign [group_centre $half] x y
        set half_cell [new_cell $clock_branch_cell clk_half_$half_index $x $y]
        connect $half_cell A $centre_net
        set half_net [new_net clk_half_$half_index]
        connect $half_cell Y $half_net
        lappend tree_cells $half_cell
        lappend wide_nets $half_net
    } else {
        set half_net $centre_net
    }
    incr half_index
    foreach quarter [halves $half 1] {
        if {$clock_branches == 4} {
            lappend branch_groups [list $half_net $quarter]
            continue
        }
        # Eight branches: each quarter is halved across its longer side.
        lassign [group_box $quarter] x0 y0 x1 y1
        foreach eighth [halves $quarter [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]] {
            lappend branch_groups [list $half_net $eighth]
        }
    }
}

set taps {}
set branch_index 0
foreach entry $branch_groups {
    lassign $entry half_net group
    lassign [group_centre $group] x y
    set branch [new_cell $clock_branch_cell clk_branch_$branch_index $x $y]
    connect $branch A $half_net
    set branch_net [new_net clk_branch_$branch_index]
    connect $branch Y $branch_net
    lappend tree_cells $branch
    lappend wide_nets $branch_net
    foreach tap_group [split_groups $group $clock_tap_weight_max $clock_tap_box_max $clock_tap_fanout_max] {
        lappend taps [list $branch_net $tap_group]
    }
    incr branch_index
}

# ---- gates, drivers and leaves ----------------------------------------------

# Each clock gate stands beside its tap and drives leaf buffers over its
# registers. The sinks behind no gate get leaf buffers too, in chunks of a
# few behind a driver buffer beside the tap, so that every sink lies two
# cells below its tap.
proc leaf_buffers {members driver_x driver_y {grow 1}} {
    global clock_leaf_weight_max clock_leaf_box_max clock_leaf_cells clock_gate_leaves_max leaf_index tree_cells
    # A large gate's leaves take more sinks each, in a box that grows with
    # them, so that the gate drives at most clock_gate_leaves_max of them.
    set weight_max $clock_leaf_weight_max
    if {$grow} {
        set weight_max [expr {max($weight_max, int(ceil([group_weight $members] / double($clock_gate_leaves_max))))}]
    }
    set box_max [expr {$clock_leaf_box_max * sqrt($weight_max / double($clock_leaf_weight_max))}]
    set leaf_groups [split_groups $members $weight_max $box_max]
    # Halving at weighted medians gives powers of two, so both bounds grow
    # until the count fits.
    for {set round 0} {$grow && [llength $leaf_groups] > $clock_gate_leaves_max && $round < 20} {incr round} {
        set box_max [expr {$box_max * 1.25}]
        set weight_max [expr {int(ceil($weight_max * 1.1))}]
        set leaf_groups [split_groups $members $weight_max $box_max]
    }
    set leaves {}
    foreach leaf_group $leaf_groups {
        lassign [group_centre $leaf_group] x y
        set pin_cap 0.0
        foreach sink $leaf_group { set pin_cap [expr {$pin_cap + [mterm_cap [lindex $sink 3]]}] }
        set cell [cell_for_load $clock_leaf_cells [load_estimate $x $y $leaf_group $pin_cap]]
        set leaf [new_cell $cell clk_leaf_$leaf_index $x $y]
        set leaf_net [new_net clk_leaf_$leaf_index]
        connect $leaf Y $leaf_net
        foreach sink $leaf_group {
            set iterm [lindex $sink 3]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        lappend tree_cells $leaf
        lappend leaves [list $x $y 1 $leaf [mterm_cap [$leaf findITerm A]]]
        incr leaf_index
    }
    return $leaves
}

proc leaves_load {leaves x y} {
    set pin_cap 0.0
    foreach leaf $leaves { set pin_cap [expr {$pin_cap + [lindex $leaf 4]}] }
    load_estimate $x $y $leaves $pin_cap
}

proc chunks {list size} {
    set result {}
    for {set first 0} {$first < [llength $list]} {incr first $size} {
        lappend result [lrange $list $first [expr {$first + $size - 1}]]
    }
    return $result
}

# A driver beside the tap, sized later, and its net.
proc pre_driver {x y tap_net} {
    global clock_drive_sizes pre_index tree_cells wide_nets
    set driver [new_cell [lindex $clock_drive_sizes 0] clk_pre_$pre_index $x $y]
    set net [new_net clk_pre_$pre_index]
    connect $driver A $tap_net
    connect $driver Y $net
    lappend tree_cells $driver
    incr pre_index
    return $net
}

set tap_index   0
set leaf_index  0
set drive_index 0
set pre_index   0
foreach tap_entry $taps {
    lassign $tap_entry branch_net group
    lassign [group_centre $group] tap_x tap_y
    set tap [new_cell $clock_tap_cell clk_tap_$tap_index $tap_x $tap_y]
    connect $tap A $branch_net
    set tap_net [new_net clk_tap_$tap_index]
    connect $tap Y $tap_net
    lappend tree_cells $tap
    lappend wide_nets $tap_net

    set ungated {}
    set srams {}
    set small_gates {}
    foreach item $group {
        lassign $item x y weight gate members
        if {$gate eq ""} {
            if {$weight > $clock_leaf_weight_max} {
                lappend srams {*}$members
            } else {
                lappend ungated {*}$members
            }
            continue
        }
        set leaves [leaf_buffers $members $tap_x $tap_y]
        set gate_net [[$gate findITerm GCLK] getNet]
        foreach leaf $leaves { connect [lindex $leaf 3] A $gate_net }
        $gate swapMaster [[ord::get_db] findMaster [cell_for_load $clock_gate_cells [leaves_load $leaves $tap_x $tap_y]]]
        # A gate with many leaves stands at their centre instead, as its own
        # net from the tap spread its leaves by 40 ps.
        if {[llength $leaves] >= $clock_centre_gate_leaves} {
            lassign [group_centre $leaves] gate_x gate_y
        } else {
            lassign [list $tap_x $tap_y] gate_x gate_y
        }
        $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
        if {[llength $leaves] <= $clock_small_gate_leaves} {
            lappend small_gates $gate
        } else {
            connect $gate CLK $tap_net
        }
        lappend tree_cells $gate
    }

    # A gate with one leaf buffer is light and early: such gates hang in
    # groups behind a driver buffer beside the tap.
    foreach chunk [chunks $small_gates $clock_drive_gates_max] {
        set net [pre_driver $tap_x $tap_y $tap_net]
        foreach gate $chunk { connect $gate CLK $net }
    }

    # An SRAM clock pin takes one stage less than a register, as its leaf
    # carries 25 fF, so its leaf stands behind a driver, which takes the
    # delay that the leaf cannot take within the slew limit. With
    # clock_sram_driver_each set, each SRAM leaf has a driver of its own;
    # otherwise the SRAM leaves of a tap share one, as the small gates do.
    if {[llength $srams]} {
        set sram_leaves [leaf_buffers $srams $tap_x $tap_y 0]
        set chunk_size [expr {$clock_sram_driver_each ? 1 : $clock_drive_gates_max}]
        foreach chunk [chunks $sram_leaves $chunk_size] {
            set net [pre_driver $tap_x $tap_y $tap_net]
            foreach leaf $chunk { connect [lindex $leaf 3] A $net }
        }
    }

    # The free registers' drivers stand behind a driver of their own too, as
    # a gate's delay is larger than a buffer's.
    if {[llength $ungated]} {
        set leaves [leaf_buffers $ungated $tap_x $tap_y 0]
        set drivers {}
        foreach chunk [split_groups $leaves $clock_drive_leaves_max 1e9] {
            set driver [new_cell [cell_for_load $clock_drive_cells [leaves_load $chunk $tap_x $tap_y]] \
                clk_drive_$drive_index $tap_x $tap_y]
            lappend drivers $driver
            set driver_net [new_net clk_drive_$drive_index]
            connect $driver Y $driver_net
            foreach leaf $chunk { connect [lindex $leaf 3] A $driver_net }
            lappend tree_cells $driver
            incr drive_index
        }
        foreach chunk [chunks $drivers $clock_drive_gates_max] {
            set net [pre_driver $tap_x $tap_y $tap_net]
            foreach driver $chunk { connect $driver A $net }
        }
    }
    incr tap_index
}
puts "cts: [llength $branch_groups] branches, $tap_index taps, $pre_index drivers before gates and drivers, $drive_index drivers, $leaf_index leaf buffers"

# ---- balance --------------------------------------------------------------

# The leaf level and the gate level are balanced by size. With the tree's
# nets estimated, each gate or driver, and then each leaf buffer, takes the
# size from its list whose output arrival lies nearest to the level's target,
# the latest arrival that the fastest size of every cell reaches (98th
# percentile).
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [sta::db_to_sta_pin $iterm] }
    }
}

# Latest arrival and largest slew, in ps, at the cell's output or, with
# sinks set, at the register and SRAM clock pins below it.
proc cell_timing {inst sinks} {
    set pin [output_pin $inst]
    if {!$sinks} {
        return [list [expr {[$pin arrival rise max] * 1e12}] [expr {[$pin slew rise max] * 1e12}]]
    }
    set arrival 0.0
    set slew 0.0
    set pending [list [[ord::get_db_block] findInst [$inst getName]]]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set load_inst [$load getInst]
                if {[string match clk_* [$load_inst getName]] || [string match ICG* [[$load_inst getMaster] getName]]} {
                    lappend pending $load_inst
                    continue
                }
                set load_pin [sta::db_to_sta_pin $load]
                set arrival [expr {max($arrival, [$load_pin arrival rise max] * 1e12)}]
                set slew [expr {max($slew, [$load_pin slew rise max] * 1e12)}]
            }
        }
    }
    list $arrival $slew
}

# Each cell takes the size whose latest pin below lies latest without
# passing the target, or, if every size passes it, the fastest.
proc balance_level {cells sizes target} {
    foreach inst $cells {
        set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]
        set size_list [dict get $sizes $kind]
        set best {}
        set fastest {}
        foreach size $size_list {
            $inst swapMaster [[ord::get_db] findMaster $size]
            lassign [cell_timing $inst 1] arrival slew
            if {$fastest eq "" || $arrival < $fastest_arrival} {
                set fastest $size
                set fastest_arrival $arrival
            }
            # A size whose slew at SS passes the limit is left out.
            if {$slew > $::clock_balance_slew_max} continue
            if {$arrival <= $target && ($best eq "" || $arrival > $best_arrival)} {
                set best $size
                set best_arrival $arrival
            }
        }
        if {$best eq ""} { set best $fastest }
        $inst swapMaster [[ord::get_db] findMaster $best]
    }
}

# Output arrival at SS of each level of the tree, in ps.
proc level_report {} {
    set levels [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^clk_(root|trunk|half|branch|tap|pre|drive|leaf)} $name -> level]} {
        } elseif {[string match ICG* $master]} {
            set level gate
        } else continue
        dict lappend levels $level [expr {[[output_pin $inst] arrival rise max] * 1e12}]
    }
    foreach level {root trunk half branch tap pre gate drive leaf} {
        if {![dict exists $levels $level]} continue
        set times [lsort -real [dict get $levels $level]]
        set sum 0.0
        foreach time $times { set sum [expr {$sum + $time}] }
        puts [format "cts: level %-6s %5d cells, output arrival %6.1f min %6.1f mean %6.1f max ps" $level \
            [llength $times] [lindex $times 0] [expr {$sum / [llength $times]}] [lindex $times end]]
    }
}

# The nets from the pin to the taps take the wide rule. The width table of M6
# and M7 has no double width (0.032, then 0.16 um), so they get 0.16 um with
# the 0.072 um spacing of that width.
foreach inst_name $trunk_buffers {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend wide_nets [$iterm getNet] }
    }
}
set wide_nets [lsort -unique $wide_nets]
create_ndr -name clock_wide -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $wide_nets { assign_ndr -ndr clock_wide -net [$net getName] }

# ---- ring clock -----------------------------------------------------------

# ring_clk reaches only the ring node. A buffer at the centre of the node's
# flops starts its tree there, since the builder may leave a small clock
# without one.
set ring_net [[$block findBTerm ring_clk] getNet]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [$ring_net getITerms] {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
lassign [place_buffer $clock_root_cell [list -net [$ring_net getName]] \
    [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] ring_clk_root] ring_root ring_root_net

detailed_placement

# ---- balance by size --------------------------------------------------------

# With the tree's nets estimated and the clock propagated, the gates and
# drivers are sized to one output arrival, then the leaf buffers.
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
clock_wire_models
# Top down, each level is sized to the latest register or SRAM pin below
# each cell: the drivers before small gates, then the gates and the drivers
# of the free sinks, then the leaf buffers, which are judged at their own
# pins' slew.
set branch_level {}
set tap_level  {}
set pre_level  {}
set gate_level {}
set leaf_level {}
set sram_leaves {}
foreach inst $tree_cells {
    set name [$inst getName]
    if {[string match clk_branch_* $name]} {
        lappend branch_level $inst
    } elseif {[string match clk_tap_* $name]} {
        lappend tap_level $inst
    } elseif {[string match clk_leaf_* $name]} {
        # An SRAM pin's leaf stays at its largest size for the pin's slew,
        # and the driver before it takes the delay.
        set sram 0
        foreach load [[output_net $name] getITerms] {
            if {![$load isOutputSignal] && [[[$load getInst] getMaster] isBlock]} { set sram 1 }
        }
        if {!$sram} { lappend leaf_level $inst } else { lappend sram_leaves $inst }
    } elseif {[string match clk_pre_* $name]} {
        lappend pre_level $inst
    } elseif {[string match clk_drive_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_level $inst
    }
}
# The target is the latest sink with every cell of the three levels at its
# fastest size (clock_balance_quantile of the sinks, so that a few slow
# ones do not set it).
foreach inst [concat $branch_level $tap_level $pre_level $gate_level $leaf_level $sram_leaves] {
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]
    set size_list [dict get [dict create gate $clock_gate_sizes buffer $clock_leaf_sizes] $kind]
    $inst swapMaster [[ord::get_db] findMaster [lindex $size_list end]]
}
set latest {}
foreach inst [concat $leaf_level $sram_leaves] { lappend latest [list [lindex [cell_timing $inst 1] 0] $inst] }
set latest [lsort -real -index 0 $latest]
set target [lindex $latest [expr {int($clock_balance_quantile * ([llength $latest] - 1))}] 0]
puts [format "cts: balance target %.1f ps at the sinks (latest %.1f ps, fastest sizes)" $target [lindex $latest end 0]]
foreach entry [lrange $latest end-9 end] {
    lassign $entry time inst
    set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    puts [format "cts:   slow leaf %s %.1f ps behind %s" [$inst getName] $time [$driver getName]]
}
# The upper levels aim clock_balance_margin early, since the sizes chosen
# below them change their loads; the leaf level then takes the last step.
# Two rounds settle the interaction between the levels.
# After the first round, a gate on a tap whose latest register is still more
# than clock_pad_early before the target gets a driver ahead of it, as the
# small gates have.
for {set round 0} {$round < 2} {incr round} {
    balance_level $branch_level [dict create buffer $clock_tap_sizes] [expr {$target - $clock_balance_margin}]
    balance_level $tap_level [dict create buffer $clock_tap_sizes] [expr {$target - $clock_balance_margin}]
    balance_level $pre_level [dict create buffer $clock_drive_sizes] [expr {$target - $clock_balance_margin}]
    balance_level $gate_level [dict create gate $clock_gate_sizes buffer $clock_drive_sizes] [expr {$target - $clock_balance_margin}]
    balance_level $leaf_level [dict create buffer $clock_leaf_sizes] $target
    if {$round > 0} break
    set padded 0
    foreach inst $gate_level {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock_in [$inst findITerm CLK]
        set feed [[[$clock_in getNet] getFirstOutput] getInst]
        if {![string match clk_tap_* [$feed getName]]} continue
        if {[lindex [cell_timing $inst 1] 0] > $target - $clock_pad_early} continue
        lassign [iterm_location $clock_in] x y
        set net [pre_driver [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$clock_in getNet]]
        connect $inst CLK $net
        lappend pre_level [lindex $tree_cells end]
        incr padded
    }
    puts "cts: $padded early gates get a driver"
    detailed_placement
    estimate_parasitics -placement
    clock_wire_models
}
clock_room
detailed_placement
estimate_parasitics -placement
clock_wire_models
level_report

# Repairs leave the buffers placed by hand and the nets between them as they are.
foreach inst $trunk_buffers { set_dont_touch $inst }
foreach inst $tree_cells { set_dont_touch [sta::db_inst_to_sta $inst] }
foreach net $wide_nets { set_dont_touch [$net getName] }

# ---- ring clock tree ------------------------------------------------------

# The builder builds only below the ring clock's root buffer. The core clock
# is complete down to its leaf buffers.
build_clock_tree \
    -clk_nets [$ring_root_net getName] \
    -buf_list $clock_tree_cells \
    -root_buf [lindex $clock_tree_cells end] \
    -apply_ndr none
report_cts -out_file $out_dir/cts.rpt

# The tree is balanced by construction and by the sizes chosen above. Timing
# repair would otherwise size clock gates and leaf buffers down or buffer the
# gates' nets, which spreads the late end of the tree, so every cell and net
# of the clock network is kept.
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
set clock_cells 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match SDF* $master]} continue
        set_dont_touch [sta::db_inst_to_sta $inst]
        incr clock_cells
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend pending [$output getNet]
                set_dont_touch [[$output getNet] getName]
            }
        }
    }
}
puts "cts: $clock_cells clock cells kept"

# ---- timing repair --------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the tree
# has just set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# scan_en is held at 0 by the functional constraints, and repairs pass over
# a constant net. Left free here, its tree gets the slew repair that shift
# mode needs at the scan flops' SE pins.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
clock_wire_models
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- reports --------------------------------------------------------------

estimate_parasitics -placement
clock_wire_models
stage_report cts $out_dir

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
