# ---------------------------------------------------------------------------
# grid.tcl : power grid on M8 and M9 over the cell rails
# ---------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)

# ---- supply nets ----------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid ------------------------------------------------------------

# The M9 straps are the block's supply pins. Narrow M5 straps lift the rails,
# since the grid repair finds no way up from M2 to the parallel M8 straps.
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
# The via stacks from M5 are as tall as the M8 straps; the check below holds
# their M6 pads within the layer's width rule.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch $grid_cut_pitch
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $grid_cut_pitch

# ---- macro grid -----------------------------------------------------------

# The macros' supply pins are M4 bars across their width. Short M5 straps over
# each macro cross them and carry a via stack up to the M8 straps.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
    -halo [list $macro_halo_x $grid_macro_halo_y $macro_halo_x $grid_macro_halo_y]
add_pdn_stripe -grid macro_grid -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset 1.0 -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M8} -max_columns 2 -cut_pitch $grid_cut_pitch

pdngen

# ---- checks ---------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# M6 runs east-west, so a via stack's M6 pad is as wide as its height. The
# stage fails on any pad taller than the layer's rule allows.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pad_worst 0.0
set pad_over  0
foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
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

# Each M2 rail takes its current through the via stacks up to the M5 straps.
# A rail piece that starts beside a macro is fed from one side only, so its
# end may lie no further than one strap pitch from the nearest stack.
set end_worst 0.0
set end_over  0
foreach name {VDD VSS} {
    set rails {}
    set feeds [dict create]
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set layers {}
                foreach shape [$sbox getViaBoxes] {
                    lappend layers [[$shape getTechLayer] getName]
                }
                if {"M2" in $layers && "M3" in $layers} {
                    lassign [$sbox getViaXY] x y
                    dict lappend feeds $y $x
                }
            } elseif {[[$sbox getTechLayer] getName] eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                lappend rails [list $y [$sbox xMin] [$sbox xMax]]
            }
        }
    }
    foreach rail $rails {
        lassign $rail y x1 x2
        set xs {}
        if {[dict exists $feeds $y]} {
            foreach x [dict get $feeds $y] { if {$x >= $x1 && $x <= $x2} { lappend xs $x } }
        }
        if {[llength $xs] == 0} {
            set ends [expr {($x2 - $x1) / double($dbu)}]
        } else {
            set xs [lsort -integer $xs]
            set ends [expr {max([lindex $xs 0] - $x1, $x2 - [lindex $xs end]) / double($dbu)}]
        }
        if {$ends > $end_worst} { set end_worst $ends }
        if {$ends > $grid_rail_end_max} {
            incr end_over
            puts [format "grid: %s rail at y %.3f um (x %.2f to %.2f um) ends %.2f um from its nearest feed" \
                $name [expr {$y / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] $ends]
        }
    }
    puts [format "grid: %s, %d rail pieces, %d feeds" $name [llength $rails] [llength [concat {*}[dict values $feeds]]]]
}
puts [format "grid: rail ends up to %.2f um from a feed, %d over %.2f um" $end_worst $end_over $grid_rail_end_max]
if {$end_over > 0} { error "grid: $end_over rail ends further than $grid_rail_end_max um from a feed" }

write_db  $out_dir/grid.odb
write_def $out_dir/grid.def
