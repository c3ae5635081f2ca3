// ---------------------------------------------------------------------------
// pgo_blkmap.v : block map, four 32-bit macros
// ---------------------------------------------------------------------------

module pgo_blkmap (
  input          clk,
  input          scan_en,
  input          rst,

  input          wr_valid,
  input  [7:0]   wr_addr,
  input  [127:0] wr_data,

  input          rd_valid,
  input  [9:0]   rd_addr,
  output [31:0]  rd_data,
  output         rd_data_valid
);

  // Request decode
  wire       command_hit;
  wire [3:0] read_ce;
  wire [3:0] ce_next;

  assign command_hit = rd_valid | wr_valid;
  assign read_ce = {rd_addr[1:0] == 2'd3, rd_addr[1:0] == 2'd2, rd_addr[1:0] == 2'd1, rd_addr[1:0] == 2'd0};
  assign ce_next = wr_valid ? 4'b1111 : (rd_valid ? read_ce : 4'b0000);

  // Command station
  reg [3:0]   command_ce;
  reg         command_we;
  reg [7:0]   command_addr;
  reg [1:0]   command_part;
  reg [127:0] command_wdata;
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
    .en      (wr_valid),
    .scan_en (scan_en),
    .gclk    (command_data_clk)
  );

  always @(posedge clk) begin
    if (rst)
      command_ce <= 4'b0000;
    else
      command_ce <= ce_next;
  end

  // Word w sits in macro w mod 4 at address w div 4
  always @(posedge command_clk) begin
    command_we <= wr_valid;
    command_addr <= wr_valid ? wr_addr : rd_addr[9:2];
    command_part <= rd_addr[1:0];
  end

  always @(posedge command_data_clk) begin
    command_wdata <= wr_data;
  end

  // Macros
  wire [127:0] sram_rdata;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      pgo_sram_256x32 u_sram (
        .clk   (clk),
        .ce    (command_ce[m]),
        .we    (command_we),
        .addr  (command_addr),
        .wdata (command_wdata[32*m+31:32*m]),
        .rdata (sram_rdata[32*m+31:32*m])
      );
    end
  endgenerate

  // Read station
  reg        sram_read;
  reg [1:0]  sram_part;
  reg        read_valid;
  reg [31:0] read_data;
  wire       read_clk;

  always @(posedge clk) begin
    if (rst) begin
      sram_read <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      sram_read <= (|command_ce) & ~command_we;
      read_valid <= sram_read;
    end
  end

  always @(posedge clk) begin
    sram_part <= command_part;
  end

  pgo_clock_gate u_read_gate (
    .clk     (clk),
    .en      (sram_read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= sram_rdata[32*sram_part+:32];
  end

  assign rd_data = read_data;
  assign rd_data_valid = read_valid;

  // Reservation check
  always @(posedge clk) begin
    if (!rst)
      assert (!(rd_valid && wr_valid));
  end

endmodule
