// ---------------------------------------------------------------------------
// pgo_axi.v : AXI4 manager with read FIFO and error drain
// ---------------------------------------------------------------------------
module pgo_axi (
  input          clk,
  input          scan_en,
  input          rst,

  input          rd_cmd_valid,
  output         rd_cmd_ready,
  input  [39:0]  rd_cmd_addr,
  input  [10:0]  rd_cmd_beats,
  output         rd_data_valid,
  output [127:0] rd_data,
  input          rd_data_pop,
  output [4:0]   rd_fifo_count,

  input          wr_cmd_valid,
  output         wr_cmd_ready,
  input  [39:0]  wr_cmd_addr,
  input  [10:0]  wr_cmd_beats,
  input          wr_data_valid,
  output         wr_data_ready,
  input  [127:0] wr_data,
  output         wr_done,

  output         err_valid,
  output [1:0]   err_code,
  input          clear_err,
  input          drain,
  output         idle,

  output [3:0]   m_axi_arid,
  output [39:0]  m_axi_araddr,
  output [7:0]   m_axi_arlen,
  output [2:0]   m_axi_arsize,
  output [1:0]   m_axi_arburst,
  output         m_axi_arvalid,
  input          m_axi_arready,
  input  [3:0]   m_axi_rid,
  input  [127:0] m_axi_rdata,
  input  [1:0]   m_axi_rresp,
  input          m_axi_rlast,
  input          m_axi_rvalid,
  output         m_axi_rready,
  output [3:0]   m_axi_awid,
  output [39:0]  m_axi_awaddr,
  output [7:0]   m_axi_awlen,
  output [2:0]   m_axi_awsize,
  output [1:0]   m_axi_awburst,
  output         m_axi_awvalid,
  input          m_axi_awready,
  output [127:0] m_axi_wdata,
  output [15:0]  m_axi_wstrb,
  output         m_axi_wlast,
  output         m_axi_wvalid,
  input          m_axi_wready,
  input  [3:0]   m_axi_bid,
  input  [1:0]   m_axi_bresp,
  input          m_axi_bvalid,
  output         m_axi_bready
);

  // ------------------------------------------------------------------------
  // Burst planning
  // ------------------------------------------------------------------------

  // beats up to the next 4 KB page, at most 16, at most what is left
  function [4:0] burst_beats;
    input [7:0]  page_beat;
    input [10:0] left;
    reg   [8:0]  to_page;
    reg   [4:0]  limit;
    begin
      to_page = 9'd256 - {1'b0, page_beat};
      limit = (to_page < 9'd16) ? to_page[4:0] : 5'd16;
      burst_beats = (left < {6'd0, limit}) ? left[4:0] : limit;
    end
  endfunction

  reg        error_flag;
  reg  [1:0] error_code;
  reg        drain_q;
  reg        clear_q;
  reg        open_q;
  wire       halt = error_flag | drain_q;

  // drain and clear_err take effect one cycle after they are raised, and
  // the command ports open one cycle after reset
  always @(posedge clk) begin
    if (rst) begin
      drain_q <= 1'b0;
      clear_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      drain_q <= drain;
      clear_q <= clear_err;
      open_q <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Read command splitter
  // ------------------------------------------------------------------------
  reg  [35:0] rd_next;
  reg  [10:0] rd_left;
  reg         rd_plan_valid;
  reg  [4:0]  rd_plan_len;
  reg  [27:0] rd_page_next;
  reg         ar_valid;
  reg  [35:0] ar_addr;
  reg  [3:0]  ar_len;
  reg  [1:0]  rd_bursts;
  reg  [4:0]  rd_owed;
  reg  [4:0]  fifo_count;

  assign rd_cmd_ready = open_q & ((rd_left == 11'd0) | halt);

  wire       rd_cmd_take = rd_cmd_valid & rd_cmd_ready;

  // a burst ends at most on the page boundary, so the page part only steps by one
  wire [8:0] rd_beat_sum = {1'b0, rd_next[7:0]} + {4'd0, rd_plan_len};
  wire [5:0] rd_need = {1'b0, fifo_count} + {1'b0, rd_owed} + {1'b0, rd_plan_len};
  wire       ar_load = rd_plan_valid & !halt & !ar_valid & (rd_bursts != 2'd2) & (rd_need <= 6'd16);

  always @(posedge clk) begin
    if (rst) begin
      rd_left <= 11'd0;
      rd_plan_valid <= 1'b0;
    end else begin
      if (halt) begin
        rd_left <= 11'd0;
      end else if (rd_cmd_take) begin
        rd_next <= rd_cmd_addr[39:4];
        rd_left <= rd_cmd_beats;
      end else if (ar_load) begin
        rd_next[7:0] <= rd_beat_sum[7:0];
        if (rd_beat_sum[8])
          rd_next[35:8] <= rd_page_next;
        rd_left <= rd_left - {6'd0, rd_plan_len};
      end
      rd_plan_valid <= (rd_left != 11'd0) & !halt & !rd_cmd_take & !ar_load;
    end
    rd_plan_len <= burst_beats(rd_next[7:0], rd_left);
    rd_page_next <= rd_next[35:8] + 28'd1;
  end

  // read address channel
  always @(posedge clk) begin
    if (rst)
      ar_valid <= 1'b0;
    else if (ar_load)
      ar_valid <= 1'b1;
    else if (m_axi_arready)
      ar_valid <= 1'b0;
    if (ar_load) begin
      ar_addr <= rd_next;
      ar_len <= rd_plan_len[3:0] - 4'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Read data input stage
  // ------------------------------------------------------------------------
  reg         r_ready;
  reg         r_beat;
  reg         r_last;
  reg  [1:0]  r_resp;
  reg  [127:0] r_data;
  wire        r_gclk;

  always @(posedge clk) begin
    if (rst) begin
      r_ready <= 1'b0;
      r_beat <= 1'b0;
    end else begin
      r_ready <= 1'b1;
      r_beat <= m_axi_rvalid & r_ready;
    end
    r_last <= m_axi_rlast;
    r_resp <= m_axi_rresp;
  end

  pgo_clock_gate u_r_gate (
    .clk     (clk),
    .en      (m_axi_rvalid),
    .scan_en (scan_en),
    .gclk    (r_gclk)
  );

  always @(posedge r_gclk)
    r_data <= m_axi_rdata;

  wire r_error = r_beat & r_resp[1];
  wire fifo_push = r_beat & !halt & !r_resp[1];
  wire fifo_pop = rd_data_pop & (fifo_count != 5'd0);

  // outstanding beats and bursts
  always @(posedge clk) begin
    if (rst) begin
      rd_owed <= 5'd0;
      rd_bursts <= 2'd0;
    end else begin
      rd_owed <= rd_owed + (ar_load ? rd_plan_len : 5'd0) - {4'd0, r_beat};
      rd_bursts <= rd_bursts + {1'b0, ar_load} - {1'b0, r_beat & r_last};
    end
  end

  // ------------------------------------------------------------------------
  // Read FIFO, show-ahead
  // ------------------------------------------------------------------------
  reg  [3:0]   fifo_head;
  reg  [3:0]   fifo_tail;
  wire [127:0] fifo_word [0:15];

  always @(posedge clk) begin
    if (rst | drain_q) begin
      fifo_head <= 4'd0;
      fifo_tail <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      if (fifo_push)
        fifo_tail <= fifo_tail + 4'd1;
      if (fifo_pop)
        fifo_head <= fifo_head + 4'd1;
      fifo_count <= fifo_count + {4'd0, fifo_push} - {4'd0, fifo_pop};
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_fifo
      wire         entry_gclk;
      reg  [127:0] word;

      pgo_clock_gate u_gate (
        .clk     (clk),
        .en      (fifo_push & (fifo_tail == entry)),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always @(posedge entry_gclk)
        word <= r_data;

      assign fifo_word[entry] = word;
    end
  endgenerate

  assign rd_data = fifo_word[fifo_head];
  assign rd_data_valid = fifo_count != 5'd0;
  assign rd_fifo_count = fifo_count;

  // ------------------------------------------------------------------------
  // Write command splitter
  // ------------------------------------------------------------------------
  reg  [35:0] wr_next;
  reg  [10:0] wr_left;
  reg         wr_plan_valid;
  reg  [4:0]  wr_plan_len;
  reg  [27:0] wr_page_next;
  reg         wr_busy;
  reg         aw_valid;
  reg  [35:0] aw_addr;
  reg  [3:0]  aw_len;
  reg         b_owed;
  reg         b_ready;
  reg         b_beat;
  reg  [1:0]  b_resp;
  reg         wr_done_pulse;

  assign wr_cmd_ready = open_q & (!wr_busy | halt);

  wire wr_cmd_take = wr_cmd_valid & wr_cmd_ready;
  wire aw_load = wr_plan_valid & !halt & !aw_valid & !b_owed;
  wire [8:0] wr_beat_sum = {1'b0, wr_next[7:0]} + {4'd0, wr_plan_len};
  wire b_error = b_beat & b_resp[1];

  always @(posedge clk) begin
    if (rst) begin
      wr_left <= 11'd0;
      wr_plan_valid <= 1'b0;
      wr_busy <= 1'b0;
      wr_done_pulse <= 1'b0;
    end else begin
      if (halt) begin
        wr_left <= 11'd0;
      end else if (wr_cmd_take) begin
        wr_next <= wr_cmd_addr[39:4];
        wr_left <= wr_cmd_beats;
      end else if (aw_load) begin
        wr_next[7:0] <= wr_beat_sum[7:0];
        if (wr_beat_sum[8])
          wr_next[35:8] <= wr_page_next;
        wr_left <= wr_left - {6'd0, wr_plan_len};
      end
      wr_plan_valid <= (wr_left != 11'd0) & !halt & !wr_cmd_take & !aw_load;

      if (halt)
        wr_busy <= 1'b0;
      else if (wr_cmd_take)
        wr_busy <= 1'b1;
      else if (b_beat & (wr_left == 11'd0))
        wr_busy <= 1'b0;

      wr_done_pulse <= wr_busy & !halt & b_beat & (wr_left == 11'd0);
    end
    wr_plan_len <= burst_beats(wr_next[7:0], wr_left);
    wr_page_next <= wr_next[35:8] + 28'd1;
  end

  // write address channel
  always @(posedge clk) begin
    if (rst)
      aw_valid <= 1'b0;
    else if (aw_load)
      aw_valid <= 1'b1;
    else if (m_axi_awready)
      aw_valid <= 1'b0;
    if (aw_load) begin
      aw_addr <= wr_next;
      aw_len <= wr_plan_len[3:0] - 4'd1;
    end
  end

  // write response input stage
  always @(posedge clk) begin
    if (rst) begin
      b_ready <= 1'b0;
      b_beat <= 1'b0;
      b_owed <= 1'b0;
    end else begin
      b_ready <= 1'b1;
      b_beat <= m_axi_bvalid & b_ready;
      if (aw_load)
        b_owed <= 1'b1;
      else if (b_beat)
        b_owed <= 1'b0;
    end
    b_resp <= m_axi_bresp;
  end

  // ------------------------------------------------------------------------
  // Write data stage: output register and skid register
  // ------------------------------------------------------------------------
  reg  [4:0]   w_left;
  reg          w_ready;
  reg          w_valid;
  reg  [127:0] w_data;
  reg          w_last;
  reg          w_strb;
  reg          skid_valid;
  reg  [127:0] skid_data;
  reg          skid_last;
  reg          skid_strb;
  wire         w_out_gclk;
  wire         w_skid_gclk;

  // Owed beats are made up here once the manager halts, because the
  // sequencer stops supplying data on an error or abort.
  wire       w_take = wr_data_valid & w_ready;
  wire       w_fill = halt & (w_left != 5'd0) & !w_take & !skid_valid;
  wire       w_in = w_take | w_fill;
  wire       w_in_last = w_left == 5'd1;
  wire       w_move = !w_valid | m_axi_wready;
  wire       w_out_load = w_move & (skid_valid | w_in);
  wire       w_skid_load = w_in & (!w_move | skid_valid);
  wire       skid_next = w_move ? (skid_valid & w_in) : (skid_valid | w_in);
  wire [4:0] w_left_next = aw_load ? wr_plan_len : (w_left - {4'd0, w_in});
  wire       w_owed_next = aw_load | ((w_left != 5'd0) & !((w_left == 5'd1) & w_in));

  always @(posedge clk) begin
    if (rst) begin
      w_left <= 5'd0;
      w_ready <= 1'b0;
      w_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      w_left <= w_left_next;
      w_ready <= !skid_next & w_owed_next & !halt;
      if (w_move)
        w_valid <= skid_valid | w_in;
      skid_valid <= skid_next;
    end
  end

  pgo_clock_gate u_w_out_gate (
    .clk     (clk),
    .en      (w_out_load),
    .scan_en (scan_en),
    .gclk    (w_out_gclk)
  );

  pgo_clock_gate u_w_skid_gate (
    .clk     (clk),
    .en      (w_skid_load),
    .scan_en (scan_en),
    .gclk    (w_skid_gclk)
  );

  always @(posedge w_out_gclk) begin
    if (skid_valid) begin
      w_data <= skid_data;
      w_last <= skid_last;
      w_strb <= skid_strb & !halt;
    end else begin
      w_data <= w_take ? wr_data : 128'd0;
      w_last <= w_in_last;
      w_strb <= !halt;
    end
  end

  always @(posedge w_skid_gclk) begin
    skid_data <= w_take ? wr_data : 128'd0;
    skid_last <= w_in_last;
    skid_strb <= !halt;
  end

  assign wr_data_ready = w_ready;
  assign wr_done = wr_done_pulse;

  // ------------------------------------------------------------------------
  // Error capture, first error wins
  // ------------------------------------------------------------------------
  wire       new_error = r_error | b_error;
  wire [1:0] new_code = r_error ? (r_resp[0] ? 2'd2 : 2'd1) : (b_resp[0] ? 2'd2 : 2'd1);

  always @(posedge clk) begin
    if (rst) begin
      error_flag <= 1'b0;
      error_code <= 2'd0;
    end else if (new_error & (!error_flag | clear_q)) begin
      error_flag <= 1'b1;
      error_code <= new_code;
    end else if (clear_q) begin
      error_flag <= 1'b0;
    end
  end

  assign err_valid = error_flag;
  assign err_code = error_code;

  assign idle = !ar_valid & (rd_bursts == 2'd0) & (rd_owed == 5'd0) & !r_beat
              & (rd_left == 11'd0) & !rd_plan_valid
              & !aw_valid & !b_owed & !b_beat & (w_left == 5'd0) & !w_valid & !skid_valid
              & (wr_left == 11'd0) & !wr_plan_valid;

  // ------------------------------------------------------------------------
  // Port assignments
  // ------------------------------------------------------------------------
  assign m_axi_arid = 4'd0;
  assign m_axi_araddr = {ar_addr, 4'd0};
  assign m_axi_arlen = {4'd0, ar_len};
  assign m_axi_arsize = 3'b100;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arvalid = ar_valid;
  assign m_axi_rready = r_ready;

  assign m_axi_awid = 4'd1;
  assign m_axi_awaddr = {aw_addr, 4'd0};
  assign m_axi_awlen = {4'd0, aw_len};
  assign m_axi_awsize = 3'b100;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awvalid = aw_valid;
  assign m_axi_wdata = w_data;
  assign m_axi_wstrb = {16{w_strb}};
  // w_last has no reset, so it is gated by the valid to keep the output known before the first beat
  assign m_axi_wlast = w_last & w_valid;
  assign m_axi_wvalid = w_valid;
  assign m_axi_bready = b_ready;

endmodule
