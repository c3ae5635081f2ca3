// ---------------------------------------------------------------------------
// pgo_tb_sram.sv : SRAM macro models for runs outside sign-off
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// The kit's models OR write data into the old word, so a word written twice
// reads wrong. These models replace a word on write, read the old word in a
// write cycle and drive an unknown word after a cycle without ce, like the
// macro.
module pgo_tb_sram_core #(
  parameter int BITS = 128
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  pgo_tb_sram_core #(.BITS(128)) u_core (.*);

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  pgo_tb_sram_core #(.BITS(64)) u_core (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  pgo_tb_sram_core #(.BITS(32)) u_core (.*);

endmodule
