# ---------------------------------------------------------------------------
# func.sdc : functional mode constraints, times in ps
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---- core clock -----------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- ring clock -----------------------------------------------------------

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ---- mode -----------------------------------------------------------------

# Scan shift is off in functional mode, so the scan muxes and the clock gates' test enables are held.
set_case_analysis 0 [get_ports scan_en]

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

# ---- AXI manager and interrupts (clk) -------------------------------------

set core_reference [at_mean_arrival clk]
set axi_inputs     [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs    [get_ports -filter "direction == output" m_axi_*]

set_input_delay  {*}$core_reference -max 330 $axi_inputs
set_input_delay  {*}$core_reference -min 0   $axi_inputs
set_output_delay {*}$core_reference -max 330 $axi_outputs
set_output_delay {*}$core_reference -min 0   $axi_outputs
set_output_delay {*}$core_reference -max 420 [get_ports {irq_done irq_error}]
set_output_delay {*}$core_reference -min 0   [get_ports {irq_done irq_error}]

# ---- scan ports ----------------------------------------------------------

# Chains 0 to 14 hold clk flops and chain 15 the ring_clk flops, so each port pair takes its chain's clock.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_reference -max 330 $core_scan_in
set_input_delay  {*}$core_reference -min 0   $core_scan_in
set_output_delay {*}$core_reference -max 330 $core_scan_out
set_output_delay {*}$core_reference -min 0   $core_scan_out

# ---- register ring (ring_clk) ---------------------------------------------

set ring_reference [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_reference -max 5000 [get_ports ring_in_*]
set_input_delay  {*}$ring_reference -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0    [get_ports ring_out_*]

set_input_delay  {*}$ring_reference -max 330  [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_reference -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max 330  [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0    [get_ports {scan_out[15]}]

# ---- crossings ------------------------------------------------------------

# Each reset input enters its own two-flop synchroniser, so one core period bounds it and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Only the CSR handshake joins the two clocks. Request, acknowledge and core_ready pass two-flop
# synchronisers, and the address, write data and read data beside them are held stable while the
# level is high, so one core period bounds every path between the clocks and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
