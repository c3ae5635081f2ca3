// ---------------------------------------------------------------------------
// pgo_pose_mem.v : pose memory, one 384-bit word a pose
// ---------------------------------------------------------------------------

module pgo_pose_mem (
  input          clk,
  input          scan_en,
  input          rst,

  input          rd_valid,
  input  [7:0]   rd_addr,
  output [383:0] rd_data,
  output         rd_data_valid,

  input          wr_valid,
  input  [7:0]   wr_addr,
  input  [383:0] wr_data,

  input          ld_valid,
  input  [7:0]   ld_addr,
  input  [1:0]   ld_part,
  input  [127:0] ld_data
);

  // Request decode
  wire       command_hit;
  wire       data_hit;
  wire [2:0] load_ce;
  wire [2:0] ce_next;

  assign command_hit = rd_valid | wr_valid | ld_valid;
  assign data_hit = wr_valid | ld_valid;
  assign load_ce = {ld_part == 2'd2, ld_part == 2'd1, ld_part == 2'd0};
  assign ce_next = (wr_valid | rd_valid) ? 3'b111 : (ld_valid ? load_ce : 3'b000);

  // Command station
  reg [2:0]   command_ce;
  reg         command_we;
  reg [7:0]   command_addr;
  reg [383:0] command_wdata;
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
    .en      (data_hit),
    .scan_en (scan_en),
    .gclk    (command_data_clk)
  );

  always @(posedge clk) begin
    if (rst)
      command_ce <= 3'b000;
    else
      command_ce <= ce_next;
  end

  // A load beat goes to all three macros and only the one with ce takes it
  always @(posedge command_clk) begin
    command_we <= data_hit;
    command_addr <= wr_valid ? wr_addr : (ld_valid ? ld_addr : rd_addr);
  end

  always @(posedge command_data_clk) begin
    command_wdata <= wr_valid ? wr_data : {3{ld_data}};
  end

  // Macros
  wire [383:0] sram_rdata;

  genvar m;
  generate
    for (m = 0; m < 3; m = m + 1) begin : g_macro
      pgo_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (command_ce[m]),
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
      sram_read <= command_ce[0] & ~command_we;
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

  // One request a cycle
  always @(posedge clk) begin
    if (!rst)
      assert ($onehot0({rd_valid, wr_valid, ld_valid}));
  end

endmodule
