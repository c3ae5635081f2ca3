// ---------------------------------------------------------------------------
// pgo_seq.v : job sequencer, issue register and error control
// ---------------------------------------------------------------------------

module pgo_seq #(
  parameter LANES = 6
) (
  input          clk,
  input          scan_en,
  input          rst,

  input          start,
  input          abort,
  input  [8:0]   num_poses,
  input  [15:0]  num_edges,
  input  [7:0]   num_iters,
  input  [39:0]  map_base,
  input  [39:0]  pose_base,
  input  [39:0]  edge_base,
  output         busy,
  output [3:0]   phase,
  output [7:0]   iteration,
  output         done_pulse,
  output         error_pulse,
  output [7:0]   err_code,
  output [15:0]  err_info,
  output [31:0]  upd_count,
  output [31:0]  upd_cycles,
  output [31:0]  job_cycles,

  output         rd_cmd_valid,
  input          rd_cmd_ready,
  output [39:0]  rd_cmd_addr,
  output [10:0]  rd_cmd_beats,
  input          rd_data_valid,
  input  [127:0] rd_data,
  output         rd_data_pop,
  input  [4:0]   rd_fifo_count,
  output         wr_cmd_valid,
  input          wr_cmd_ready,
  output [39:0]  wr_cmd_addr,
  output [10:0]  wr_cmd_beats,
  output         wr_data_valid,
  input          wr_data_ready,
  output [127:0] wr_data,
  input          wr_done,
  input          axi_err_valid,
  input  [1:0]   axi_err_code,
  output         axi_clear_err,
  output         axi_drain,
  input          axi_idle,

  output         op_issue,
  output [2:0]   op_src,
  output [15:0]  op_tag,
  output         fifo_pop,
  output         store_rd_valid,
  output [3:0]   store_rd_bank,
  output [7:0]   store_rd_addr,
  output         pose_rd_valid,
  output [7:0]   pose_rd_addr,
  output         rhs_rd_valid,
  output [7:0]   rhs_rd_addr,

  output         map_wr_valid,
  output [7:0]   map_wr_addr,
  output [127:0] map_wr_data,
  output         map_rd_valid,
  output [9:0]   map_rd_addr,
  input  [31:0]  map_rd_data,
  input          map_rd_data_valid,

  output         pose_ld_valid,
  output [7:0]   pose_ld_addr,
  output [1:0]   pose_ld_part,
  output [127:0] pose_ld_data,

  output [9:0]   deal_bus,
  output [35:0]  round_bus,
  output [43:0]  step_bus,
  output [16:0]  pivot_bus,
  output [20:0]  result_bus,
  input          pivot_done,
  input          pivot_ok,
  input          result_nonzero,
  input  [383:0] result_data
);

  localparam [3:0] PHASE_IDLE      = 4'd0;
  localparam [3:0] PHASE_LOAD      = 4'd1;
  localparam [3:0] PHASE_CLEAR     = 4'd2;
  localparam [3:0] PHASE_LINEARIZE = 4'd3;
  localparam [3:0] PHASE_FACTOR    = 4'd4;
  localparam [3:0] PHASE_SOLVE     = 4'd5;
  localparam [3:0] PHASE_UPDATE    = 4'd6;
  localparam [3:0] PHASE_STORE     = 4'd7;
  localparam [3:0] PHASE_DRAIN     = 4'd8;

  localparam [7:0] ERR_SLVERR  = 8'd1;
  localparam [7:0] ERR_DECERR  = 8'd2;
  localparam [7:0] ERR_CONFIG  = 8'd5;
  localparam [7:0] ERR_ABORT   = 8'd6;

  localparam [2:0] SRC_BANK = 3'd0;
  localparam [2:0] SRC_POSE = 3'd1;
  localparam [2:0] SRC_RHS  = 3'd2;
  localparam [2:0] SRC_FIFO = 3'd3;
  localparam [2:0] SRC_ZERO = 3'd4;

  localparam [1:0] TARGET_BANK  = 2'd0;
  localparam [1:0] TARGET_POSE  = 2'd1;
  localparam [1:0] TARGET_RHS   = 2'd2;
  localparam [1:0] TARGET_CLEAR = 2'd3;

  localparam [2:0] GROUP_RESULT = 3'd4;

  // ---------------------------------------------------------------------------
  // Job state
  // ---------------------------------------------------------------------------

  reg  [3:0]  state;
  reg  [8:0]  poses;
  reg  [15:0] edges;
  reg  [7:0]  iters;
  reg  [39:0] map_addr;
  reg  [39:0] pose_addr;
  reg  [39:0] edge_addr;
  reg  [7:0]  iter_count;
  reg         loading_map;
  reg  [9:0]  beat_count;
  reg  [8:0]  word_count;
  reg         command_sent;
  reg         fail_seen;
  reg  [7:0]  fail_code;
  reg  [15:0] fail_info;
  reg         done_reg;
  reg         error_reg;
  reg         drain_reg;
  reg         clear_reg;
  reg  [31:0] job_counter;

  wire running = (state != PHASE_IDLE) & (state != PHASE_DRAIN);
  wire solving = (state == PHASE_SOLVE);
  wire kill = ~running;

  // Engine handshakes
  wire        lin_finished;
  wire        lin_fail;
  wire [7:0]  lin_fail_code;
  wire [15:0] lin_fail_info;
  wire        fac_finished;
  wire        fac_fail;
  wire [7:0]  fac_fail_code;
  wire [15:0] fac_fail_info;
  wire        sol_finished;
  wire        upd_finished;
  wire        upd_fail;
  wire [15:0] upd_fail_info;

  reg         lin_go;
  reg         fac_go;
  reg         sol_go;
  reg         upd_go;

  // Shared buses; an idle engine drives zero, so one OR merges them
  wire [31:0] read_lin;
  wire [31:0] read_fac;
  wire [31:0] read_sol;
  wire [31:0] read_upd;
  wire [31:0] read_tri;
  reg  [31:0] read_job;
  wire [31:0] read_any = read_lin | read_fac | read_sol | read_upd | read_tri | read_job;
  wire        read_ready;

  wire [9:0]  deal_lin;
  wire [9:0]  deal_fac;
  wire [9:0]  deal_sol;
  wire [9:0]  deal_tri;
  wire [35:0] round_lin;
  wire [35:0] round_fac;
  wire [35:0] round_sol;
  wire [43:0] step_tri;
  wire [43:0] step_upd;
  wire [16:0] pivot_tri;
  wire [16:0] pivot_upd;
  wire [20:0] result_lin;
  wire [20:0] result_fac;
  wire [20:0] result_sol;
  wire [20:0] result_upd;
  reg  [20:0] result_job;

  assign deal_bus = deal_lin | deal_fac | deal_sol | deal_tri;
  assign round_bus = round_lin | round_fac | round_sol;
  assign step_bus = step_tri | step_upd;
  assign pivot_bus = pivot_tri | pivot_upd;
  assign result_bus = result_lin | result_fac | result_sol | result_upd | result_job;

  wire [10:0] map_lin;
  wire [10:0] map_fac;
  wire [10:0] map_sol;
  wire [10:0] map_any = map_lin | map_fac | map_sol;

  assign map_rd_valid = map_any[10];
  assign map_rd_addr = map_any[9:0];

  // Triangular engine, shared by FACTOR and SOLVE
  wire        tri_go_fac;
  wire [1:0]  tri_mode_fac;
  wire [2:0]  tri_src_fac;
  wire [3:0]  tri_bank_fac;
  wire [7:0]  tri_addr_fac;
  wire        tri_go_sol;
  wire [1:0]  tri_mode_sol;
  wire [2:0]  tri_src_sol;
  wire [7:0]  tri_addr_sol;
  wire        tri_finished;
  wire        tri_pivot_fail;

  pgo_seq_tri #(
    .LANES (LANES)
  ) u_tri (
    .clk        (clk),
    .rst        (rst),
    .kill       (kill),
    .go         (tri_go_fac | tri_go_sol),
    .mode       (solving ? tri_mode_sol : tri_mode_fac),
    .x_src      (solving ? tri_src_sol : tri_src_fac),
    .x_bank     (tri_bank_fac),
    .x_addr     (solving ? tri_addr_sol : tri_addr_fac),
    .lkk_slot   (2'd0),
    .finished   (tri_finished),
    .pivot_fail (tri_pivot_fail),
    .read_bus   (read_tri),
    .read_ready (read_ready),
    .deal_bus   (deal_tri),
    .step_bus   (step_tri),
    .pivot_bus  (pivot_tri),
    .pivot_done (pivot_done),
    .pivot_ok   (pivot_ok)
  );

  // ---------------------------------------------------------------------------
  // Phase engines
  // ---------------------------------------------------------------------------

  wire [39:0] edge_cmd_addr;
  wire        edge_cmd_valid;

  pgo_seq_lin #(
    .LANES (LANES)
  ) u_lin (
    .clk            (clk),
    .rst            (rst),
    .kill           (kill),
    .go             (lin_go),
    .num_poses      (poses),
    .num_edges      (edges),
    .edge_base      (edge_addr),
    .finished       (lin_finished),
    .fail           (lin_fail),
    .fail_code      (lin_fail_code),
    .fail_info      (lin_fail_info),
    .cmd_valid      (edge_cmd_valid),
    .cmd_ready      (rd_cmd_ready),
    .cmd_addr       (edge_cmd_addr),
    .fifo_valid     (rd_data_valid),
    .fifo_head      (rd_data[31:0]),
    .fifo_type      (rd_data[39:32]),
    .map_bus        (map_lin),
    .map_valid      (map_rd_data_valid),
    .map_data       (map_rd_data),
    .read_bus       (read_lin),
    .read_ready     (read_ready),
    .deal_bus       (deal_lin),
    .round_bus      (round_lin),
    .result_bus     (result_lin),
    .result_nonzero (result_nonzero)
  );

  wire        upd_counted;
  wire        upd_cycle;

  pgo_seq_fac #(
    .LANES (LANES)
  ) u_fac (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .kill           (kill),
    .go             (fac_go),
    .num_poses      (poses),
    .finished       (fac_finished),
    .fail           (fac_fail),
    .fail_code      (fac_fail_code),
    .fail_info      (fac_fail_info),
    .update_issued  (upd_counted),
    .update_cycle   (upd_cycle),
    .tri_go         (tri_go_fac),
    .tri_mode       (tri_mode_fac),
    .tri_src        (tri_src_fac),
    .tri_bank       (tri_bank_fac),
    .tri_addr       (tri_addr_fac),
    .tri_finished   (tri_finished),
    .tri_pivot_fail (tri_pivot_fail),
    .map_bus        (map_fac),
    .map_valid      (map_rd_data_valid),
    .map_data       (map_rd_data),
    .read_bus       (read_fac),
    .read_ready     (read_ready),
    .deal_bus       (deal_fac),
    .round_bus      (round_fac),
    .result_bus     (result_fac),
    .result_nonzero (result_nonzero)
  );

  pgo_seq_sol u_sol (
    .clk          (clk),
    .rst          (rst),
    .kill         (kill),
    .go           (sol_go),
    .num_poses    (poses),
    .finished     (sol_finished),
    .tri_go       (tri_go_sol),
    .tri_mode     (tri_mode_sol),
    .tri_src      (tri_src_sol),
    .tri_addr     (tri_addr_sol),
    .tri_finished (tri_finished),
    .map_bus      (map_sol),
    .map_valid    (map_rd_data_valid),
    .map_data     (map_rd_data),
    .read_bus     (read_sol),
    .read_ready   (read_ready),
    .deal_bus     (deal_sol),
    .round_bus    (round_sol),
    .result_bus   (result_sol)
  );

  pgo_seq_upd u_upd (
    .clk        (clk),
    .rst        (rst),
    .kill       (kill),
    .go         (upd_go),
    .num_poses  (poses),
    .finished   (upd_finished),
    .fail       (upd_fail),
    .fail_info  (upd_fail_info),
    .read_bus   (read_upd),
    .read_ready (read_ready),
    .step_bus   (step_upd),
    .pivot_bus  (pivot_upd),
    .result_bus (result_upd),
    .pivot_done (pivot_done),
    .pivot_ok   (pivot_ok)
  );

  // ---------------------------------------------------------------------------
  // Issue register (E0) with reservation and write hold
  // ---------------------------------------------------------------------------

  wire        req_valid = read_any[31];
  wire [2:0]  req_src = read_any[30:28];
  wire [3:0]  req_bank = read_any[27:24];
  wire [7:0]  req_addr = read_any[23:16];
  wire [15:0] req_tag = read_any[15:0];

  // Writes from the result register load to E4, by age in cycles
  wire        write_now = result_bus[20] & result_bus[14];
  wire [1:0]  write_target_now = result_bus[13:12];
  wire [3:0]  write_bank_now = result_bus[11:8];
  wire [7:0]  write_addr_now = result_bus[7:0];

  reg  [4:0]  write_age_valid;
  reg  [1:0]  write_age_target [0:4];
  reg  [3:0]  write_age_bank [0:4];
  reg  [7:0]  write_age_addr [0:4];
  integer     a;

  always @(posedge clk) begin
    if (rst)
      write_age_valid <= 5'd0;
    else
      write_age_valid <= {write_age_valid[3:0], write_now};
  end

  always @(posedge clk) begin
    write_age_target[0] <= write_target_now;
    write_age_bank[0] <= write_bank_now;
    write_age_addr[0] <= write_addr_now;
    for (a = 1; a < 5; a = a + 1) begin
      write_age_target[a] <= write_age_target[a-1];
      write_age_bank[a] <= write_age_bank[a-1];
      write_age_addr[a] <= write_age_addr[a-1];
    end
  end

  // Request as a write would name it
  wire       req_memory = (req_src == SRC_BANK) | (req_src == SRC_POSE) | (req_src == SRC_RHS);
  wire [1:0] req_target = (req_src == SRC_POSE) ? TARGET_POSE : ((req_src == SRC_RHS) ? TARGET_RHS : TARGET_BANK);

  function write_blocks;
    input       valid;
    input [1:0] target;
    input [3:0] bank;
    input [7:0] addr;
    input       same_word;
    begin
      if (!valid)
        write_blocks = 1'b0;
      else if (target == TARGET_CLEAR)
        write_blocks = 1'b1;
      else if (target != req_target)
        write_blocks = 1'b0;
      else if (target == TARGET_BANK)
        write_blocks = (bank == req_bank) & (!same_word | (addr == req_addr));
      else
        write_blocks = !same_word | (addr == req_addr);
    end
  endfunction

  // A read waits until a write to its word has landed, and keeps off a bank whose station a write holds
  wire hold_now = write_blocks(write_now, write_target_now, write_bank_now, write_addr_now, 1'b1);
  wire hold_age0 = write_blocks(write_age_valid[0], write_age_target[0], write_age_bank[0], write_age_addr[0], 1'b1);
  wire hold_age1 = write_blocks(write_age_valid[1], write_age_target[1], write_age_bank[1], write_age_addr[1], 1'b1);
  wire hold_age2 = write_blocks(write_age_valid[2], write_age_target[2], write_age_bank[2], write_age_addr[2], 1'b1);
  wire hold_age3 = write_blocks(write_age_valid[3], write_age_target[3], write_age_bank[3], write_age_addr[3], 1'b1);
  wire reserve = write_blocks(write_age_valid[1], write_age_target[1], write_age_bank[1], write_age_addr[1], 1'b0);
  wire write_hold = req_memory & (hold_now | hold_age0 | hold_age1 | hold_age2 | hold_age3 | reserve);

  // FIFO pops need a beat behind any pop already in E0
  reg        issue_valid;
  reg  [2:0] issue_src;
  reg  [3:0] issue_bank;
  reg  [7:0] issue_addr;
  reg [15:0] issue_tag;

  wire issue_pop = issue_valid & (issue_src == SRC_FIFO);
  wire fifo_short = (req_src == SRC_FIFO) & ((rd_fifo_count == 5'd0) | (issue_pop & (rd_fifo_count < 5'd2)));

  assign read_ready = req_valid & ~write_hold & ~fifo_short;

  always @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= read_ready;
  end

  always @(posedge clk) begin
    issue_src <= req_src;
    issue_bank <= req_bank;
    issue_addr <= req_addr;
    issue_tag <= req_tag;
  end

  assign op_issue = issue_valid;
  assign op_src = (issue_src == SRC_ZERO) ? SRC_BANK : issue_src;
  assign op_tag = issue_tag;
  assign fifo_pop = issue_pop;
  assign store_rd_valid = issue_valid & (issue_src == SRC_BANK);
  assign store_rd_bank = issue_bank;
  assign store_rd_addr = issue_addr;
  assign pose_rd_valid = issue_valid & (issue_src == SRC_POSE);
  assign pose_rd_addr = issue_addr;
  assign rhs_rd_valid = issue_valid & (issue_src == SRC_RHS);
  assign rhs_rd_addr = issue_addr;

  // A read issued at E0 sees no write to its word with E0 fewer than three cycles earlier
  wire issue_memory = (issue_src == SRC_BANK) | (issue_src == SRC_POSE) | (issue_src == SRC_RHS);
  wire [1:0] issue_target = (issue_src == SRC_POSE) ? TARGET_POSE : ((issue_src == SRC_RHS) ? TARGET_RHS : TARGET_BANK);
  reg  [2:0] early_write;
  integer    b;

  always @(*) begin
    for (b = 0; b < 3; b = b + 1)
      early_write[b] = write_age_valid[b] & (write_age_target[b] == issue_target)
                     & (write_age_addr[b] == issue_addr)
                     & ((issue_target != TARGET_BANK) | (write_age_bank[b] == issue_bank));
  end

  always @(posedge clk) begin
    if (!rst && issue_valid && issue_memory)
      assert (early_write == 3'd0);
  end

  // ---------------------------------------------------------------------------
  // Job sequence
  // ---------------------------------------------------------------------------

  wire load_pop = (state == PHASE_LOAD) & command_sent & rd_data_valid & ~fail_seen;
  wire map_beat = load_pop & loading_map;
  wire pose_beat = load_pop & ~loading_map;

  assign map_wr_valid = map_beat;
  assign map_wr_addr = beat_count[7:0];
  assign map_wr_data = rd_data;
  assign pose_ld_valid = pose_beat;
  assign pose_ld_addr = word_count[7:0];
  assign pose_ld_part = beat_count[1:0];
  assign pose_ld_data = rd_data;

  // Map beats are checked four words at a time, a cycle after they are written to the map
  reg         check_valid;
  reg [127:0] check_beat;
  reg [7:0]   check_index;

  always @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= map_beat & running;
  end

  always @(posedge clk) begin
    check_beat <= rd_data;
    check_index <= beat_count[7:0];
  end

  wire [3:0] word_bad;
  wire [9:0] word_base = {check_index, 2'd0};

  genvar q;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_check
      wire [31:0] word = check_beat[32*q+31:32*q];
      wire [9:0]  index = word_base + q;
      wire [9:0]  pointer = word[20:11];
      wire [9:0]  count = word[30:21];
      wire [10:0] list_end = {1'b0, pointer} + {1'b0, count};
      wire        diagonal = ({1'b0, index} < {1'b0, poses});
      wire        place_bad = (word[3:0] > 4'd11) | (word[10:4] > 7'd84);
      wire        list_bad = (count != 10'd0) & (({1'b0, pointer} < {1'b0, poses}) | (list_end > 11'd1024));
      wire        row_bad = ({1'b0, word[18:11]} >= poses);

      assign word_bad[q] = place_bad | (diagonal ? list_bad : row_bad);
    end
  endgenerate

  wire [1:0] first_bad = word_bad[0] ? 2'd0 : (word_bad[1] ? 2'd1 : (word_bad[2] ? 2'd2 : 2'd3));

  // AXI commands
  reg        job_cmd_valid;
  reg [39:0] job_cmd_addr;
  reg [10:0] job_cmd_beats;
  reg        store_cmd_valid;
  reg        store_beat_valid;
  reg  [1:0] store_part;

  assign rd_cmd_valid = job_cmd_valid | edge_cmd_valid;
  assign rd_cmd_addr = job_cmd_valid ? job_cmd_addr : edge_cmd_addr;
  assign rd_cmd_beats = job_cmd_valid ? job_cmd_beats : 11'd13;
  assign rd_data_pop = load_pop | fifo_pop;

  assign wr_cmd_valid = store_cmd_valid;
  assign wr_cmd_addr = pose_addr;
  assign wr_cmd_beats = {poses, 1'b0} + {2'd0, poses};
  assign wr_data_valid = store_beat_valid;
  assign wr_data = result_data[128*store_part +: 128];

  // Error sources, first one wins
  wire       engine_fail = lin_fail | fac_fail | upd_fail;
  wire [7:0] engine_code = lin_fail ? lin_fail_code : (fac_fail ? fac_fail_code : 8'd3);
  wire [15:0] engine_info = lin_fail ? lin_fail_info : (fac_fail ? fac_fail_info : upd_fail_info);
  wire       axi_fail = axi_err_valid & running;
  wire       config_fail = check_valid & (|word_bad);

  reg        store_read;
  reg  [8:0] store_pose;
  reg  [3:0] store_wait;

  always @(posedge clk) begin
    if (rst) begin
      state <= PHASE_IDLE;
      lin_go <= 1'b0;
      fac_go <= 1'b0;
      sol_go <= 1'b0;
      upd_go <= 1'b0;
      job_cmd_valid <= 1'b0;
      store_cmd_valid <= 1'b0;
      store_beat_valid <= 1'b0;
      read_job <= 32'd0;
      result_job <= 21'd0;
      done_reg <= 1'b0;
      error_reg <= 1'b0;
      drain_reg <= 1'b0;
      clear_reg <= 1'b0;
      fail_seen <= 1'b0;
      fail_code <= 8'd0;
      fail_info <= 16'd0;
      iter_count <= 8'd0;
    end
    else begin
      lin_go <= 1'b0;
      fac_go <= 1'b0;
      sol_go <= 1'b0;
      upd_go <= 1'b0;
      done_reg <= 1'b0;
      error_reg <= 1'b0;
      clear_reg <= 1'b0;
      result_job <= 21'd0;

      if (job_cmd_valid & rd_cmd_ready)
        job_cmd_valid <= 1'b0;

      if (store_cmd_valid & wr_cmd_ready)
        store_cmd_valid <= 1'b0;

      // Errors and abort end the job through the drain
      if (running & (axi_fail | engine_fail | config_fail | abort)) begin
        state <= PHASE_DRAIN;
        drain_reg <= 1'b1;
        read_job <= 32'd0;
        job_cmd_valid <= 1'b0;
        store_cmd_valid <= 1'b0;
        store_beat_valid <= 1'b0;
        fail_seen <= 1'b1;
        if (axi_fail) begin
          fail_code <= (axi_err_code == 2'd1) ? ERR_SLVERR : ERR_DECERR;
          fail_info <= 16'd0;
        end
        else if (config_fail) begin
          fail_code <= ERR_CONFIG;
          fail_info <= {6'd0, word_base + {8'd0, first_bad}};
        end
        else if (engine_fail) begin
          fail_code <= engine_code;
          fail_info <= engine_info;
        end
        else begin
          fail_code <= ERR_ABORT;
          fail_info <= 16'd0;
        end
      end
      else begin
        case (state)
          PHASE_IDLE: begin
            if (start) begin
              poses <= num_poses;
              edges <= num_edges;
              iters <= num_iters;
              map_addr <= map_base;
              pose_addr <= pose_base;
              edge_addr <= edge_base;
              iter_count <= 8'd0;
              fail_seen <= 1'b0;
              fail_code <= 8'd0;
              fail_info <= 16'd0;
              if (num_poses == 9'd0 || num_poses > 9'd256) begin
                state <= PHASE_DRAIN;
                drain_reg <= 1'b1;
                fail_seen <= 1'b1;
                fail_code <= ERR_CONFIG;
              end
              else begin
                state <= PHASE_LOAD;
                loading_map <= 1'b1;
                command_sent <= 1'b0;
                beat_count <= 10'd0;
                word_count <= 9'd0;
              end
            end
          end

          // Map then poses, beat by beat from the FIFO head
          PHASE_LOAD: begin
            if (!command_sent) begin
              job_cmd_valid <= 1'b1;
              job_cmd_addr <= loading_map ? map_addr : pose_addr;
              job_cmd_beats <= loading_map ? 11'd256 : {poses, 1'b0} + {2'd0, poses};
              command_sent <= 1'b1;
            end
            else if (load_pop) begin
              if (loading_map) begin
                if (beat_count == 10'd255) begin
                  loading_map <= 1'b0;
                  command_sent <= 1'b0;
                  beat_count <= 10'd0;
                end
                else begin
                  beat_count <= beat_count + 10'd1;
                end
              end
              else if (beat_count[1:0] == 2'd2) begin
                beat_count <= 10'd0;
                if (word_count + 9'd1 == poses) begin
                  state <= (iters == 8'd0) ? PHASE_STORE : PHASE_CLEAR;
                  word_count <= 9'd0;
                  store_read <= 1'b0;
                  store_pose <= 9'd0;
                  store_cmd_valid <= (iters == 8'd0);
                end
                else begin
                  word_count <= word_count + 9'd1;
                end
              end
              else begin
                beat_count <= beat_count + 10'd1;
              end
            end
          end

          // One clear-all write a word address
          PHASE_CLEAR: begin
            result_job <= {1'b1, 2'd0, 2'd0, 1'b0, 1'b1, TARGET_CLEAR, 4'd0, word_count[7:0]};
            if (word_count == 9'd255) begin
              state <= PHASE_LINEARIZE;
              lin_go <= 1'b1;
            end
            word_count <= word_count + 9'd1;
          end

          PHASE_LINEARIZE: begin
            if (lin_finished) begin
              state <= PHASE_FACTOR;
              fac_go <= 1'b1;
            end
          end

          PHASE_FACTOR: begin
            if (fac_finished) begin
              state <= PHASE_SOLVE;
              sol_go <= 1'b1;
            end
          end

          PHASE_SOLVE: begin
            if (sol_finished) begin
              state <= PHASE_UPDATE;
              upd_go <= 1'b1;
            end
          end

          PHASE_UPDATE: begin
            if (upd_finished) begin
              iter_count <= iter_count + 8'd1;
              word_count <= 9'd0;
              if (iter_count + 8'd1 == iters) begin
                state <= PHASE_STORE;
                store_read <= 1'b0;
                store_pose <= 9'd0;
                store_cmd_valid <= 1'b1;
              end
              else begin
                state <= PHASE_CLEAR;
              end
            end
          end

          // Pose word into the result register, then three beats
          PHASE_STORE: begin
            if (!store_read) begin
              if (store_pose == poses) begin
                if (wr_done)
                  state <= PHASE_DRAIN;
              end
              else if (!read_job[31]) begin
                read_job <= {1'b1, SRC_POSE, 4'd0, store_pose[7:0], GROUP_RESULT, 13'd0};
              end
              else if (read_ready) begin
                read_job <= 32'd0;
                store_read <= 1'b1;
                store_wait <= 4'd7;
                store_part <= 2'd0;
              end
            end
            else if (store_wait != 4'd0) begin
              store_wait <= store_wait - 4'd1;
              if (store_wait == 4'd1)
                store_beat_valid <= 1'b1;
            end
            else if (store_beat_valid & wr_data_ready) begin
              if (store_part == 2'd2) begin
                store_beat_valid <= 1'b0;
                store_read <= 1'b0;
                store_pose <= store_pose + 9'd1;
              end
              else begin
                store_part <= store_part + 2'd1;
              end
            end
          end

          PHASE_DRAIN: begin
          end

          default: begin
            state <= PHASE_IDLE;
          end
        endcase
      end

      // Drain: nothing new on AXI, owed beats settled, the manager's sticky error cleared, then report
      if (state == PHASE_DRAIN) begin
        if (clear_reg) begin
          drain_reg <= 1'b0;
          state <= PHASE_IDLE;
          if (fail_seen)
            error_reg <= 1'b1;
          else
            done_reg <= 1'b1;
        end
        else if (axi_idle & drain_reg) begin
          clear_reg <= 1'b1;
        end
        else if (!drain_reg) begin
          drain_reg <= 1'b1;
        end
      end
    end
  end

  // STORE ends through the drain state so the last B response is counted; drain only asserts after a fault
  assign axi_drain = drain_reg & fail_seen;
  assign axi_clear_err = clear_reg;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  reg [31:0] update_total;
  reg [31:0] update_cycles;

  always @(posedge clk) begin
    if (rst) begin
      job_counter <= 32'd0;
      update_total <= 32'd0;
      update_cycles <= 32'd0;
    end
    else if (state == PHASE_IDLE && start) begin
      job_counter <= 32'd1;
      update_total <= 32'd0;
      update_cycles <= 32'd0;
    end
    else begin
      if (state != PHASE_IDLE)
        job_counter <= job_counter + 32'd1;
      if (upd_counted)
        update_total <= update_total + 32'd1;
      if (upd_cycle)
        update_cycles <= update_cycles + 32'd1;
    end
  end

  assign busy = (state != PHASE_IDLE);
  assign phase = state;
  assign iteration = iter_count;
  assign done_pulse = done_reg;
  assign error_pulse = error_reg;
  assign err_code = fail_code;
  assign err_info = fail_info;
  assign upd_count = update_total;
  assign upd_cycles = update_cycles;
  assign job_cycles = job_counter;

endmodule
