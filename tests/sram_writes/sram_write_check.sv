// ---------------------------------------------------------------------------
// sram_write_check.sv : no SRAM write outside a job
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module pgo_sram_write_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);
  import pgo_tb_pkg::*;

  // A write in flight still lands up to the third clk edge of a core reset.
  localparam int RESET_EDGES = 3;

  // Job window from the testbench top
  // The window is updated on the falling edge, so it is settled when the macro samples.
  // The start state is unknown until the first core reset has acted.
  bit     job_window       = 1;
  bit     job_open_before  = 1;
  bit     interrupt_before = 0;
  bit     writes_open      = 1;
  int     grace            = 0;
  longint idle_edges       = 0;
  string  idle_cause       = "power-up";

  always @(negedge clk) begin
    if (oruro_pgo_tb.dram.job_open && !job_open_before)
      job_window = 1;
    job_open_before = oruro_pgo_tb.dram.job_open;

    if (job_window && oruro_pgo_tb.core_reset_edges > 0) begin
      job_window = 0;
      grace      = RESET_EDGES;
      idle_edges = oruro_pgo_tb.core_reset_edges;
      idle_cause = "the core reset began";
    end
    else if (job_window && oruro_pgo_tb.rst_n && (oruro_pgo_tb.irq_done || oruro_pgo_tb.irq_error) &&
             !interrupt_before) begin
      job_window = 0;
      grace      = 0;
      idle_edges = 0;
      idle_cause = "the block returned to idle";
    end
    interrupt_before = oruro_pgo_tb.irq_done || oruro_pgo_tb.irq_error;

    if (!job_window)
      idle_edges++;
    writes_open = job_window || idle_edges <= grace;
  end

  always @(posedge clk)
    if (ce_in && we_in && !writes_open)
      fail($sformatf("SRAM write to word %0d of %m with no job running, clk edge %0d after %s",
                     addr_in, idle_edges, idle_cause));

endmodule

bind fakeram_256x128 pgo_sram_write_check u_write_check (.clk, .ce_in, .we_in, .addr_in);
bind fakeram_256x64  pgo_sram_write_check u_write_check (.clk, .ce_in, .we_in, .addr_in);
bind fakeram7_256x32 pgo_sram_write_check u_write_check (.clk, .ce_in, .we_in, .addr_in);
