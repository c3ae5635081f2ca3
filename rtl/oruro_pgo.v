// ---------------------------------------------------------------------------
// oruro_pgo.v : pose-graph optimizer top level
// ---------------------------------------------------------------------------

module oruro_pgo #(
  parameter       LANES        = 2,
  parameter [5:0] RING_NODE_ID = 6'd9
) (
  input          clk,
  input          ring_clk,
  input          rst_n,
  input          ring_rst_n,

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
  output         m_axi_bready,

  output         irq_done,
  output         irq_error,

  input  [15:0]  ring_in_data,
  input          ring_in_valid,
  output [15:0]  ring_out_data,
  output         ring_out_valid,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  wire core_rst_n;
  wire ring_rst_sync_n;

  pgo_sync #(
    .WIDTH (1)
  ) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  pgo_sync #(
    .WIDTH (1)
  ) u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  wire core_rst = ~core_rst_n;
  wire ring_rst = ~ring_rst_sync_n;

  // ---------------------------------------------------------------------------
  // Ring node and registers
  // ---------------------------------------------------------------------------

  wire        ring_req;
  wire        ring_write;
  wire [7:0]  ring_addr;
  wire [31:0] ring_wdata;
  wire        csr_ack;
  wire [31:0] csr_rdata;
  wire        csr_err;
  wire        core_ready;

  pgo_ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring_node (
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .rst              (ring_rst),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .req              (ring_req),
    .write            (ring_write),
    .addr             (ring_addr),
    .wdata            (ring_wdata),
    .ack_async        (csr_ack),
    .rdata            (csr_rdata),
    .err              (csr_err),
    .core_ready_async (core_ready)
  );

  wire        job_start;
  wire        job_abort;
  wire [8:0]  num_poses;
  wire [15:0] num_edges;
  wire [7:0]  num_iters;
  wire [39:0] map_base;
  wire [39:0] pose_base;
  wire [39:0] edge_base;
  wire        job_busy;
  wire [3:0]  job_phase;
  wire [7:0]  job_iteration;
  wire        done_pulse;
  wire        error_pulse;
  wire [7:0]  err_code;
  wire [15:0] err_info;
  wire [31:0] upd_count;
  wire [31:0] upd_cycles;
  wire [31:0] job_cycles;

  pgo_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (core_rst),
    .ring_req_async (ring_req),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .csr_err        (csr_err),
    .core_ready     (core_ready),
    .start          (job_start),
    .abort          (job_abort),
    .num_poses      (num_poses),
    .num_edges      (num_edges),
    .num_iters      (num_iters),
    .map_base       (map_base),
    .pose_base      (pose_base),
    .edge_base      (edge_base),
    .busy           (job_busy),
    .phase          (job_phase),
    .iteration      (job_iteration),
    .done_pulse     (done_pulse),
    .error_pulse    (error_pulse),
    .err_code       (err_code),
    .err_info       (err_info),
    .upd_count      (upd_count),
    .upd_cycles     (upd_cycles),
    .job_cycles     (job_cycles),
    .irq_done       (irq_done),
    .irq_error      (irq_error)
  );

  // ---------------------------------------------------------------------------
  // AXI manager
  // ---------------------------------------------------------------------------

  wire         rd_cmd_valid;
  wire         rd_cmd_ready;
  wire [39:0]  rd_cmd_addr;
  wire [10:0]  rd_cmd_beats;
  wire         rd_data_valid;
  wire [127:0] rd_data;
  wire         rd_data_pop;
  wire [4:0]   rd_fifo_count;
  wire         wr_cmd_valid;
  wire         wr_cmd_ready;
  wire [39:0]  wr_cmd_addr;
  wire [10:0]  wr_cmd_beats;
  wire         wr_data_valid;
  wire         wr_data_ready;
  wire [127:0] wr_data;
  wire         wr_done;
  wire         axi_err_valid;
  wire [1:0]   axi_err_code;
  wire         axi_clear_err;
  wire         axi_drain;
  wire         axi_idle;

  pgo_axi u_axi (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (core_rst),
    .rd_cmd_valid  (rd_cmd_valid),
    .rd_cmd_ready  (rd_cmd_ready),
    .rd_cmd_addr   (rd_cmd_addr),
    .rd_cmd_beats  (rd_cmd_beats),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_data_pop   (rd_data_pop),
    .rd_fifo_count (rd_fifo_count),
    .wr_cmd_valid  (wr_cmd_valid),
    .wr_cmd_ready  (wr_cmd_ready),
    .wr_cmd_addr   (wr_cmd_addr),
    .wr_cmd_beats  (wr_cmd_beats),
    .wr_data_valid (wr_data_valid),
    .wr_data_ready (wr_data_ready),
    .wr_data       (wr_data),
    .wr_done       (wr_done),
    .err_valid     (axi_err_valid),
    .err_code      (axi_err_code),
    .clear_err     (axi_clear_err),
    .drain         (axi_drain),
    .idle          (axi_idle),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  wire         op_issue;
  wire [2:0]   op_src;
  wire [15:0]  op_tag;
  wire         fifo_pop;
  wire         store_rd_valid;
  wire [3:0]   store_rd_bank;
  wire [7:0]   store_rd_addr;
  wire         pose_rd_valid;
  wire [7:0]   pose_rd_addr;
  wire         rhs_rd_valid;
  wire [7:0]   rhs_rd_addr;
  wire         map_wr_valid;
  wire [7:0]   map_wr_addr;
  wire [127:0] map_wr_data;
  wire         map_rd_valid;
  wire [9:0]   map_rd_addr;
  wire [31:0]  map_rd_data;
  wire         map_rd_data_valid;
  wire         pose_ld_valid;
  wire [7:0]   pose_ld_addr;
  wire [1:0]   pose_ld_part;
  wire [127:0] pose_ld_data;
  wire [9:0]   deal_bus;
  wire [35:0]  round_bus;
  wire [43:0]  step_bus;
  wire [16:0]  pivot_bus;
  wire [20:0]  result_bus;
  wire         pivot_done;
  wire         pivot_ok;
  wire         result_nonzero;
  wire [383:0] result_data;

  pgo_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst               (core_rst),
    .start             (job_start),
    .abort             (job_abort),
    .num_poses         (num_poses),
    .num_edges         (num_edges),
    .num_iters         (num_iters),
    .map_base          (map_base),
    .pose_base         (pose_base),
    .edge_base         (edge_base),
    .busy              (job_busy),
    .phase             (job_phase),
    .iteration         (job_iteration),
    .done_pulse        (done_pulse),
    .error_pulse       (error_pulse),
    .err_code          (err_code),
    .err_info          (err_info),
    .upd_count         (upd_count),
    .upd_cycles        (upd_cycles),
    .job_cycles        (job_cycles),
    .rd_cmd_valid      (rd_cmd_valid),
    .rd_cmd_ready      (rd_cmd_ready),
    .rd_cmd_addr       (rd_cmd_addr),
    .rd_cmd_beats      (rd_cmd_beats),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .rd_data_pop       (rd_data_pop),
    .rd_fifo_count     (rd_fifo_count),
    .wr_cmd_valid      (wr_cmd_valid),
    .wr_cmd_ready      (wr_cmd_ready),
    .wr_cmd_addr       (wr_cmd_addr),
    .wr_cmd_beats      (wr_cmd_beats),
    .wr_data_valid     (wr_data_valid),
    .wr_data_ready     (wr_data_ready),
    .wr_data           (wr_data),
    .wr_done           (wr_done),
    .axi_err_valid     (axi_err_valid),
    .axi_err_code      (axi_err_code),
    .axi_clear_err     (axi_clear_err),
    .axi_drain         (axi_drain),
    .axi_idle          (axi_idle),
    .op_issue          (op_issue),
    .op_src            (op_src),
    .op_tag            (op_tag),
    .fifo_pop          (fifo_pop),
    .store_rd_valid    (store_rd_valid),
    .store_rd_bank     (store_rd_bank),
    .store_rd_addr     (store_rd_addr),
    .pose_rd_valid     (pose_rd_valid),
    .pose_rd_addr      (pose_rd_addr),
    .rhs_rd_valid      (rhs_rd_valid),
    .rhs_rd_addr       (rhs_rd_addr),
    .map_wr_valid      (map_wr_valid),
    .map_wr_addr       (map_wr_addr),
    .map_wr_data       (map_wr_data),
    .map_rd_valid      (map_rd_valid),
    .map_rd_addr       (map_rd_addr),
    .map_rd_data       (map_rd_data),
    .map_rd_data_valid (map_rd_data_valid),
    .pose_ld_valid     (pose_ld_valid),
    .pose_ld_addr      (pose_ld_addr),
    .pose_ld_part      (pose_ld_part),
    .pose_ld_data      (pose_ld_data),
    .deal_bus          (deal_bus),
    .round_bus         (round_bus),
    .step_bus          (step_bus),
    .pivot_bus         (pivot_bus),
    .result_bus        (result_bus),
    .pivot_done        (pivot_done),
    .pivot_ok          (pivot_ok),
    .result_nonzero    (result_nonzero),
    .result_data       (result_data)
  );

  // ---------------------------------------------------------------------------
  // Memories and crossbar
  // ---------------------------------------------------------------------------

  wire [12*384-1:0] bank_rd_data;
  wire [11:0]       bank_rd_valid;
  wire              wr_n_valid;
  wire              wr_n_all;
  wire [3:0]        wr_n_bank;
  wire [7:0]        wr_n_addr;
  wire [383:0]      wr_n_data;
  wire              wr_s_valid;
  wire              wr_s_all;
  wire [3:0]        wr_s_bank;
  wire [7:0]        wr_s_addr;
  wire [383:0]      wr_s_data;
  wire [383:0]      pose_rd_data;
  wire              pose_rd_data_valid;
  wire              pose_wr_valid;
  wire [7:0]        pose_wr_addr;
  wire [383:0]      pose_wr_data;
  wire [191:0]      rhs_rd_data;
  wire              rhs_rd_data_valid;
  wire              rhs_wr_valid;
  wire              rhs_wr_all;
  wire [7:0]        rhs_wr_addr;
  wire [191:0]      rhs_wr_data;
  wire              opnd_valid;
  wire [383:0]      opnd_data;
  wire [15:0]       opnd_tag;
  wire              wb_valid;
  wire [1:0]        wb_target;
  wire [3:0]        wb_bank;
  wire [7:0]        wb_addr;
  wire [383:0]      wb_data;

  pgo_store u_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (core_rst),
    .rd_valid      (store_rd_valid),
    .rd_bank       (store_rd_bank),
    .rd_addr       (store_rd_addr),
    .wr_n_valid    (wr_n_valid),
    .wr_n_all      (wr_n_all),
    .wr_n_bank     (wr_n_bank),
    .wr_n_addr     (wr_n_addr),
    .wr_n_data     (wr_n_data),
    .wr_s_valid    (wr_s_valid),
    .wr_s_all      (wr_s_all),
    .wr_s_bank     (wr_s_bank),
    .wr_s_addr     (wr_s_addr),
    .wr_s_data     (wr_s_data),
    .bank_rd_data  (bank_rd_data),
    .bank_rd_valid (bank_rd_valid)
  );

  pgo_pose_mem u_pose_mem (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (core_rst),
    .rd_valid      (pose_rd_valid),
    .rd_addr       (pose_rd_addr),
    .rd_data       (pose_rd_data),
    .rd_data_valid (pose_rd_data_valid),
    .wr_valid      (pose_wr_valid),
    .wr_addr       (pose_wr_addr),
    .wr_data       (pose_wr_data),
    .ld_valid      (pose_ld_valid),
    .ld_addr       (pose_ld_addr),
    .ld_part       (pose_ld_part),
    .ld_data       (pose_ld_data)
  );

  pgo_rhs_mem u_rhs_mem (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (core_rst),
    .rd_valid      (rhs_rd_valid),
    .rd_addr       (rhs_rd_addr),
    .rd_data       (rhs_rd_data),
    .rd_data_valid (rhs_rd_data_valid),
    .wr_valid      (rhs_wr_valid),
    .wr_all        (rhs_wr_all),
    .wr_addr       (rhs_wr_addr),
    .wr_data       (rhs_wr_data)
  );

  pgo_blkmap u_blkmap (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (core_rst),
    .wr_valid      (map_wr_valid),
    .wr_addr       (map_wr_addr),
    .wr_data       (map_wr_data),
    .rd_valid      (map_rd_valid),
    .rd_addr       (map_rd_addr),
    .rd_data       (map_rd_data),
    .rd_data_valid (map_rd_data_valid)
  );

  pgo_xbar u_xbar (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (core_rst),
    .bank_rd_data  (bank_rd_data),
    .bank_rd_valid (bank_rd_valid),
    .pose_rd_data  (pose_rd_data),
    .pose_rd_valid (pose_rd_data_valid),
    .rhs_rd_data   (rhs_rd_data),
    .rhs_rd_valid  (rhs_rd_data_valid),
    .fifo_data     (rd_data),
    .fifo_pop      (fifo_pop),
    .op_issue      (op_issue),
    .op_src        (op_src),
    .op_tag        (op_tag),
    .opnd_valid    (opnd_valid),
    .opnd_data     (opnd_data),
    .opnd_tag      (opnd_tag),
    .wb_valid      (wb_valid),
    .wb_target     (wb_target),
    .wb_bank       (wb_bank),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wr_n_valid    (wr_n_valid),
    .wr_n_all      (wr_n_all),
    .wr_n_bank     (wr_n_bank),
    .wr_n_addr     (wr_n_addr),
    .wr_n_data     (wr_n_data),
    .wr_s_valid    (wr_s_valid),
    .wr_s_all      (wr_s_all),
    .wr_s_bank     (wr_s_bank),
    .wr_s_addr     (wr_s_addr),
    .wr_s_data     (wr_s_data),
    .pose_wr_valid (pose_wr_valid),
    .pose_wr_addr  (pose_wr_addr),
    .pose_wr_data  (pose_wr_data),
    .rhs_wr_valid  (rhs_wr_valid),
    .rhs_wr_all    (rhs_wr_all),
    .rhs_wr_addr   (rhs_wr_addr),
    .rhs_wr_data   (rhs_wr_data)
  );

  // ---------------------------------------------------------------------------
  // FMA array
  // ---------------------------------------------------------------------------

  pgo_fma_array #(
    .LANES (LANES)
  ) u_array (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst              (core_rst),
    .opnd_valid       (opnd_valid),
    .opnd_data        (opnd_data),
    .opnd_tag         (opnd_tag),
    .deal_valid       (deal_bus[9]),
    .deal_apply       (deal_bus[8]),
    .deal_row         (deal_bus[7:5]),
    .deal_op          (deal_bus[4:3]),
    .deal_items       (deal_bus[2:0]),
    .round_start      (round_bus[35]),
    .round_passes     (round_bus[34:32]),
    .round_swap       (round_bus[31]),
    .round_a_neg      (round_bus[30]),
    .round_c_mode     (round_bus[29:28]),
    .round_b_quad     (round_bus[27:4]),
    .round_keep       (round_bus[3:0]),
    .step_valid       (step_bus[43]),
    .step_lanes       (step_bus[42:37]),
    .step_a_src       (step_bus[36:34]),
    .step_a_idx       (step_bus[33:29]),
    .step_a_neg       (step_bus[28]),
    .step_b_src       (step_bus[27:25]),
    .step_b_slot      (step_bus[24:23]),
    .step_b_idx       (step_bus[22:17]),
    .step_b_neg       (step_bus[16]),
    .step_c_src       (step_bus[15:13]),
    .step_c_idx       (step_bus[12:8]),
    .step_c_neg       (step_bus[7]),
    .step_dest        (step_bus[6:5]),
    .step_d_idx       (step_bus[4:0]),
    .pivot_capture    (pivot_bus[16]),
    .pivot_lane       (pivot_bus[15:13]),
    .pivot_start      (pivot_bus[12]),
    .pivot_op         (pivot_bus[11]),
    .pivot_from_file  (pivot_bus[10]),
    .pivot_done       (pivot_done),
    .pivot_operand_ok (pivot_ok),
    .pivot_to_diag    (pivot_bus[9]),
    .pivot_diag_idx   (pivot_bus[8:6]),
    .pivot_to_file    (pivot_bus[5]),
    .pivot_file_idx   (pivot_bus[4:0]),
    .result_load      (result_bus[20]),
    .result_src       (result_bus[19:18]),
    .result_word      (result_bus[17:16]),
    .result_lower     (result_bus[15]),
    .result_write     (result_bus[14]),
    .result_target    (result_bus[13:12]),
    .result_bank      (result_bus[11:8]),
    .result_addr      (result_bus[7:0]),
    .result_nonzero   (result_nonzero),
    .result_data      (result_data),
    .wb_valid         (wb_valid),
    .wb_target        (wb_target),
    .wb_bank          (wb_bank),
    .wb_addr          (wb_addr),
    .wb_data          (wb_data)
  );

  // ---------------------------------------------------------------------------
  // Latency checks
  // ---------------------------------------------------------------------------

  // Read: issue at E0, bank read station at E3, crossbar centre at E4 (operand register at E5)
  reg [2:0]  issue_age_valid;
  reg [3:0]  issue_age_bank [0:2];
  reg        issue_age_store [0:2];
  reg        centre_due;

  always @(posedge clk) begin
    if (core_rst) begin
      issue_age_valid <= 3'd0;
      centre_due <= 1'b0;
    end
    else begin
      issue_age_valid <= {issue_age_valid[1:0], op_issue};
      centre_due <= issue_age_valid[2];
    end
    issue_age_bank[0] <= store_rd_bank;
    issue_age_bank[1] <= issue_age_bank[0];
    issue_age_bank[2] <= issue_age_bank[1];
    issue_age_store[0] <= store_rd_valid;
    issue_age_store[1] <= issue_age_store[0];
    issue_age_store[2] <= issue_age_store[1];
  end

  always @(posedge clk) begin
    if (!core_rst) begin
      assert (!issue_age_valid[2] || !issue_age_store[2] || bank_rd_valid == (12'd1 << issue_age_bank[2]));
      assert (!issue_age_valid[2] || issue_age_store[2] || bank_rd_valid == 12'd0);
      assert (opnd_valid == centre_due);
    end
  end

  // Write: result register at E0, row station at E2, bank command station at E3, SRAM write at E4
  reg [1:0]  wb_age_valid;
  reg [1:0]  wb_age_target [0:1];
  reg [3:0]  wb_age_bank [0:1];

  always @(posedge clk) begin
    if (core_rst)
      wb_age_valid <= 2'd0;
    else
      wb_age_valid <= {wb_age_valid[0], wb_valid};
    wb_age_target[0] <= wb_target;
    wb_age_target[1] <= wb_age_target[0];
    wb_age_bank[0] <= wb_bank;
    wb_age_bank[1] <= wb_age_bank[0];
  end

  wire wb_due_north = wb_age_valid[1] & ((wb_age_target[1] == 2'd3) | ((wb_age_target[1] == 2'd0) & (wb_age_bank[1] < 4'd6)));
  wire wb_due_south = wb_age_valid[1] & ((wb_age_target[1] == 2'd3) | ((wb_age_target[1] == 2'd0) & (wb_age_bank[1] >= 4'd6)));

  always @(posedge clk) begin
    if (!core_rst) begin
      assert (wr_n_valid == wb_due_north);
      assert (wr_s_valid == wb_due_south);
      assert (pose_wr_valid == (wb_age_valid[1] & (wb_age_target[1] == 2'd1)));
      assert (rhs_wr_valid == (wb_age_valid[1] & (wb_age_target[1] == 2'd2)));
    end
  end

endmodule
