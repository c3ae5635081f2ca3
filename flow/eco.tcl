# ---------------------------------------------------------------------------
# eco.tcl : hold repair on the routed database
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)
source flow/nets.tcl
set out_dir $::env(STAGE_DIR)

# ---- design ---------------------------------------------------------------

define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner fast $lib }
read_db $::env(STAGE_INPUT)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $clock_trunk_layers

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# The routed design's own extraction, as written by the routing stage.
read_spef $::env(STAGE_SPEF)

# ---- repair ---------------------------------------------------------------

remove_fillers

set block [ord::get_db_block]

proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc changed_cell {inst before} {
    set name [$inst getName]
    if {![dict exists $before $name]} { return added }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} { return resized }
    if {[list $x $y] ne [$inst getLocation]} { return moved }
    return ""
}

# Unchanged cells are locked, so that legalisation moves only the cells that
# the repairs added, resized or moved. The nets of those cells lose their
# wires and are routed again.
proc route_changes {block before round} {
    global out_dir signal_layers
    foreach inst [$block getInsts] {
        if {[changed_cell $inst $before] eq "" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement

    set changed_nets [dict create]
    set changes [dict create added 0 resized 0 moved 0]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        set change [changed_cell $inst $before]
        if {$change eq ""} continue
        dict incr changes $change
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed_nets [$net getName] $net }
        }
    }
    dict for {name net} $changed_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {$round > 1} { hold_length $net }
    }
    puts "eco round $round: [dict get $changes added] cells added, [dict get $changes resized] resized,\
        [dict get $changes moved] moved, [dict size $changed_nets] nets to route again"

    global_route -end_incremental -congestion_report_file $out_dir/congestion_$round.rpt
    detailed_route -output_drc $out_dir/drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer    [lindex $signal_layers 1] \
        -verbose 1
}

# round 1: slew, setup, hold
set before [cell_snapshot $block]
global_route -start_incremental

# Slew misses left by the route stage's estimate are mended first.
repair_design

# Setup is mended by sizing alone, since new buffers would need room that the
# hold repair needs more. Both margins cover the difference between the
# extraction after the repair and this one (setup lost 15 ps on R13 from the
# route stage's estimate), and hold also that to sign-off's at the fast
# corner (5.4 ps on R9).
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
route_changes $block $before 1

# later rounds: slew and setup on the rerouted nets
# Nets routed again can detour around the congested centre band and break the
# slew limit (R14: a 48 um net routed 223 um long, 744.9 ps). Those are found
# in the new extraction and mended again, with setup by sizing alone, until a
# round leaves none or the rounds run out.
for {set round 2} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out_dir/round_[expr {$round - 1}].spef
    read_spef $out_dir/round_[expr {$round - 1}].spef
    set slew_misses [sta::max_slew_violation_count]
    set setup_slack [sta::worst_slack -max -corner slow]
    puts "eco round $round: $slew_misses slew misses, worst setup [format %.1f $setup_slack] ps after round [expr {$round - 1}]"
    if {$slew_misses == 0 && $setup_slack >= 0.0} break
    set before [cell_snapshot $block]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
    route_changes $block $before $round
}

# ---- clock skew trim ------------------------------------------------------

# Routing spreads the tree's arrivals beyond the tree stage's estimate (R19:
# 28.2 ps of skew at SS at the tree stage, 67.5 ps routed, where two flops of
# the AXI manager, each alone on a leaf buffer, arrived 7.5 ps before the
# window). A leaf buffer whose sinks all arrive early takes the next slower
# threshold flavor of the same cell, SLVT to LVT or LVT to RVT. The flavors
# share footprint and pins, so nothing is placed or routed again. Arrivals are
# taken at SS midway between the early and the late arrival, as the clock
# report takes them. A leaf is slowed only when it drives flops alone, its
# latest sink stays clock_trim_room before the latest sink of the block, and
# its flops keep the setup and hold slack of the settings.
# Window and margins of the trim, in ps: sinks more than clock_trim_skew before
# the latest are early; a slowed leaf keeps clock_trim_room before the latest
# sink, clock_trim_setup of setup slack on its flops' outputs and
# clock_trim_hold of hold slack on their inputs.
set clock_trim_skew   56.0
set clock_trim_room   15.0
set clock_trim_setup  25.0
set clock_trim_hold   20.0
set clock_trim_passes 2

proc slow_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco skew: no rising arrival of clk at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

proc pin_slack {pin kind} {
    set slack [get_property $pin $kind]
    if {![string is double -strict $slack]} { return 1e9 }
    return $slack
}

proc clock_sinks {block} {
    set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend sinks [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/clk] }
    }
    return $sinks
}

proc trim_clock_skew {block} {
    global clock_trim_skew clock_trim_room clock_trim_setup clock_trim_hold clock_trim_passes
    set slower {_SL _L _L _R}
    for {set pass 1} {$pass <= $clock_trim_passes + 1} {incr pass} {
        set arrivals [dict create]
        foreach pin [clock_sinks $block] { dict set arrivals [get_full_name $pin] [slow_arrival $pin] }
        set times  [dict values $arrivals]
        set latest [tcl::mathfunc::max {*}$times]
        set first  [tcl::mathfunc::min {*}$times]
        puts [format "eco skew: pass %d: sinks %.1f to %.1f ps at SS, skew %.1f ps" \
            $pass $first $latest [expr {$latest - $first}]]
        if {$pass > $clock_trim_passes || $latest - $first <= $clock_trim_skew} break

        # leaf buffers behind the early sinks
        set leaves [dict create]
        dict for {name time} $arrivals {
            if {$time >= $latest - $clock_trim_skew} continue
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { dict set leaves [[$iterm getInst] getName] $net }
            }
        }
        set slowed 0
        dict for {leaf net} $leaves {
            set inst   [$block findInst $leaf]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF[^_]*_ASAP7_75t)(_SL|_L)$} $master -> base flavor]} {
                puts "eco skew: $leaf ($master) has no slower flavor"
                continue
            }
            set fit 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set sink [$iterm getInst]
                set pin  [get_full_name [sta::db_inst_to_sta $sink]]/[[$iterm getMTerm] getName]
                if {![string match SDF* [[$sink getMaster] getName]] || ![dict exists $arrivals $pin] ||
                    [dict get $arrivals $pin] > $latest - $clock_trim_room} {
                    set fit 0
                    break
                }
                foreach other [$sink getITerms] {
                    if {[$other getNet] eq "NULL" || [$other isClocked]} continue
                    set sta_pin [sta::db_to_sta_pin $other]
                    if {[$other isOutputSignal] && [pin_slack $sta_pin slack_max] < $clock_trim_setup} { set fit 0 }
                    if {[$other isInputSignal] && [pin_slack $sta_pin slack_min] < $clock_trim_hold} { set fit 0 }
                }
                if {!$fit} break
            }
            if {!$fit} {
                puts "eco skew: $leaf left: it drives a cell other than a flop, or a flop lacks room or slack"
                continue
            }
            set next [dict get $slower $flavor]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster $base$next]
            $inst setDoNotTouch 1
            puts "eco skew: $leaf $master to $base$next"
            incr slowed
        }
        if {!$slowed} break
    }
}

trim_clock_skew $block

# ---- port buffers ---------------------------------------------------------

# An input port whose loads include a cell other than a buffer or an
# inverter, and an output port driven by such a cell, get a buffer of their
# own beside the pin, so that a buffer stands at each port that switches. The
# placement stage buffers the ports that meet logic gates and leaves those
# that meet only flops, which then have a buffer only where repair put one:
# on R17 rst_n still met its synchroniser's first flop directly. An input
# port whose farthest load lies more than port_buffer_reach from its pin gets
# one too: the hand-off timing model lumps the port net into one capacitance,
# and on R19 the ring inputs, whose buffers stood 110 um from the west edge,
# read up to 15.1 ps apart from the flat design at SS, while the AXI inputs,
# at most 92 um long, stayed within 6 ps. The clocks are built by the tree
# stages, and scan_en holds one value in each mode.
set port_buffer_reach 100.0

proc unbuffered_ports {block} {
    global port_buffer_reach
    set dbu [$block getDbUnitsPerMicron]
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[regexp {^(clk|ring_clk|scan_en)$} [$bterm getName]]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set far [expr {$input && (abs($x - $pin_x) + abs($y - $pin_y)) / $dbu > $port_buffer_reach}]
            if {$far || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

set ports [unbuffered_ports $block]
if {[llength $ports]} {
    set before [cell_snapshot $block]
    global_route -start_incremental
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    foreach bterm $ports {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        set name [$bterm getName]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] \
                -location [list $x $y] -buffer_name port_buffer]
        } else {
            set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports $name] \
                -location [list $x $y] -buffer_name port_buffer]
        }
        set_dont_touch $buffer
        puts "eco ports: $name buffered by [get_full_name $buffer]"
    }
    route_changes $block $before [expr {$eco_rounds + 1}]
}
set left [unbuffered_ports $block]
puts "eco ports: [llength $ports] ports buffered, [llength $left] left unbuffered"
if {[llength $left]} { error "eco: ports still without a buffer: [lmap bterm $left {$bterm getName}]" }

# ---- fill -----------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---- outputs --------------------------------------------------------------

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/eco.v

# ---- reports --------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
stage_report eco $out_dir
