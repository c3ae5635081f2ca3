# ---------------------------------------------------------------------------
# handoff.tcl : timing model of one corner, LEF abstract
# ---------------------------------------------------------------------------

# ---- design ---------------------------------------------------------------

# One corner a session, since the timer mixes corners that are loaded together.
foreach lib [concat $::env(HANDOFF_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# ---- abstract -------------------------------------------------------------

if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# ---- constraints ----------------------------------------------------------

read_spef $::env(HANDOFF_SPEF)

# The top drives the ports, so the copy that the model is timed with leaves
# out set_driving_cell.
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)
set sdc_copy $out_dir/run/func_$corner.sdc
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

set design $::env(DESIGN_TOP)
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
