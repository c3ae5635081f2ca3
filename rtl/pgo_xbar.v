// ---------------------------------------------------------------------------
// pgo_xbar.v : operand read select and write-back stations
// ---------------------------------------------------------------------------

module pgo_xbar (
  input               clk,
  input               scan_en,
  input               rst,

  input  [12*384-1:0] bank_rd_data,
  input  [11:0]       bank_rd_valid,
  input  [383:0]      pose_rd_data,
  input               pose_rd_valid,
  input  [191:0]      rhs_rd_data,
  input               rhs_rd_valid,
  input  [127:0]      fifo_data,
  input               fifo_pop,

  input               op_issue,
  input  [2:0]        op_src,
  input  [15:0]       op_tag,

  output              opnd_valid,
  output [383:0]      opnd_data,
  output [15:0]       opnd_tag,

  input               wb_valid,
  input  [1:0]        wb_target,
  input  [3:0]        wb_bank,
  input  [7:0]        wb_addr,
  input  [383:0]      wb_data,

  output              wr_n_valid,
  output              wr_n_all,
  output [3:0]        wr_n_bank,
  output [7:0]        wr_n_addr,
  output [383:0]      wr_n_data,

  output              wr_s_valid,
  output              wr_s_all,
  output [3:0]        wr_s_bank,
  output [7:0]        wr_s_addr,
  output [383:0]      wr_s_data,

  output              pose_wr_valid,
  output [7:0]        pose_wr_addr,
  output [383:0]      pose_wr_data,

  output              rhs_wr_valid,
  output              rhs_wr_all,
  output [7:0]        rhs_wr_addr,
  output [191:0]      rhs_wr_data
);

  localparam TARGET_BANK  = 2'd0;
  localparam TARGET_POSE  = 2'd1;
  localparam TARGET_RHS   = 2'd2;
  localparam TARGET_CLEAR = 2'd3;

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------

  // Bank chains toward the centre. Every read station holds zero unless it carries a read,
  // so a link is a plain OR placed beside its bank and a cut carries one bus.
  wire [383:0] bank_word [0:11];
  wire [383:0] chain [0:11];

  genvar b;
  generate
    for (b = 0; b < 12; b = b + 1) begin : g_word
      assign bank_word[b] = bank_rd_data[384*b+383:384*b];
    end
  endgenerate

  assign chain[0] = bank_word[0];
  assign chain[1] = chain[0] | bank_word[1];
  assign chain[2] = chain[1] | bank_word[2];

  assign chain[5] = bank_word[5];
  assign chain[4] = chain[5] | bank_word[4];
  assign chain[3] = chain[4] | bank_word[3];

  assign chain[6] = bank_word[6];
  assign chain[7] = chain[6] | bank_word[7];
  assign chain[8] = chain[7] | bank_word[8];

  assign chain[11] = bank_word[11];
  assign chain[10] = chain[11] | bank_word[10];
  assign chain[9] = chain[10] | bank_word[9];

  // Tag pipeline
  reg         issue_valid_e1;
  reg         issue_valid_e2;
  reg         issue_valid_e3;
  reg [2:0]   issue_src_e1;
  reg [2:0]   issue_src_e2;
  reg [2:0]   issue_src_e3;
  reg [15:0]  issue_tag_e1;
  reg [15:0]  issue_tag_e2;
  reg [15:0]  issue_tag_e3;

  always @(posedge clk) begin
    if (rst) begin
      issue_valid_e1 <= 1'b0;
      issue_valid_e2 <= 1'b0;
      issue_valid_e3 <= 1'b0;
    end
    else begin
      issue_valid_e1 <= op_issue;
      issue_valid_e2 <= issue_valid_e1;
      issue_valid_e3 <= issue_valid_e2;
    end
  end

  always @(posedge clk) begin
    issue_src_e1 <= op_src;
    issue_src_e2 <= issue_src_e1;
    issue_src_e3 <= issue_src_e2;
    issue_tag_e1 <= op_tag;
    issue_tag_e2 <= issue_tag_e1;
    issue_tag_e3 <= issue_tag_e2;
  end

  // FIFO beat delay
  reg         fifo_valid_e1;
  reg         fifo_valid_e2;
  reg         fifo_valid_e3;
  reg [127:0] fifo_data_e1;
  reg [127:0] fifo_data_e2;
  reg [127:0] fifo_data_e3;
  wire        fifo_clk_e1;
  wire        fifo_clk_e2;
  wire        fifo_clk_e3;

  always @(posedge clk) begin
    if (rst) begin
      fifo_valid_e1 <= 1'b0;
      fifo_valid_e2 <= 1'b0;
      fifo_valid_e3 <= 1'b0;
    end
    else begin
      fifo_valid_e1 <= fifo_pop;
      fifo_valid_e2 <= fifo_valid_e1;
      fifo_valid_e3 <= fifo_valid_e2;
    end
  end

  pgo_clock_gate u_fifo_gate_e1 (
    .clk     (clk),
    .en      (fifo_pop),
    .scan_en (scan_en),
    .gclk    (fifo_clk_e1)
  );

  pgo_clock_gate u_fifo_gate_e2 (
    .clk     (clk),
    .en      (fifo_valid_e1),
    .scan_en (scan_en),
    .gclk    (fifo_clk_e2)
  );

  // The last stage holds zero when idle, as the read stations do
  wire fifo_load_e3;

  assign fifo_load_e3 = fifo_valid_e2 | fifo_valid_e3 | rst;

  pgo_clock_gate u_fifo_gate_e3 (
    .clk     (clk),
    .en      (fifo_load_e3),
    .scan_en (scan_en),
    .gclk    (fifo_clk_e3)
  );

  always @(posedge fifo_clk_e1) begin
    fifo_data_e1 <= fifo_data;
  end

  always @(posedge fifo_clk_e2) begin
    fifo_data_e2 <= fifo_data_e1;
  end

  always @(posedge fifo_clk_e3) begin
    fifo_data_e3 <= fifo_data_e2 & {128{fifo_valid_e2}};
  end

  // Centre select
  wire [383:0] centre_next;

  assign centre_next = chain[2] | chain[3] | chain[8] | chain[9] | pose_rd_data | {192'd0, rhs_rd_data} | {256'd0, fifo_data_e3};

  // Centre register
  reg         centre_valid;
  reg [383:0] centre_data;
  reg [15:0]  centre_tag;
  wire        centre_clk;

  always @(posedge clk) begin
    if (rst)
      centre_valid <= 1'b0;
    else
      centre_valid <= issue_valid_e3;
  end

  pgo_clock_gate u_centre_gate (
    .clk     (clk),
    .en      (issue_valid_e3),
    .scan_en (scan_en),
    .gclk    (centre_clk)
  );

  always @(posedge centre_clk) begin
    centre_data <= centre_next;
    centre_tag <= issue_tag_e3;
  end

  assign opnd_valid = centre_valid;
  assign opnd_data = centre_data;
  assign opnd_tag = centre_tag;

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------

  // Centre write station
  reg         write_valid;
  reg [1:0]   write_target;
  reg [3:0]   write_bank;
  reg [7:0]   write_addr;
  reg [383:0] write_data;
  wire        write_clk;

  always @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= wb_valid;
  end

  pgo_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wb_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  // Clear-all writes zero whatever the result register holds
  always @(posedge write_clk) begin
    write_target <= wb_target;
    write_bank <= wb_bank;
    write_addr <= wb_addr;
    write_data <= wb_data & {384{wb_target != TARGET_CLEAR}};
  end

  // Row station decode
  wire write_clear;
  wire write_north_bank;
  wire write_south_bank;
  wire north_hit;
  wire south_hit;
  wire north_load;

  assign write_clear = write_valid & (write_target == TARGET_CLEAR);
  assign write_north_bank = write_valid & (write_target == TARGET_BANK) & (write_bank < 4'd6);
  assign write_south_bank = write_valid & (write_target == TARGET_BANK) & (write_bank >= 4'd6);
  assign north_hit = write_north_bank | write_clear;
  assign south_hit = write_south_bank | write_clear;
  assign north_load = write_valid & ~write_south_bank;

  // Row station valids
  reg north_valid;
  reg south_valid;
  reg pose_valid;
  reg rhs_valid;
  reg rhs_clear;

  always @(posedge clk) begin
    if (rst) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
      pose_valid <= 1'b0;
      rhs_valid <= 1'b0;
      rhs_clear <= 1'b0;
    end
    else begin
      north_valid <= north_hit;
      south_valid <= south_hit;
      pose_valid <= write_valid & (write_target == TARGET_POSE);
      rhs_valid <= write_valid & (write_target == TARGET_RHS);
      rhs_clear <= write_clear;
    end
  end

  // North row station, also the pose and RHS write station
  reg         north_all;
  reg [3:0]   north_bank;
  reg [7:0]   north_addr;
  reg [383:0] north_data;
  wire        north_clk;

  pgo_clock_gate u_north_gate (
    .clk     (clk),
    .en      (north_load),
    .scan_en (scan_en),
    .gclk    (north_clk)
  );

  always @(posedge north_clk) begin
    north_all <= write_clear;
    north_bank <= write_bank;
    north_addr <= write_addr;
    north_data <= write_data;
  end

  // South row station
  reg         south_all;
  reg [3:0]   south_bank;
  reg [7:0]   south_addr;
  reg [383:0] south_data;
  wire        south_clk;

  pgo_clock_gate u_south_gate (
    .clk     (clk),
    .en      (south_hit),
    .scan_en (scan_en),
    .gclk    (south_clk)
  );

  always @(posedge south_clk) begin
    south_all <= write_clear;
    south_bank <= write_bank;
    south_addr <= write_addr;
    south_data <= write_data;
  end

  assign wr_n_valid = north_valid;
  assign wr_n_all = north_all;
  assign wr_n_bank = north_bank;
  assign wr_n_addr = north_addr;
  assign wr_n_data = north_data;

  assign wr_s_valid = south_valid;
  assign wr_s_all = south_all;
  assign wr_s_bank = south_bank;
  assign wr_s_addr = south_addr;
  assign wr_s_data = south_data;

  assign pose_wr_valid = pose_valid;
  assign pose_wr_addr = north_addr;
  assign pose_wr_data = north_data;

  assign rhs_wr_valid = rhs_valid;
  assign rhs_wr_all = rhs_clear;
  assign rhs_wr_addr = north_addr;
  assign rhs_wr_data = north_data[191:0];

  // One source a cycle, idle sources at zero
  always @(posedge clk) begin
    if (!rst)
      assert ($onehot0({bank_rd_valid, pose_rd_valid, rhs_rd_valid, fifo_valid_e3}));
  end

  generate
    for (b = 0; b < 12; b = b + 1) begin : g_idle_check
      always @(posedge clk) begin
        if (!rst)
          assert (bank_rd_valid[b] || bank_word[b] == 384'd0);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst)
      assert ((pose_rd_valid || pose_rd_data == 384'd0) && (rhs_rd_valid || rhs_rd_data == 192'd0));
  end

  always @(posedge clk) begin
    if (!rst && fifo_valid_e3)
      assert (issue_valid_e3 && issue_src_e3 == 3'd3);
  end

endmodule
