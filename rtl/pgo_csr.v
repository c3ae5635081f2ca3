// ---------------------------------------------------------------------------
// pgo_csr.v : control and status registers, core side of handshake
// ---------------------------------------------------------------------------
module pgo_csr #(
  parameter LANES = 6
) (
  input         clk,
  input         scan_en,
  input         rst,

  input         ring_req_async,
  input         ring_write,
  input  [7:0]  ring_addr,
  input  [31:0] ring_wdata,
  output        csr_ack,
  output [31:0] csr_rdata,
  output        csr_err,
  output        core_ready,

  output        start,
  output        abort,
  output [8:0]  num_poses,
  output [15:0] num_edges,
  output [7:0]  num_iters,
  output [39:0] map_base,
  output [39:0] pose_base,
  output [39:0] edge_base,

  input         busy,
  input  [3:0]  phase,
  input  [7:0]  iteration,
  input         done_pulse,
  input         error_pulse,
  input  [7:0]  err_code,
  input  [15:0] err_info,
  input  [31:0] upd_count,
  input  [31:0] upd_cycles,
  input  [31:0] job_cycles,

  output        irq_done,
  output        irq_error
);

  localparam ADDR_ID         = 8'h00;
  localparam ADDR_HWCFG      = 8'h01;
  localparam ADDR_CTRL       = 8'h02;
  localparam ADDR_STATUS     = 8'h03;
  localparam ADDR_IRQ        = 8'h04;
  localparam ADDR_NUM_POSES  = 8'h05;
  localparam ADDR_NUM_EDGES  = 8'h06;
  localparam ADDR_NUM_ITERS  = 8'h07;
  localparam ADDR_MAP_LO     = 8'h08;
  localparam ADDR_MAP_HI     = 8'h09;
  localparam ADDR_POSE_LO    = 8'h0A;
  localparam ADDR_POSE_HI    = 8'h0B;
  localparam ADDR_EDGE_LO    = 8'h0C;
  localparam ADDR_EDGE_HI    = 8'h0D;
  localparam ADDR_UPD_COUNT  = 8'h0E;
  localparam ADDR_UPD_CYCLES = 8'h0F;
  localparam ADDR_JOB_CYCLES = 8'h10;
  localparam ADDR_ERR_INFO   = 8'h11;

  localparam ST_HOLD   = 3'd0;
  localparam ST_WAIT   = 3'd1;
  localparam ST_IDLE   = 3'd2;
  localparam ST_ACCESS = 3'd3;
  localparam ST_ACK    = 3'd4;

  // ------------------------------------------------------------------------
  // Request synchroniser and handshake
  // ------------------------------------------------------------------------
  wire req_sync;

  pgo_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (ring_req_async),
    .q   (req_sync)
  );

  // Core ready is held low for READY_HOLD cycles after a core reset, so the
  // ring side samples it low at least three times, whatever the phase of
  // the two clocks. This assumes ring_clk is at most 12 times slower than
  // clk (10 ns against 0.833 ns): 48 cycles are 40 ns, four ring_clk
  // periods. A request that the ring side raised on a stale high sample is
  // then visible here when the hold ends, and ready waits until it is
  // refused and req falls.
  localparam [5:0] READY_HOLD = 6'd48;

  reg  [2:0] state;
  reg  [5:0] hold_count;
  reg        ready;
  reg        ack;

  // After the hold, ready also waits for req to be seen low through the
  // synchroniser, which by then holds only post-reset samples. No request
  // is served while ready is low.
  always @(posedge clk) begin
    if (rst) begin
      state <= ST_HOLD;
      hold_count <= 6'd0;
      ready <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (state)
        ST_HOLD: begin
          hold_count <= hold_count + 6'd1;
          if (hold_count == READY_HOLD - 6'd1)
            state <= ST_WAIT;
        end
        ST_WAIT: begin
          if (!req_sync) begin
            ready <= 1'b1;
            state <= ST_IDLE;
          end
        end
        ST_IDLE: begin
          if (req_sync)
            state <= ST_ACCESS;
        end
        ST_ACCESS: begin
          ack <= 1'b1;
          state <= ST_ACK;
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------------
  wire access = state == ST_ACCESS;
  wire mapped = ring_addr <= ADDR_ERR_INFO;
  wire writable = (ring_addr == ADDR_CTRL) | (ring_addr == ADDR_IRQ)
                | ((ring_addr >= ADDR_NUM_POSES) & (ring_addr <= ADDR_EDGE_HI));
  wire bad = !mapped | (ring_write & !writable);
  wire wr = access & ring_write & !bad;

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------
  reg  [8:0]  num_poses_q;
  reg  [15:0] num_edges_q;
  reg  [7:0]  num_iters_q;
  reg  [27:0] map_lo_q;
  reg  [7:0]  map_hi_q;
  reg  [27:0] pose_lo_q;
  reg  [7:0]  pose_hi_q;
  reg  [27:0] edge_lo_q;
  reg  [7:0]  edge_hi_q;

  always @(posedge clk) begin
    if (rst) begin
      num_poses_q <= 9'd0;
      num_edges_q <= 16'd0;
      num_iters_q <= 8'd0;
      map_lo_q <= 28'd0;
      map_hi_q <= 8'd0;
      pose_lo_q <= 28'd0;
      pose_hi_q <= 8'd0;
      edge_lo_q <= 28'd0;
      edge_hi_q <= 8'd0;
    end else if (wr) begin
      case (ring_addr)
        ADDR_NUM_POSES: num_poses_q <= ring_wdata[8:0];
        ADDR_NUM_EDGES: num_edges_q <= ring_wdata[15:0];
        ADDR_NUM_ITERS: num_iters_q <= ring_wdata[7:0];
        ADDR_MAP_LO:    map_lo_q <= ring_wdata[31:4];
        ADDR_MAP_HI:    map_hi_q <= ring_wdata[7:0];
        ADDR_POSE_LO:   pose_lo_q <= ring_wdata[31:4];
        ADDR_POSE_HI:   pose_hi_q <= ring_wdata[7:0];
        ADDR_EDGE_LO:   edge_lo_q <= ring_wdata[31:4];
        ADDR_EDGE_HI:   edge_hi_q <= ring_wdata[7:0];
        default:        ;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Control pulses, status and interrupts
  // ------------------------------------------------------------------------
  reg        start_q;
  reg        abort_q;
  reg        done_q;
  reg        error_q;
  reg  [7:0] err_code_q;
  reg [15:0] err_info_q;
  reg        irq_done_q;
  reg        irq_error_q;

  wire ctrl_write = wr & (ring_addr == ADDR_CTRL);
  wire irq_write = wr & (ring_addr == ADDR_IRQ);
  wire start_take = ctrl_write & ring_wdata[0] & !busy;
  wire abort_take = ctrl_write & ring_wdata[1] & busy;

  // hardware events win over a clear in the same cycle
  always @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      err_code_q <= 8'd0;
      err_info_q <= 16'd0;
      irq_done_q <= 1'b0;
      irq_error_q <= 1'b0;
    end else begin
      start_q <= start_take;
      abort_q <= abort_take;

      if (done_pulse)
        done_q <= 1'b1;
      else if (start_take)
        done_q <= 1'b0;

      if (error_pulse) begin
        error_q <= 1'b1;
        err_code_q <= err_code;
        err_info_q <= err_info;
      end else if (start_take) begin
        error_q <= 1'b0;
        err_code_q <= 8'd0;
        err_info_q <= 16'd0;
      end

      if (done_pulse)
        irq_done_q <= 1'b1;
      else if (irq_write & ring_wdata[0])
        irq_done_q <= 1'b0;

      if (error_pulse)
        irq_error_q <= 1'b1;
      else if (irq_write & ring_wdata[1])
        irq_error_q <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Read data, held while ack is high
  // ------------------------------------------------------------------------
  reg  [31:0] read_value;
  reg  [31:0] rdata_q;
  reg         err_q;

  always @(*) begin
    case (ring_addr)
      ADDR_ID:         read_value = 32'h5047_4F01;
      ADDR_HWCFG:      read_value = {16'd0, 8'd12, 4'd0, LANES[3:0]};
      ADDR_STATUS:     read_value = {8'd0, iteration, err_code_q, phase, 1'b0, error_q, done_q, busy};
      ADDR_IRQ:        read_value = {30'd0, irq_error_q, irq_done_q};
      ADDR_NUM_POSES:  read_value = {23'd0, num_poses_q};
      ADDR_NUM_EDGES:  read_value = {16'd0, num_edges_q};
      ADDR_NUM_ITERS:  read_value = {24'd0, num_iters_q};
      ADDR_MAP_LO:     read_value = {map_lo_q, 4'd0};
      ADDR_MAP_HI:     read_value = {24'd0, map_hi_q};
      ADDR_POSE_LO:    read_value = {pose_lo_q, 4'd0};
      ADDR_POSE_HI:    read_value = {24'd0, pose_hi_q};
      ADDR_EDGE_LO:    read_value = {edge_lo_q, 4'd0};
      ADDR_EDGE_HI:    read_value = {24'd0, edge_hi_q};
      ADDR_UPD_COUNT:  read_value = upd_count;
      ADDR_UPD_CYCLES: read_value = upd_cycles;
      ADDR_JOB_CYCLES: read_value = job_cycles;
      ADDR_ERR_INFO:   read_value = {16'd0, err_info_q};
      default:         read_value = 32'd0;
    endcase
  end

  // no reset, so a core reset after ack rose cannot change what the ring
  // side samples
  always @(posedge clk) begin
    if (access) begin
      rdata_q <= (ring_write | bad) ? 32'd0 : read_value;
      err_q <= bad;
    end
  end

  assign csr_ack = ack;
  assign csr_rdata = rdata_q;
  assign csr_err = err_q;
  assign core_ready = ready;

  assign start = start_q;
  assign abort = abort_q;
  assign num_poses = num_poses_q;
  assign num_edges = num_edges_q;
  assign num_iters = num_iters_q;
  assign map_base = {map_hi_q, map_lo_q, 4'd0};
  assign pose_base = {pose_hi_q, pose_lo_q, 4'd0};
  assign edge_base = {edge_hi_q, edge_lo_q, 4'd0};
  assign irq_done = irq_done_q;
  assign irq_error = irq_error_q;

endmodule
