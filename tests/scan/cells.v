// ---------------------------------------------------------------------------
// cells.v : scan flop, clock gate and SRAM models for Verilator
// ---------------------------------------------------------------------------

// The kit's models of these cells are built on UDP tables, which Verilator
// does not take, so they are modelled here with the kit's pin names.

`define SCAN_FLOP(name) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    always_latch if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`define SRAM(name, bits) \
  module name (output reg [bits-1:0] rd_out, input [7:0] addr_in, input we_in, \
               input [bits-1:0] wd_in, input clk, input ce_in); \
    reg [bits-1:0] memory [0:255]; \
    always @(posedge clk) if (ce_in) begin \
      if (we_in) memory[addr_in] <= wd_in; \
      rd_out <= memory[addr_in]; \
    end \
  endmodule

// ---- scan flops -----------------------------------------------------------

`SCAN_FLOP(SDFHx1_ASAP7_75t_R) `SCAN_FLOP(SDFHx1_ASAP7_75t_L) `SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R) `SCAN_FLOP(SDFHx2_ASAP7_75t_L) `SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R) `SCAN_FLOP(SDFHx3_ASAP7_75t_L) `SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R) `SCAN_FLOP(SDFHx4_ASAP7_75t_L) `SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// ---- clock gates ----------------------------------------------------------

`CLOCK_GATE(ICGx1_ASAP7_75t_R) `CLOCK_GATE(ICGx1_ASAP7_75t_L) `CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_R) `CLOCK_GATE(ICGx2_ASAP7_75t_L) `CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R) `CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L) `CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_R) `CLOCK_GATE(ICGx3_ASAP7_75t_L) `CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_R) `CLOCK_GATE(ICGx4_ASAP7_75t_L) `CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R) `CLOCK_GATE(ICGx4DC_ASAP7_75t_L) `CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_R) `CLOCK_GATE(ICGx5_ASAP7_75t_L) `CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R) `CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L) `CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R) `CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L) `CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R) `CLOCK_GATE(ICGx8DC_ASAP7_75t_L) `CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

// ---- SRAM macros ----------------------------------------------------------

`SRAM(fakeram_256x128, 128)
`SRAM(fakeram_256x64, 64)
`SRAM(fakeram7_256x32, 32)
