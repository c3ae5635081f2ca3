// ---------------------------------------------------------------------------
// pgo_bank.v : one block-store bank with its stations
// ---------------------------------------------------------------------------

module pgo_bank #(
  parameter BANK = 0
) (
  input          clk,
  input          scan_en,
  input          rst,

  input          rd_valid,
  input  [3:0]   rd_bank,
  input  [7:0]   rd_addr,

  input          wr_valid,
  input          wr_all,
  input  [3:0]   wr_bank,
  input  [7:0]   wr_addr,
  input  [383:0] wr_data,

  output [383:0] rd_data,
  output         rd_data_valid
);

  // Request decode
  wire read_hit;
  wire write_hit;
  wire command_hit;

  assign read_hit = rd_valid & (rd_bank == BANK);
  assign write_hit = wr_valid & (wr_all | (wr_bank == BANK));
  assign command_hit = read_hit | write_hit;

  // Command station
  wire command_clk;
  wire command_data_clk;

  reg         command_ce;
  reg         command_we;
  reg [7:0]   command_addr;
  reg [383:0] command_wdata;

  pgo_clock_gate u_command_gate (
    .clk     (clk),
    .en      (command_hit),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  pgo_clock_gate u_command_data_gate (
    .clk     (clk),
    .en      (write_hit),
    .scan_en (scan_en),
    .gclk    (command_data_clk)
  );

  always @(posedge clk) begin
    if (rst)
      command_ce <= 1'b0;
    else
      command_ce <= command_hit;
  end

  // The sequencer keeps reads off a bank in its write slot, so a write wins here.
  always @(posedge command_clk) begin
    command_we <= write_hit;
    command_addr <= write_hit ? wr_addr : rd_addr;
  end

  always @(posedge command_data_clk) begin
    command_wdata <= wr_data;
  end

  // Macros, one 384-bit word
  wire [383:0] sram_rdata;

  genvar m;
  generate
    for (m = 0; m < 3; m = m + 1) begin : g_macro
      pgo_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (command_ce),
        .we    (command_we),
        .addr  (command_addr),
        .wdata (command_wdata[128*m+127:128*m]),
        .rdata (sram_rdata[128*m+127:128*m])
      );
    end
  endgenerate

  // Read station
  reg         sram_read;
  reg         read_valid;
  reg [383:0] read_data;
  wire        read_clk;

  always @(posedge clk) begin
    if (rst) begin
      sram_read <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      sram_read <= command_ce & ~command_we;
      read_valid <= sram_read;
    end
  end

  // The station holds zero except in the cycle after a read, so the crossbar can OR the
  // banks without a select of its own. Macro output is unknown after a cycle without ce,
  // so it passes only for a read. Reset loads the zero as well.
  wire read_load;

  assign read_load = sram_read | read_valid | rst;

  pgo_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= sram_rdata & {384{sram_read}};
  end

  assign rd_data = read_data;
  assign rd_data_valid = read_valid;

  // Reservation check
  always @(posedge clk) begin
    if (!rst)
      assert (!(read_hit && write_hit));
  end

endmodule
