# ---------------------------------------------------------------------------
# grid.tcl : power grid on M8 and M9 over the cell rails
# ---------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- supply nets ----------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---- grid -----------------------------------------------------------------

# The grid is built by one procedure, so that it can be built again with a
# narrower halo round the macros that cut a strap short of a rail end.
proc build_grid {near} {
    global rail_strap_width grid_strap_pitch grid_m8_width grid_m8_pitch grid_strap_width \
        grid_cut_pitch macro_halo_x macro_halo_y grid_macro_halo_near macro_strap_width macro_strap_pitch

    set_voltage_domain -name CORE -power VDD -ground VSS

    # The M9 straps are the block's supply pins. Narrow M5 straps lift the
    # rails, since the grid repair finds no way up from M2 to the parallel M8
    # straps.
    define_pdn_grid -name core_grid -voltage_domains CORE -pins M9 -starts_with POWER
    add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core_grid -layer M5 -width $rail_strap_width -pitch $grid_strap_pitch \
        -offset [expr {$grid_strap_pitch / 4}] -spacing [expr {$grid_strap_pitch / 2 - $rail_strap_width}]
    add_pdn_stripe -grid core_grid -layer M8 -width $grid_m8_width -pitch $grid_m8_pitch \
        -offset [expr {$grid_m8_pitch / 4}] -spacing [expr {$grid_m8_pitch / 2 - $grid_m8_width}]
    add_pdn_stripe -grid core_grid -layer M9 -width $grid_strap_width -pitch $grid_strap_pitch \
        -offset [expr {$grid_strap_pitch / 4}] -spacing [expr {$grid_strap_pitch / 2 - $grid_strap_width}]

    add_pdn_connect -grid core_grid -layers {M1 M2}
    add_pdn_connect -grid core_grid -layers {M2 M5}
    # The via stacks from M5 are as tall as the M8 straps; the check below
    # holds their M6 pads within the layer's width rule.
    add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch $grid_cut_pitch
    add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $grid_cut_pitch

    # The macros' supply pins are M4 bars across their width. Short M5 straps
    # over each macro cross them and carry a via stack up to the M8 straps.
    # The grid's halo is the placement halo, except round the macros listed
    # in near, whose halo would stop a core strap short of a rail.
    # A later macro grid replaces the default one for its instances.
    define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
        -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
    set grids macro_grid
    if {[llength $near] > 0} {
        define_pdn_grid -name macro_grid_near -voltage_domains CORE -macro -instances $near \
            -halo [list $macro_halo_x $grid_macro_halo_near $macro_halo_x $grid_macro_halo_near]
        lappend grids macro_grid_near
    }
    foreach grid $grids {
        add_pdn_stripe -grid $grid -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
            -offset 1.0 -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
        add_pdn_connect -grid $grid -layers {M4 M5}
        add_pdn_connect -grid $grid -layers {M5 M8} -max_columns 2 -cut_pitch $grid_cut_pitch
    }

    pdngen
}

# Each M2 rail takes its current through the via stacks up to the M5 straps.
# A rail piece that starts beside a macro is fed from one side only, so its
# end may lie no further than one strap pitch from the nearest stack. The
# procedure returns each rail end beyond that as {net y x_end distance}.
proc rail_ends_over {} {
    global grid_rail_end_max
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set over {}
    foreach name {VDD VSS} {
        set rails {}
        set feeds [dict create]
        foreach swire [[$block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set layers {}
                    foreach shape [$sbox getViaBoxes] { lappend layers [[$shape getTechLayer] getName] }
                    if {"M2" in $layers && "M3" in $layers} {
                        lassign [$sbox getViaXY] x y
                        dict lappend feeds $y $x
                    }
                } elseif {[[$sbox getTechLayer] getName] eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails [list [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMin] [$sbox xMax]]
                }
            }
        }
        set worst 0.0
        foreach rail $rails {
            lassign $rail y x1 x2
            set xs {}
            if {[dict exists $feeds $y]} {
                foreach x [dict get $feeds $y] { if {$x >= $x1 && $x <= $x2} { lappend xs $x } }
            }
            if {[llength $xs] == 0} {
                set ends [list [list $x1 $x2 [expr {$x2 - $x1}]]]
            } else {
                set xs [lsort -integer $xs]
                set ends [list [list $x1 [lindex $xs 0] [expr {[lindex $xs 0] - $x1}]] \
                               [list $x2 [lindex $xs end] [expr {$x2 - [lindex $xs end]}]]]
            }
            foreach end $ends {
                lassign $end x feed distance
                set distance [expr {$distance / double($dbu)}]
                if {$distance > $worst} { set worst $distance }
                if {$distance > $grid_rail_end_max} {
                    lappend over [list $name [expr {$y / double($dbu)}] [expr {$x / double($dbu)}] \
                        [expr {$feed / double($dbu)}] $distance]
                }
            }
        }
        puts [format "grid: %s, %d rail pieces, %d feeds, rail ends up to %.2f um from a feed" \
            $name [llength $rails] [llength [concat {*}[dict values $feeds]]] $worst]
    }
    return $over
}

# The macros beside a rail, between its end and its nearest feed, whose halo
# cut the straps there short of it.
proc macros_at {ends} {
    global macro_halo_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found [dict create]
    foreach end $ends {
        lassign $end name y x feed distance
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set bx1 [expr {[$box xMin] / double($dbu)}]
            set bx2 [expr {[$box xMax] / double($dbu)}]
            if {$bx2 < min($x, $feed) || $bx1 > max($x, $feed)} continue
            set by1 [expr {[$box yMin] / double($dbu)}]
            set by2 [expr {[$box yMax] / double($dbu)}]
            if {abs($by1 - $y) <= $macro_halo_y + 0.5 || abs($y - $by2) <= $macro_halo_y + 0.5} {
                # The grid takes a regular expression of the name, in which
                # brackets and escapes match any character.
                dict set found "^[string map {\[ . \] . \\ .} [$inst getName]]\$" 1
            }
        }
    }
    return [dict keys $found]
}

build_grid {}
set over [rail_ends_over]
if {[llength $over] > 0} {
    foreach end $over {
        puts [format "grid: %s rail at y %.3f um ends at x %.2f um, its nearest feed at x %.2f um, %.2f um away" {*}$end]
    }
    set near [macros_at $over]
    puts "grid: built again with a halo of $grid_macro_halo_near um in y round [join $near {, }]"
    pdngen -ripup
    pdngen -reset
    build_grid $near
    set over [rail_ends_over]
}

# ---- checks ---------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# M6 runs east-west, so a via stack's M6 pad is as wide as its height. The
# stage fails on any pad taller than the layer's rule allows.
set pad_worst 0.0
set pad_over  0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            foreach shape [$sbox getViaBoxes] {
                if {[[$shape getTechLayer] getName] ne "M6"} continue
                set height [expr {([$shape yMax] - [$shape yMin]) / double($dbu)}]
                if {$height > $pad_worst} { set pad_worst $height }
                if {$height > $grid_m6_pad_max} { incr pad_over }
            }
        }
    }
}
puts [format "grid: M6 pads up to %.3f um, %d over %.2f um" $pad_worst $pad_over $grid_m6_pad_max]
if {$pad_over > 0} { error "grid: $pad_over M6 pads wider than $grid_m6_pad_max um" }

puts [format "grid: %d rail ends further than %.2f um from a feed" [llength $over] $grid_rail_end_max]
if {[llength $over] > 0} { error "grid: [llength $over] rail ends further than $grid_rail_end_max um from a feed" }

write_db  $out_dir/grid.odb
write_def $out_dir/grid.def
