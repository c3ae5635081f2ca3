# ---------------------------------------------------------------------------
# handoff.tcl : parasitics, timing model and abstract of one corner
# ---------------------------------------------------------------------------

# ---- design ---------------------------------------------------------------

# One corner a session, since the timer mixes corners that are loaded together.
foreach lib [concat $::env(HANDOFF_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_db $::env(HANDOFF_DB)

set design  $::env(DESIGN_TOP)
set corner  $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set run_dir $out_dir/run
file mkdir $run_dir

# ---- parasitics -----------------------------------------------------------

# The kit has one set of extraction rules, so every corner's SPEF comes from
# the same rules, as in sign-off.
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $run_dir/${design}_$corner.spef
file rename -force $run_dir/${design}_$corner.spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef

# ---- constraints ----------------------------------------------------------

# The top drives the ports, so the copy that the model is timed with leaves
# out set_driving_cell. Otherwise the clock driver's delay enters every arc.
set sdc_copy $run_dir/func_$corner.sdc
set in  [open $::env(FUNC_SDC)]
set out [open $sdc_copy w]
foreach line [split [read -nonewline $in] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $out $line }
}
close $in
close $out

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# ---- timing model ---------------------------------------------------------

write_timing_model -library_name ${design}_$corner $run_dir/${design}_$corner.lib
file rename -force $run_dir/${design}_$corner.lib $out_dir/${design}_$corner.lib

# ---- abstract -------------------------------------------------------------

if {![info exists ::env(HANDOFF_LEF)]} { exit }

# The M8 straps become supply pin shapes beside the M9 ones, so that the top
# sees the whole grid above M7 as pins and nothing there as an obstruction.
set block [ord::get_db_block]
set grid_layers {M8}
foreach supply {VDD VSS} {
    set net   [$block findNet $supply]
    set bterm [$block findBTerm $supply]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $grid_layers} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

write_abstract_lef -bloat_occupied_layers $run_dir/$design.lef

# Obstructions are kept on the signal layers only. The writer also blocks
# the implant layers and the grid layers, which would cover the supply pins.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set in  [open $run_dir/$design.lef]
set out [open $::env(HANDOFF_LEF) w]
set in_obstruction 0
set keep 1
foreach line [split [read -nonewline $in] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0; set keep 1 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $signal_layers}]
    }
    if {$keep} { puts $out $line }
}
close $in
close $out
