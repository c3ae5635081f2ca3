# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macro rows, pins and taps
# ---------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

# ---- design ---------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)

# ---- outline --------------------------------------------------------------

set site_width  0.054
set row_height  0.27
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---- macro queries --------------------------------------------------------

set block [ord::get_db_block]
set bank_macros {}
set pose_macros {}
set rhs_macros  {}
set map_macros  {}

# Bank macros lie under a u_bank instance whose generate index is the bank
# number. The other 256x128 macros hold the poses, and the narrower masters
# are used only by the RHS memory and the block map.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    # The netlist escapes the brackets of generate scopes.
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {\[(\d+)\][^\[]*u_bank.*\[(\d+)\]} $name -> bank macro]} {
        dict set bank_macros $bank $macro $inst
    } elseif {$master eq "fakeram_256x128"} {
        lappend pose_macros $inst
    } elseif {$master eq "fakeram_256x64"} {
        lappend rhs_macros $inst
    } elseif {$master eq "fakeram7_256x32"} {
        lappend map_macros $inst
    } else {
        error "floorplan: macro $name has no place in the plan"
    }
}

foreach {kind list count} [list pose $pose_macros 3 rhs $rhs_macros 3 map $map_macros 4] {
    if {[llength $list] != $count} { error "floorplan: found [llength $list] $kind macros, not $count" }
}
if {[dict size $bank_macros] != 12} { error "floorplan: found [dict size $bank_macros] banks, not 12" }

proc by_name {insts} { lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts }
set pose_macros [by_name $pose_macros]
set rhs_macros  [by_name $rhs_macros]
set map_macros  [by_name $map_macros]

# ---- bank positions -------------------------------------------------------

# Each list gives the banks of one group of a row from west to east.
set north_west_banks {0 1 2}
set north_east_banks {3 4 5}
set south_west_banks {6 7 8}
set south_east_banks {9 10 11}

proc bank_columns {banks} {
    global bank_macros
    set columns {}
    foreach bank $banks {
        foreach macro {0 1 2} { lappend columns [list [dict get $bank_macros $bank $macro]] }
    }
    return $columns
}

# The 256x64 and 256x32 macros stand two high. A block-map macro fills the
# space under the third RHS macro, so no pocket of short rows is left there.
set gap_columns [list \
    [list [lindex $pose_macros 0]] [list [lindex $pose_macros 1]] [list [lindex $pose_macros 2]] \
    [lrange $rhs_macros 0 1] [list [lindex $rhs_macros 2] [lindex $map_macros 0]] \
    [lrange $map_macros 1 2] [lrange $map_macros 3 3]]

# ---- macro placement ------------------------------------------------------

# Pins sit on the west edge near the top in R0. The north row flips them to the
# bottom (MX, R180) and the south row keeps them at the top (R0, MY), so clock
# and address face the centre band. Columns alternate east and west facing, so
# each pair of pin edges shares one channel and the backs abut.
proc column_width {column} {
    set width 0
    foreach inst $column { set width [expr {max($width, [[$inst getMaster] getWidth])}] }
    return [expr {$width / 1000.0}]
}

proc group_width {columns} {
    global pin_channel
    set width 0.0
    for {set i 0} {$i < [llength $columns]} {incr i} {
        set width [expr {$width + [column_width [lindex $columns $i]]}]
        if {$i % 2 == 0 && $i + 1 < [llength $columns]} { set width [expr {$width + $pin_channel}] }
    }
    return $width
}

proc place_group {row columns first_facing x_start} {
    global pin_channel core_top core_bottom stack_gap
    set orient_of [dict create north {east R180 west MX} south {east MY west R0}]
    set facing $first_facing
    set x $x_start
    for {set i 0} {$i < [llength $columns]} {incr i} {
        set column [lindex $columns $i]
        set y [expr {$row eq "north" ? $core_top : $core_bottom}]
        foreach inst $column {
            set width  [expr {[[$inst getMaster] getWidth] / 1000.0}]
            set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
            if {$row eq "north"} { set y [expr {$y - $height}] }
            set x_inst [expr {$facing eq "east" ? $x + [column_width $column] - $width : $x}]
            place_macro -macro_name [$inst getName] -location [list $x_inst $y] \
                -orientation [dict get $orient_of $row $facing] -exact
            if {$row eq "south"} { set y [expr {$y + $height}] }
            # Stacked macros stand apart by a few M4 pitches. Abutted, wires into
            # pins at the shared edge broke the M4 spacing to the other macro.
            set y [expr {$row eq "north" ? $y - $stack_gap : $y + $stack_gap}]
        }
        set x [expr {$x + [column_width $column]}]
        if {$facing eq "east"} { set x [expr {$x + $pin_channel}] }
        set facing [expr {$facing eq "east" ? "west" : "east"}]
    }
}

set north_west [bank_columns $north_west_banks]
set north_east [bank_columns $north_east_banks]
set south_west [bank_columns $south_west_banks]
set south_east [bank_columns $south_east_banks]

# The west groups face east at their inner end and the east groups face west,
# so the last macro of each group opens onto the cells of the gap.
set north_west_end   [expr {$core_left + [group_width $north_west]}]
set north_east_start [expr {$core_right - [group_width $north_east]}]
set gap_start        [expr {($north_west_end + $north_east_start - [group_width $gap_columns]) / 2}]
place_group north $north_west  east $core_left
place_group north $gap_columns east [expr {round($gap_start * 1000) / 1000.0}]
place_group north $north_east  west $north_east_start

# The south row starts east of the corner pocket, which holds the clock root buffer.
set south_west_start [expr {$core_left + $corner_pocket}]
set south_west_end   [expr {$south_west_start + [group_width $south_west]}]
set south_east_start [expr {$core_right - [group_width $south_east]}]
place_group south $south_west east $south_west_start
place_group south $south_east west $south_east_start

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ---- rows and taps --------------------------------------------------------

# Rows beside the macros are cut back by the halo, and no piece under 14 um
# stays, because such pieces get no tap.
tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y \
    -row_min_width  $row_min_width

# ---- corner pocket --------------------------------------------------------

# A soft blockage keeps the placer's logic out of the pocket, so the clock
# root buffer finds room there when the tree is built.
set dbu [$block getDbUnitsPerMicron]
set pocket [odb::dbBlockage_create $block \
    [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round(($south_west_start - $macro_halo_x) * $dbu)}] [expr {round(($core_bottom + 84.0) * $dbu)}]]
$pocket setSoft

# ---- pins -----------------------------------------------------------------

set die_top    [expr {$core_top + $core_margin}]
set middle     [expr {$die_top / 2}]
set ring_span  20.0
set scan_span  25.0
set gap_left   [expr {$south_west_end + $macro_halo_x}]
set gap_right  [expr {$south_east_start - $macro_halo_x}]

proc edge_region {edge low high} { format %s:%.3f-%.3f $edge $low $high }

# The clock enters in the corner pocket.
place_pin -pin_name clk -layer $pin_layer_vertical \
    -location [list [expr {$core_left + $corner_pocket / 2}] 0] -force_to_die_boundary

# The AXI manager's pins fill the middle of the south gap, with scan input,
# enable and reset on its west flank and scan output on its east flank.
set_io_pin_constraint -pin_names [get_ports {m_axi_* irq_done irq_error}] \
    -region [edge_region bottom [expr {$gap_left + $scan_span}] [expr {$gap_right - $scan_span}]]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_en rst_n}] \
    -region [edge_region bottom $gap_left [expr {$gap_left + $scan_span}]]
set_io_pin_constraint -pin_names [get_ports scan_out*] \
    -region [edge_region bottom [expr {$gap_right - $scan_span}] $gap_right]

# The ring crosses the band from west to east at mid-height.
set_io_pin_constraint -pin_names [get_ports {ring_in_* ring_clk ring_rst_n}] \
    -region [edge_region left [expr {$middle - $ring_span}] [expr {$middle + $ring_span}]]
set_io_pin_constraint -pin_names [get_ports ring_out_*] \
    -region [edge_region right [expr {$middle - $ring_span}] [expr {$middle + $ring_span}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ---- reports --------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area  [expr {$core_width * $core_height}]
set die_width  [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
set report [open $out_dir/floorplan.rpt w]
puts $report [format "die_um         %.2f x %.2f" $die_width $die_height]
puts $report [format "die_area_um2   %.1f" [expr {$die_width * $die_height}]]
puts $report [format "core_um        %.2f x %.2f" $core_width $core_height]
puts $report [format "core_area_um2  %.1f" $core_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "cell_area_um2  %.1f" $cell_area]
puts $report [format "utilization    %.1f" [expr {100 * ($macro_area + $cell_area) / $core_area}]]
close $report

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
