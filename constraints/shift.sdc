# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints, times in ps
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---- core clock -----------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- ring clock -----------------------------------------------------------

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ---- mode -----------------------------------------------------------------

# Every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ---- drivers and loads ----------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {m_axi_* ring_in_* rst_n ring_rst_n scan_*}]
set_load 5 [all_outputs]

# ---- derates --------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
# Their setup check grows with it, and their hold check is left whole, since
# an early derate below one would shorten it.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ---- core ports (clk) -----------------------------------------------------

# Chains 0 to 14 hold the clk flops.
set core_chains    {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_reference [at_mean_arrival clk]
set core_inputs    [get_ports [concat m_axi_* [lmap i $core_chains {format {scan_in[%d]} $i}]]  -filter "direction == input"]
set core_outputs   [get_ports [concat m_axi_* irq_* [lmap i $core_chains {format {scan_out[%d]} $i}]] -filter "direction == output"]

set_input_delay  {*}$core_reference -max 3000 $core_inputs
set_input_delay  {*}$core_reference -min 0    $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0    $core_outputs

# ---- ring ports (ring_clk) ------------------------------------------------

# Chain 15 holds the ring_clk flops.
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs    [get_ports {ring_in_* scan_in[15]}]
set ring_outputs   [get_ports {ring_out_* scan_out[15]}]

set_input_delay  {*}$ring_reference -max 3000 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 3000 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ---- crossings ------------------------------------------------------------

# Each reset input enters its own two-flop synchroniser, so one shift period bounds it and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Only the CSR handshake joins the two clocks, through two-flop synchronisers with the data held
# stable beside them, so one shift period bounds every path between the clocks and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
