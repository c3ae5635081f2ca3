# ---------------------------------------------------------------------------
# synth.tcl : synthesis of the top to ASAP7 cells
# ---------------------------------------------------------------------------

lassign $argv out_dir
set_thread_count $::env(FLOW_THREADS)

# ---- libraries ------------------------------------------------------------

# Standard cells first, since the first file sets the units, and the macros last.
read_liberty {*}$::env(SYNTH_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan step swaps for SDFH.
set_dont_use $::env(DONT_USE_CELLS)

# ---- design ---------------------------------------------------------------

# Registers keep their source names and polarity so that the netlist is provable against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Instantiated clock gates stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# ---- build ----------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_cell_usage           > $out_dir/cells.rpt
report_design_area         >> $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns                 >> $out_dir/timing.rpt
report_tns                 >> $out_dir/timing.rpt
