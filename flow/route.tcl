# ---------------------------------------------------------------------------
# route.tcl : global and detailed routing, fill and final netlist
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)
source flow/nets.tcl
source flow/clock_wires.tcl
set out_dir $::env(STAGE_DIR)

# The tree built from the sinks has its nets above the leaves estimated with
# their own wire values, which the global route estimate does not know.
proc clock_estimate {} {
    if {$::env(CLOCK_TREE) eq "sinks"} { clock_wire_models }
}

# ---- design ---------------------------------------------------------------

define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner fast $lib }
read_db $::env(STAGE_INPUT)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# scan_en stays free, as in the clock tree stage, so that repairs keep the
# slew of its tree.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $clock_trunk_layers

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_max_fanout $max_fanout [current_design]
if {$::env(CLOCK_TREE) eq "sinks"} { clock_room }

# ---- global route ---------------------------------------------------------

set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment

# An overflow stops the stage here, with the congestion report kept for the
# layout picture, since detailed routing would not close on it.
global_route -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
clock_estimate
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired against a wider margin than at the tree, since sign-off's
# extraction read hold at the fast corner about 6 ps worse than this flow's.
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
clock_estimate
stage_report global_route $out_dir
file rename -force $out_dir/summary.rpt $out_dir/global_route.rpt

# ---- antennas -------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the check finds nothing.
# The kit has no diode cell either, and bridges would be the only cure.
if {[check_antennas -report_file $out_dir/antenna.rpt] > 0} {
    repair_antennas -jumper_only
}

# ---- detailed route -------------------------------------------------------

detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer    [lindex $signal_layers 1] \
    -verbose 1

# The router can leave markers in the congested centre of the band: 36 in
# run 16, whose grid changed every macro strap, where R14 had none. The nets
# of any marker left are routed again.
reroute_markers $out_dir/drc.rpt 3

# ---- fill -----------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---- outputs --------------------------------------------------------------

# The database and DEF go out before extraction, which drops the router's patches.
write_db  $out_dir/route.odb
write_def $out_dir/route.def
write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/route.v

# ---- reports --------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
stage_report route $out_dir
