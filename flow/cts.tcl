# ---------------------------------------------------------------------------
# cts.tcl : clock trunk, H-tree, leaf trees and timing repair
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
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
# steps of no more than clock_trunk_step.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y  [expr {$core_bottom + $clock_root_offset}]

lassign [place_buffer $clock_root_cell [list -net [$clock_net getName]] [list $pin_x $root_y] clk_root] \
    root_inst net
set trunk_buffers [list $root_inst]

set rise   [expr {$centre_y - $root_y}]
set length [expr {$rise + $centre_x - $pin_x}]
set steps  [expr {int(ceil($length / $clock_trunk_step))}]
for {set i 1} {$i <= $steps} {incr i} {
    set along [expr {$length * $i / $steps}]
    if {$along <= $rise} {
        set location [list $pin_x [expr {$root_y + $along}]]
    } else {
        set location [list [expr {$pin_x + $along - $rise}] $centre_y]
    }
    lassign [place_buffer $clock_trunk_cell [list -net [$net getName]] $location clk_trunk] inst net
    lappend trunk_buffers $inst
}
set centre_net $net

# ---- H-tree ---------------------------------------------------------------

# The centre buffer feeds one branch buffer in the middle of each half, and
# each of these one tap buffer in each quadrant, at a quarter of the band's
# height above and below the middle. The taps drive the leaf trees.
set band_height [expr {$core_height - 2 * 84.0}]
set tap_buffers {}
set tap_nets    {}
foreach {half branch_x} [list west [expr {$core_left + $core_width / 4}] east [expr {$core_left + 3 * $core_width / 4}]] {
    set loads {}
    foreach iterm [$centre_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_location $iterm] x y
        if {($x < $centre_x * $dbu) == ($half eq "west")} { lappend loads [sta::db_to_sta_pin $iterm] }
    }
    lassign [place_buffer $clock_trunk_cell [list -load_pins $loads] [list $branch_x $centre_y] clk_branch_$half] \
        inst half_net
    lappend trunk_buffers $inst

    foreach {row tap_y} [list south [expr {$centre_y - $band_height / 4}] north [expr {$centre_y + $band_height / 4}]] {
        set loads {}
        foreach iterm [$half_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [iterm_location $iterm] x y
            if {($y < $centre_y * $dbu) == ($row eq "south")} { lappend loads [sta::db_to_sta_pin $iterm] }
        }
        lassign [place_buffer $clock_trunk_cell [list -load_pins $loads] [list $branch_x $tap_y] clk_tap_${row}_$half] \
            inst tap_net
        lappend tap_buffers $inst
        lappend tap_nets $tap_net
    }
}

# The nets from the pin to the taps take the wide rule. The width table of M6
# and M7 has no double width (0.032, then 0.16 um), so they get 0.16 um with
# the 0.072 um spacing of that width. Clock nets that reach no register keep
# to M6 and M7.
set wide_nets {}
foreach inst_name [concat $trunk_buffers $tap_buffers] {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $inst_name in $tap_buffers} continue
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { dict set wide_nets [$net getName] 1 }
    }
}
set wide_nets [dict keys $wide_nets]
create_ndr -name clock_wide -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $wide_nets { assign_ndr -ndr clock_wide -net $net }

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
place_buffer $clock_root_cell [list -net [$ring_net getName]] \
    [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] ring_clk_root

# Repairs leave the buffers placed by hand and the nets between them as they are.
detailed_placement
foreach inst [concat $trunk_buffers $tap_buffers] { set_dont_touch $inst }
foreach net $wide_nets { set_dont_touch $net }

# ---- leaf trees -----------------------------------------------------------

# The builder starts from the clock ports and keeps the buffers placed by hand,
# so it builds below the taps and balances the trees behind the clock gates
# against the rest. Given the tap nets alone, it would leave the gated trees
# unbalanced.
build_clock_tree \
    -buf_list $clock_tree_cells \
    -root_buf [lindex $clock_tree_cells end] \
    -apply_ndr none
report_cts -out_file $out_dir/cts.rpt

# The tree is balanced with the sizes the builder chose. Timing repair would
# otherwise size clock gates and leaf buffers down, which spread the late
# end of the tree, so every cell of the clock network is kept.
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
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- reports --------------------------------------------------------------

estimate_parasitics -placement
stage_report cts $out_dir

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
