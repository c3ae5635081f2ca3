# ---------------------------------------------------------------------------
# clock_balance.tcl : sizes of the clock tree's lower levels, balanced on the
#                     routed design's extraction at SS
# ---------------------------------------------------------------------------

# The tree from the sink locations is sized on an estimate of its nets at the
# clock tree stage. The routed nets differ from it by 20 to 50 ps on the long
# clock nets (run 18), and a leaf sized small on the estimate to wait for the
# latest sinks came out latest itself. Here the drivers, gates and leaf
# buffers below the taps are sized again on the routed parasitics, into one
# window of arrival at SS, and their nets are routed again.

source flow/settings.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)
source flow/nets.tcl
set out_dir $::env(STAGE_DIR)

# ---- design ---------------------------------------------------------------

# One corner, since the timer's arrival of a pin spans every corner loaded.
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_db $::env(STAGE_INPUT)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $clock_trunk_layers
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# The routed design's own extraction, as written by the routing stage.
read_spef $::env(STAGE_SPEF)

set block [ord::get_db_block]

# ---- sinks ----------------------------------------------------------------

# Every register and SRAM clock pin of clk, as in the clock report, at its
# arrival midway between early and late.
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sinks [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/clk] }
}

proc mid_arrival {pin} {
    expr {([$pin arrival rise max] + [$pin arrival rise min]) * 0.5e12}
}

proc spread {tag} {
    global sinks
    set times [lsort -real [lmap pin $sinks { mid_arrival $pin }]]
    set count [llength $times]
    set line [format "balance: %-8s" $tag]
    foreach quantile {0 0.01 0.05 0.5 0.95 0.99 1} {
        append line [format "  %s %.1f" $quantile [lindex $times [expr {min($count - 1, int($quantile * $count))}]]]
    }
    puts "$line ps"
    list [lindex $times 0] [lindex $times end]
}

# Earliest and latest arrival and largest slew, in ps, at the sinks below a
# cell of the tree.
proc below {inst} {
    set early 1e9
    set late 0.0
    set slew 0.0
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set load_inst [$load getInst]
                set master [[$load_inst getMaster] getName]
                if {[string match BUF* $master] || [string match ICG* $master]} {
                    lappend pending $load_inst
                    continue
                }
                set pin [sta::db_to_sta_pin $load]
                set time [mid_arrival $pin]
                set early [expr {min($early, $time)}]
                set late [expr {max($late, $time)}]
                set slew [expr {max($slew, [$pin slew rise max] * 1e12)}]
            }
        }
    }
    list $early $late $slew
}

# ---- sizing ---------------------------------------------------------------

# Each cell takes the size that brings the sinks below it furthest into the
# window, a late miss counting three times an early one; a size whose slew
# at a sink passes the limit is left out, and the present size wins a tie.
set window_late  $clock_balance_late
set window_early [expr {$clock_balance_late - $clock_balance_window}]

# A size is taken only where it fits in the free space to the right of the
# cell, with its origin kept, so that no other cell moves and only the
# resized cells' own nets are routed again. Resized and moved freely, the
# cells of one layout needed 1,082 nets routed again and the router did not
# close on them (1,288 markers, then more with each round).
proc free_width {block} {
    # The rows are of one height, so an obstacle's rows follow from its edges.
    set by_row [dict create]
    set base 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set by_row [$box yMin] [list [$box xMax]]
        set base [expr {min($base, [$box yMin])}]
        set height [$box dy]
    }
    set base [expr {int($base)}]
    set boxes {}
    # A macro keeps its halo free, so it stands as wide as its halo.
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
        lappend boxes [list {*}$edges [$inst getName]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
    }
    foreach entry $boxes {
        lassign $entry x0 y0 x1 y1 name
        set first [expr {max(0, ($y0 - $base) / $height)}]
        set last  [expr {($y1 - $base - 1) / $height}]
        for {set index $first} {$index <= $last} {incr index} {
            set edge [expr {$base + $index * $height}]
            if {[dict exists $by_row $edge]} { dict lappend by_row $edge [list $x0 $name] }
        }
    }
    return $by_row
}

proc room {inst} {
    global row_obstacles
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    if {![dict exists $row_obstacles $y0]} { return [$box dx] }
    set entries [dict get $row_obstacles $y0]
    set limit [lindex $entries 0]
    foreach entry [lrange $entries 1 end] {
        lassign $entry x name
        if {$x > $x0 && $x < $limit && $name ne [$inst getName]} { set limit $x }
    }
    expr {$limit - $x0}
}

proc fit {inst sizes} {
    global window_late window_early clock_balance_slew_max
    set present [[$inst getMaster] getName]
    set width_max [room $inst]
    set best {}
    foreach size $sizes {
        set master [[ord::get_db] findMaster $size]
        if {[$master getWidth] > $width_max && $size ne $present} continue
        $inst swapMaster $master
        lassign [below $inst] early late slew
        if {$slew > $clock_balance_slew_max} {
            set cost [expr {1e6 + $late}]
        } else {
            set cost [expr {3.0 * max(0.0, $late - $window_late) + max(0.0, $window_early - $early)}]
        }
        if {$best eq "" || $cost < $best_cost - 1e-6 || (abs($cost - $best_cost) <= 1e-6 && $size eq $present)} {
            set best $size
            set best_cost $cost
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    expr {$best ne $present}
}

# The levels below the taps, by the names that the tree stage gives them,
# top down. The branches and taps keep their sizes: a new size moves the
# input pin, and the long wide net that feeds it is then routed again. Done
# so on one layout, the net from the centre came back with 89 um on M4
# against 22 and reached the far branches 35 to 40 ps later.
set levels [dict create pre {} gate {} drive {} leaf {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_(pre|drive|leaf)_} $name -> level]} {
        dict lappend levels $level $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend levels gate $inst
    }
}
set sizes [dict create \
    pre   $clock_drive_sizes \
    gate  $clock_gate_sizes \
    drive $clock_drive_sizes \
    leaf  $clock_leaf_sizes]

proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

remove_fillers
set row_obstacles [free_width $block]
set before [cell_snapshot $block]
lassign [spread routed] routed_early routed_late
puts [format "balance: window %.1f to %.1f ps at SS" $window_early $window_late]

# The global router follows the resizing from here on, so that the nets of
# the resized cells get new guides, as in the ECO stage.
global_route -start_incremental
foreach inst [concat {*}[dict values $levels]] { $inst setDoNotTouch 0 }
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    foreach level {pre gate drive leaf} {
        set changed 0
        foreach inst [dict get $levels $level] { incr changed [fit $inst [dict get $sizes $level]] }
        puts "balance: round $round, level $level, $changed of [llength [dict get $levels $level]] cells resized"
    }
    spread "round $round"
}
foreach inst [concat {*}[dict values $levels]] { $inst setDoNotTouch 1 }

# ---- routing again --------------------------------------------------------

# Unchanged cells are locked, so that legalisation moves only the resized
# cells and their neighbours stay. The nets of every resized or moved cell
# lose their wires and are routed again.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    lassign [dict get $before $name] master x y
    if {$master eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
set changed_nets [dict create]
set resized 0
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    lassign [dict get $before [$inst getName]] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
        incr moved
    } else continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed_nets [$net getName] $net }
    }
}

# A cell that grows, or changes its pins, can meet the M1 and M2 wires of
# other nets that crossed its sites. Those nets are routed again too, and
# each is touched, by taking one pin off and on again, so that the global
# router gives it new guides.
set bucket 5000
set regions [dict create]
foreach inst [$block getInsts] {
    lassign [dict get $before [$inst getName]] master x y
    if {$master eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
            dict lappend regions $bx,$by $region
        }
    }
}
set crossing [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $changed_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    set hit 0
    while {!$hit && [$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] ni {M1 M2}} continue
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bucket}]} {!$hit && $bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {!$hit && $by <= $y1 / $bucket} {incr by} {
                if {![dict exists $regions $bx,$by]} continue
                foreach region [dict get $regions $bx,$by] {
                    lassign $region rx0 ry0 rx1 ry1
                    if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} { set hit 1; break }
                }
            }
        }
    }
    if {$hit} { dict set crossing [$net getName] $net }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
dict for {name net} $crossing {
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $held 0]
        $net setDoNotTouch [lindex $held 1]
    }
}
puts "balance: $resized cells resized, $moved moved, [dict size $changed_nets] nets of theirs and\
    [dict size $crossing] crossing nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer    [lindex $signal_layers 1] \
    -verbose 1
reroute_markers $out_dir/drc.rpt 3

# ---- fill -----------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---- outputs --------------------------------------------------------------

write_db  $out_dir/balance.odb
write_def $out_dir/balance.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/balance.spef
read_spef $out_dir/balance.spef
spread rerouted
