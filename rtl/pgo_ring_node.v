// ---------------------------------------------------------------------------
// pgo_ring_node.v : register-ring node and CSR request handshake
// ---------------------------------------------------------------------------
module pgo_ring_node #(
  parameter RING_NODE_ID = 6'd9
) (
  input         ring_clk,
  input         scan_en,
  input         rst,

  input  [15:0] ring_in_data,
  input         ring_in_valid,
  output [15:0] ring_out_data,
  output        ring_out_valid,

  output        req,
  output        write,
  output [7:0]  addr,
  output [31:0] wdata,
  input         ack_async,
  input  [31:0] rdata,
  input         err,
  input         core_ready_async
);

  localparam KIND_READ      = 2'd0;
  localparam KIND_WRITE     = 2'd1;
  localparam KIND_READ_RSP  = 2'd2;
  localparam KIND_WRITE_RSP = 2'd3;

  localparam RX_DROP = 2'd0;
  localparam RX_FWD  = 2'd1;
  localparam RX_OWN  = 2'd2;

  localparam SVC_IDLE = 2'd0;
  localparam SVC_ARM  = 2'd1;
  localparam SVC_REQ  = 2'd2;
  localparam SVC_RESP = 2'd3;

  // a response may start only if the foreign buffer can take every flit
  // that arrives while the response and its trailing idle cycle go out
  localparam FIFO_LIMIT = 4'd6;

  // ------------------------------------------------------------------------
  // Synchronisers
  // ------------------------------------------------------------------------
  wire ack_sync;
  wire core_ready_sync;

  pgo_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (ack_async),
    .q   (ack_sync)
  );

  pgo_sync #(.WIDTH(1)) u_ready_sync (
    .clk (ring_clk),
    .d   (core_ready_async),
    .q   (core_ready_sync)
  );

  // ------------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------------

  // The valid samples run on through reset, so an idle cycle seen on the
  // last reset edge already frames the first header after reset.
  reg  [15:0] in_data;
  reg         in_valid;
  reg         in_valid_prev;
  reg         in_live;

  always @(posedge ring_clk) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
    in_valid_prev <= in_valid;
    in_live <= !rst;
  end

  wire       in_flit = in_live & in_valid;
  wire       in_head = in_flit & !in_valid_prev;
  wire       in_idle = in_live & !in_valid;
  wire [1:0] head_kind = in_data[15:14];
  wire [5:0] head_dest = in_data[13:8];
  wire [5:0] head_src = in_data[7:2];
  wire       head_mine = head_dest == RING_NODE_ID;

  // ------------------------------------------------------------------------
  // Packet framing and capture
  // ------------------------------------------------------------------------
  reg  [1:0]  rx_mode;
  reg  [2:0]  rx_count;
  reg  [1:0]  cap_kind;
  reg  [5:0]  cap_src;
  reg         cap_bad;
  reg  [7:0]  cap_addr;
  reg         cap_addr_bad;
  reg  [31:0] cap_data;

  always @(posedge ring_clk) begin
    if (rst) begin
      rx_mode <= RX_DROP;
      rx_count <= 3'd0;
    end else if (in_head) begin
      rx_mode <= head_mine ? RX_OWN : RX_FWD;
      rx_count <= 3'd1;
    end else if (!in_flit) begin
      rx_mode <= RX_DROP;
    end else if (rx_count != 3'd7) begin
      rx_count <= rx_count + 3'd1;
    end
  end

  always @(posedge ring_clk) begin
    if (in_head) begin
      cap_kind <= head_kind;
      cap_src <= head_src;
      cap_bad <= in_data[0];
    end
    if (in_flit & !in_head & (rx_count == 3'd1)) begin
      cap_addr <= in_data[7:0];
      cap_addr_bad <= in_data[15:8] != 8'd0;
    end
    if (in_flit & !in_head & (rx_count == 3'd2))
      cap_data[15:0] <= in_data;
    if (in_flit & !in_head & (rx_count == 3'd3))
      cap_data[31:16] <= in_data;
  end

  // request complete on the idle cycle after its last flit
  wire own_end = in_idle & (rx_mode == RX_OWN);
  wire read_ok = (cap_kind == KIND_READ) & (rx_count == 3'd2);
  wire write_ok = (cap_kind == KIND_WRITE) & (rx_count == 3'd4);
  wire req_event = own_end & !cap_bad & (read_ok | write_ok);

  // foreign flits
  wire fwd_push = in_head ? !head_mine : (in_flit & (rx_mode == RX_FWD));

  // ------------------------------------------------------------------------
  // Foreign flit buffer
  // ------------------------------------------------------------------------
  reg  [16:0] fifo_mem [0:7];
  reg  [2:0]  fifo_head;
  reg  [2:0]  fifo_tail;
  reg  [3:0]  fifo_count;
  wire        fifo_pop;

  always @(posedge ring_clk) begin
    if (rst) begin
      fifo_head <= 3'd0;
      fifo_tail <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (fwd_push)
        fifo_tail <= fifo_tail + 3'd1;
      if (fifo_pop)
        fifo_head <= fifo_head + 3'd1;
      fifo_count <= fifo_count + {3'd0, fwd_push} - {3'd0, fifo_pop};
    end
    if (fwd_push)
      fifo_mem[fifo_tail] <= {in_head, in_data};
  end

  wire [16:0] fifo_front = fifo_mem[fifo_head];
  wire        fifo_front_first = fifo_front[16];

  // ------------------------------------------------------------------------
  // Service of one request
  // ------------------------------------------------------------------------
  reg  [1:0]  svc_state;
  reg  [5:0]  svc_src;
  reg         svc_err;
  reg  [31:0] svc_data;
  reg         req_q;
  reg         write_q;
  reg  [7:0]  addr_q;
  reg  [31:0] wdata_q;
  reg         rej_pending;
  reg         rej_write;
  reg  [5:0]  rej_src;
  wire        tx_start_svc;
  wire        tx_start_rej;

  always @(posedge ring_clk) begin
    if (rst) begin
      svc_state <= SVC_IDLE;
      req_q <= 1'b0;
    end else begin
      case (svc_state)
        SVC_IDLE: begin
          if (req_event) begin
            svc_src <= cap_src;
            svc_data <= 32'd0;
            svc_err <= 1'b1;
            if (core_ready_sync & !cap_addr_bad)
              svc_state <= SVC_ARM;
            else
              svc_state <= SVC_RESP;
          end
        end
        SVC_ARM: begin
          if (!core_ready_sync) begin
            svc_state <= SVC_RESP;
          end else if (!ack_sync) begin
            req_q <= 1'b1;
            svc_state <= SVC_REQ;
          end
        end
        SVC_REQ: begin
          if (ack_sync) begin
            svc_data <= rdata;
            svc_err <= err;
            req_q <= 1'b0;
            svc_state <= SVC_RESP;
          end else if (!core_ready_sync) begin
            req_q <= 1'b0;
            svc_state <= SVC_RESP;
          end
        end
        default: begin
          if (tx_start_svc)
            svc_state <= SVC_IDLE;
        end
      endcase
    end
  end

  // request fields, held while req is high; no reset, so a crossing that
  // a ring reset cuts short still sees the fields it was raised with
  always @(posedge ring_clk) begin
    if ((svc_state == SVC_IDLE) & req_event) begin
      write_q <= cap_kind[0];
      addr_q <= cap_addr;
      wdata_q <= cap_data;
    end
  end

  // a request that meets one in service gets an error response
  always @(posedge ring_clk) begin
    if (rst) begin
      rej_pending <= 1'b0;
    end else if (req_event & (svc_state != SVC_IDLE) & (!rej_pending | tx_start_rej)) begin
      rej_pending <= 1'b1;
      rej_write <= cap_kind[0];
      rej_src <= cap_src;
    end else if (tx_start_rej) begin
      rej_pending <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Response transmitter and output register
  // ------------------------------------------------------------------------
  reg         out_valid;
  reg  [15:0] out_data;
  reg         tx_active;
  reg  [1:0]  tx_index;
  reg  [15:0] tx_data_low;
  reg  [15:0] tx_data_high;

  wire        tx_write = (svc_state == SVC_RESP) ? write_q : rej_write;
  wire [3:0]  tx_len = tx_write ? 4'd1 : 4'd3;
  wire        tx_room = (fifo_count + tx_len) <= FIFO_LIMIT;
  wire        tx_free = !tx_active & !out_valid & tx_room;

  assign tx_start_svc = tx_free & (svc_state == SVC_RESP);
  assign tx_start_rej = tx_free & (svc_state != SVC_RESP) & rej_pending;

  wire        tx_start = tx_start_svc | tx_start_rej;
  wire [5:0]  tx_dest = tx_start_svc ? svc_src : rej_src;
  wire        tx_err = tx_start_svc ? svc_err : 1'b1;
  wire [31:0] tx_word = tx_start_svc ? svc_data : 32'd0;
  wire [1:0]  tx_kind = tx_write ? KIND_WRITE_RSP : KIND_READ_RSP;
  wire [15:0] tx_head = {tx_kind, tx_dest, RING_NODE_ID, tx_err, 1'b0};

  assign fifo_pop = !tx_start & !tx_active & (fifo_count != 4'd0) & (!fifo_front_first | !out_valid);

  always @(posedge ring_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      tx_active <= 1'b0;
      tx_index <= 2'd0;
    end else if (tx_start) begin
      out_valid <= 1'b1;
      out_data <= tx_head;
      tx_active <= !tx_write;
      tx_index <= 2'd1;
      tx_data_low <= tx_word[15:0];
      tx_data_high <= tx_word[31:16];
    end else if (tx_active) begin
      out_valid <= 1'b1;
      out_data <= (tx_index == 2'd1) ? tx_data_low : tx_data_high;
      tx_active <= tx_index == 2'd1;
      tx_index <= tx_index + 2'd1;
    end else if (fifo_pop) begin
      out_valid <= 1'b1;
      out_data <= fifo_front[15:0];
    end else begin
      out_valid <= 1'b0;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  assign req = req_q;
  assign write = write_q;
  assign addr = addr_q;
  assign wdata = wdata_q;

endmodule
