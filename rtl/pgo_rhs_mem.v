// ---------------------------------------------------------------------------
// pgo_rhs_mem.v : right-hand side memory, one 192-bit word a pose
// ---------------------------------------------------------------------------

module pgo_rhs_mem (
  input          clk,
  input          scan_en,
  input          rst,

  input          rd_valid,
  input  [7:0]   rd_addr,
  output [191:0] rd_data,
  output         rd_data_valid,

  input          wr_valid,
  input          wr_all,
  input  [7:0]   wr_addr,
  input  [191:0] wr_data
);

  // Request decode
  wire write_hit;
  wire command_hit;

  assign write_hit = wr_valid | wr_all;
  assign command_hit = rd_valid | write_hit;

  // Command station
  reg         command_ce;
  reg         command_we;
  reg [7:0]   command_addr;
  reg [191:0] command_wdata;
  wire        command_clk;
  wire        command_data_clk;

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

  always @(posedge command_clk) begin
    command_we <= write_hit;
    command_addr <= write_hit ? wr_addr : rd_addr;
  end

  always @(posedge command_data_clk) begin
    command_wdata <= wr_data;
  end

  // Macros
  wire [191:0] sram_rdata;

  genvar m;
  generate
    for (m = 0; m < 3; m = m + 1) begin : g_macro
      pgo_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (command_ce),
        .we    (command_we),
        .addr  (command_addr),
        .wdata (command_wdata[64*m+63:64*m]),
        .rdata (sram_rdata[64*m+63:64*m])
      );
    end
  endgenerate

  // Read station
  reg         sram_read;
  reg         read_valid;
  reg [191:0] read_data;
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
    read_data <= sram_rdata & {192{sram_read}};
  end

  assign rd_data = read_data;
  assign rd_data_valid = read_valid;

  // Reservation check
  always @(posedge clk) begin
    if (!rst)
      assert (!(rd_valid && write_hit));
  end

endmodule
