// ---------------------------------------------------------------------------
// tb_ring.sv : ring node and CSR file testbench
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_ring;

  localparam [5:0] NODE = 6'd9;
  localparam int   LATENCY = 3;
  localparam int   READY_EDGE = 51;

  // ------------------------------------------------------------------------
  // Clocks, resets, scoreboard
  // ------------------------------------------------------------------------
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always begin
    #417 clk = 1'b1;
    #416 clk = 1'b0;
  end

  // ring_clk_stop holds the ring clock low, as if it ran far slower than clk
  bit ring_clk_stop = 1'b0;

  initial begin
    #1234;
    forever begin
      #5000 ring_clk = !ring_clk_stop;
      #5000 ring_clk = 1'b0;
    end
  end

  int passed = 0;
  int failed = 0;
  int errors = 0;
  longint redge = 0;

  always @(posedge ring_clk)
    redge <= redge + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR t=%0t ring edge %0d: %s", $time, redge, text);
  endtask

  task automatic check_case(input string name, input int errors_at_start);
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ------------------------------------------------------------------------
  // Reset synchronisers as in the top, ring node and CSR file
  // ------------------------------------------------------------------------
  wire rst_sync_q;
  wire ring_rst_sync_q;

  pgo_sync #(.WIDTH(1)) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_q)
  );

  pgo_sync #(.WIDTH(1)) u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_q)
  );

  wire core_rst = !rst_sync_q;
  wire ring_rst = !ring_rst_sync_q;

  reg  [15:0] ring_in_data = 16'd0;
  reg         ring_in_valid = 1'b0;
  wire [15:0] ring_out_data;
  wire        ring_out_valid;
  wire        req;
  wire        write;
  wire [7:0]  addr;
  wire [31:0] wdata;
  wire        csr_ack;
  wire [31:0] csr_rdata;
  wire        csr_err;
  wire        core_ready;

  reg         busy = 1'b0;
  reg  [3:0]  phase = 4'd0;
  reg  [7:0]  iteration = 8'd0;
  reg         done_pulse = 1'b0;
  reg         error_pulse = 1'b0;
  reg  [7:0]  err_code = 8'd0;
  reg  [15:0] err_info = 16'd0;
  reg  [31:0] upd_count = 32'd0;
  reg  [31:0] upd_cycles = 32'd0;
  reg  [31:0] job_cycles = 32'd0;
  wire        start;
  wire        abort;
  wire [8:0]  num_poses;
  wire [15:0] num_edges;
  wire [7:0]  num_iters;
  wire [39:0] map_base;
  wire [39:0] pose_base;
  wire [39:0] edge_base;
  wire        irq_done;
  wire        irq_error;

  pgo_ring_node #(.RING_NODE_ID(NODE)) u_node (
    .ring_clk         (ring_clk),
    .scan_en          (1'b0),
    .rst              (ring_rst),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .req              (req),
    .write            (write),
    .addr             (addr),
    .wdata            (wdata),
    .ack_async        (csr_ack),
    .rdata            (csr_rdata),
    .err              (csr_err),
    .core_ready_async (core_ready)
  );

  pgo_csr #(.LANES(6)) u_csr (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst            (core_rst),
    .ring_req_async (req),
    .ring_write     (write),
    .ring_addr      (addr),
    .ring_wdata     (wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .csr_err        (csr_err),
    .core_ready     (core_ready),
    .start          (start),
    .abort          (abort),
    .num_poses      (num_poses),
    .num_edges      (num_edges),
    .num_iters      (num_iters),
    .map_base       (map_base),
    .pose_base      (pose_base),
    .edge_base      (edge_base),
    .busy           (busy),
    .phase          (phase),
    .iteration      (iteration),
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

  // ------------------------------------------------------------------------
  // Reset behaviour at the ports
  // ------------------------------------------------------------------------
  reg ring_rst_prev = 1'b0;
  reg core_rst_prev = 1'b0;
  int start_count = 0;
  int abort_count = 0;

  always @(posedge ring_clk) begin
    ring_rst_prev <= ring_rst;
    if (ring_rst_prev === 1'b1 && ring_rst === 1'b1 && (ring_out_valid !== 1'b0 || req !== 1'b0))
      fail("ring_out_valid or req high while the ring logic is in reset");
  end

  always @(posedge clk) begin
    core_rst_prev <= core_rst;
    if (core_rst_prev === 1'b1 && core_rst === 1'b1) begin
      if (csr_ack !== 1'b0 || core_ready !== 1'b0 || start !== 1'b0 || abort !== 1'b0
          || irq_done !== 1'b0 || irq_error !== 1'b0)
        fail("CSR outputs active while the core is in reset");
    end
    if (csr_ack === 1'b1 && core_ready !== 1'b1)
      fail("CSR access served while core_ready is low");
    if (start === 1'b1)
      start_count++;
    if (abort === 1'b1)
      abort_count++;
  end

  // clk edges from the first that samples rst_n high to the one that raises core_ready
  int ready_counter = 0;
  int ready_latency = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      ready_counter <= 0;
    else if (core_ready !== 1'b1)
      ready_counter <= ready_counter + 1;
    else if (ready_counter != 0) begin
      ready_latency <= ready_counter;
      ready_counter <= 0;
    end
  end

  // NUM_EDGES taking the trial value, before or after the core reset
  bit watch_effect = 1'b0;
  bit reset_begun = 1'b0;
  bit effect_before = 1'b0;
  bit effect_after = 1'b0;

  always @(posedge clk) begin
    if (watch_effect) begin
      if (core_rst === 1'b1)
        reset_begun <= 1'b1;
      if (num_edges === 16'h5678) begin
        if (reset_begun)
          effect_after <= 1'b1;
        else
          effect_before <= 1'b1;
      end
    end
  end

  // ring side edge at which core_ready was first sampled high
  longint ready_edge = -1;

  always @(posedge ring_clk) begin
    if (core_ready !== 1'b1)
      ready_edge <= -1;
    else if (ready_edge < 0)
      ready_edge <= redge + 1;
  end

  // ------------------------------------------------------------------------
  // Ring driver: one queue entry a cycle, driven at the falling edge
  // ------------------------------------------------------------------------
  typedef struct {
    bit        valid;
    bit [15:0] data;
    int        packet;
    int        index;
  } slot_t;

  slot_t drive_queue[$];
  bit [15:0] packet_flit [0:4095][0:15];
  longint    packet_edge [0:4095][0:15];
  int        packet_len [0:4095];
  int        packet_count = 0;
  int        forward_expect[$];
  longint    last_flit_edge = 0;
  slot_t     slot_now;

  always @(negedge ring_clk) begin
    if (drive_queue.size() > 0) begin
      slot_now = drive_queue.pop_front();
      ring_in_valid = slot_now.valid;
      ring_in_data = slot_now.valid ? slot_now.data : 16'hDEAD;
      if (slot_now.valid)
        last_flit_edge = redge + 1;
      if (slot_now.packet >= 0) begin
        packet_edge[slot_now.packet][slot_now.index] = redge + 1;
        if (slot_now.index == 0)
          forward_expect.push_back(slot_now.packet);
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'hBEEF;
    end
  end

  task automatic queue_idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      drive_queue.push_back('{valid: 1'b0, data: 16'd0, packet: -1, index: 0});
  endtask

  // own packets (requests to this node) are not expected back
  task automatic queue_own(input int len, input bit [15:0] f0, input bit [15:0] f1,
                           input bit [15:0] f2, input bit [15:0] f3, input bit [15:0] f4);
    bit [15:0] flits [0:4];
    flits = '{f0, f1, f2, f3, f4};
    for (int i = 0; i < len; i++)
      drive_queue.push_back('{valid: 1'b1, data: flits[i], packet: -1, index: 0});
    queue_idle(1);
  endtask

  task automatic queue_foreign(input int len, input int gap);
    int id = packet_count;
    bit [5:0] dest;
    packet_count++;
    do
      dest = 6'($urandom);
    while (dest == NODE || dest == 6'd2 || dest == 6'd3 || dest == 6'd4);
    packet_len[id] = len;
    for (int i = 0; i < len; i++) begin
      packet_flit[id][i] = (i == 0) ? {2'($urandom), dest, 6'($urandom), 2'($urandom)} : 16'($urandom);
      drive_queue.push_back('{valid: 1'b1, data: packet_flit[id][i], packet: id, index: i});
    end
    queue_idle(gap);
  endtask

  // wait until the queue has been driven out
  task automatic drain_queue;
    while (drive_queue.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------------
  // Ring monitor
  // ------------------------------------------------------------------------
  bit        strict_latency = 1'b1;
  bit        check_forward = 1'b1;
  int        max_latency = 0;
  int        forwarded = 0;
  bit [15:0] out_flit [0:31];
  longint    out_edge [0:31];
  int        out_len = 0;
  // responses seen, tagged with the master they went to
  bit [103:0] responses[$];

  function automatic int response_find(input int m);
    for (int i = 0; i < responses.size(); i++)
      if (responses[i][103:96] == 8'(m))
        return i;
    return -1;
  endfunction

  // responses: {len, err, kind, data}
  task automatic finish_packet;
    bit [15:0] head = out_flit[0];
    bit [5:0]  dest = head[13:8];
    bit [5:0]  source = head[7:2];
    int        id;
    int        delay;
    bit [95:0] word;
    if (source == NODE && dest >= 6'd2 && dest <= 6'd4 && head[15]) begin
      word = {32'(out_len), head[1], 29'd0, head[15:14], (out_len == 3) ? {out_flit[2], out_flit[1]} : 32'd0};
      responses.push_back({2'd0, dest, word});
      if (head[0] != 1'b0)
        fail("response header bit 0 set");
      return;
    end
    if (!check_forward)
      return;
    if (forward_expect.size() == 0) begin
      fail($sformatf("unexpected packet on ring_out, header %h length %0d", head, out_len));
      return;
    end
    id = forward_expect.pop_front();
    if (out_len != packet_len[id]) begin
      fail($sformatf("foreign packet %0d left with %0d flits, entered with %0d", id, out_len, packet_len[id]));
      return;
    end
    for (int i = 0; i < out_len; i++) begin
      delay = int'(out_edge[i] - packet_edge[id][i]);
      if (out_flit[i] != packet_flit[id][i])
        fail($sformatf("foreign packet %0d flit %0d changed", id, i));
      if (delay > max_latency)
        max_latency = delay;
      if (strict_latency && delay != LATENCY)
        fail($sformatf("foreign packet %0d flit %0d latency %0d", id, i, delay));
      if (delay < LATENCY)
        fail($sformatf("foreign packet %0d flit %0d latency %0d below %0d", id, i, delay, LATENCY));
    end
    forwarded++;
  endtask

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (out_len < 32) begin
        out_flit[out_len] = ring_out_data;
        out_edge[out_len] = redge + 1;
      end
      out_len++;
    end else begin
      if (out_len > 0)
        finish_packet();
      out_len = 0;
    end
  end

  // ------------------------------------------------------------------------
  // CSR access over the ring
  // ------------------------------------------------------------------------
  function automatic bit [15:0] header(input bit [1:0] kind, input bit [5:0] dest, input bit [5:0] source);
    return {kind, dest, source, 2'b00};
  endfunction

  // wait for a response to master m; got = 0 on timeout
  task automatic wait_response(input int m, input int limit, output bit got, output bit [95:0] word);
    int n = 0;
    int i;
    got = 1'b0;
    word = 96'd0;
    while (response_find(m) < 0 && n < limit) begin
      @(posedge ring_clk);
      n++;
    end
    i = response_find(m);
    if (i >= 0) begin
      got = 1'b1;
      word = responses[i][95:0];
      responses.delete(i);
    end
  endtask

  task automatic ring_read(input bit [7:0] a, input int m, output bit got, output bit err, output bit [31:0] d);
    bit [95:0] word;
    queue_own(2, header(2'd0, NODE, 6'(m)), {8'd0, a}, 16'h0, 16'h0, 16'h0);
    wait_response(m, 300, got, word);
    err = word[63];
    d = word[31:0];
    if (got && (word[33:32] != 2'd2 || word[95:64] != 3))
      fail($sformatf("read of %h answered with kind %0d length %0d", a, word[33:32], word[95:64]));
  endtask

  task automatic ring_write(input bit [7:0] a, input bit [31:0] d, input int m, output bit got, output bit err);
    bit [95:0] word;
    queue_own(4, header(2'd1, NODE, 6'(m)), {8'd0, a}, d[15:0], d[31:16], 16'h0);
    wait_response(m, 300, got, word);
    err = word[63];
    if (got && (word[33:32] != 2'd3 || word[95:64] != 1))
      fail($sformatf("write of %h answered with kind %0d length %0d", a, word[33:32], word[95:64]));
  endtask

  task automatic expect_read(input bit [7:0] a, input bit [31:0] value, input bit error);
    bit got;
    bit err;
    bit [31:0] d;
    ring_read(a, 2, got, err, d);
    if (!got)
      fail($sformatf("no response to read of %h", a));
    else if (err != error || d != value)
      fail($sformatf("read of %h gave %h err %0d, expected %h err %0d", a, d, err, value, error));
  endtask

  task automatic expect_write(input bit [7:0] a, input bit [31:0] value, input bit error);
    bit got;
    bit err;
    ring_write(a, value, 2, got, err);
    if (!got)
      fail($sformatf("no response to write of %h", a));
    else if (err != error)
      fail($sformatf("write of %h gave err %0d, expected %0d", a, err, error));
  endtask

  // read ID until the ring side answers without error
  task automatic wait_ring_ready;
    bit got;
    bit err;
    bit [31:0] d;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(8'h00, 2, got, err, d);
      if (got && !err)
        return;
      repeat (2)
        ring_step();
    end
    fail("core not ready 40 reads after a core reset");
  endtask

  task automatic expect_silence(input int m, input int cycles);
    bit got;
    bit [95:0] word;
    wait_response(m, cycles, got, word);
    if (got)
      fail($sformatf("unexpected response to master %0d: %h", m, word));
  endtask

  // ------------------------------------------------------------------------
  // Register model
  // ------------------------------------------------------------------------
  function automatic bit [31:0] rw_mask(input bit [7:0] a);
    case (a)
      8'h05: return 32'h0000_01FF;
      8'h06: return 32'h0000_FFFF;
      8'h07: return 32'h0000_00FF;
      8'h08, 8'h0A, 8'h0C: return 32'hFFFF_FFF0;
      8'h09, 8'h0B, 8'h0D: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------
  task automatic ring_step;
    @(posedge ring_clk);
    #100;
  endtask

  task automatic release_ring_reset;
    ring_step();
    ring_rst_n = 1'b1;
  endtask

  initial begin
    int mark;
    int seed;
    bit got;
    bit err;
    bit [31:0] d;
    bit [95:0] word;
    longint edge_one;
    int misses;
    int served_before;
    int served_after;
    real offset;
    bit bad_read;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // both resets, ring first out of reset only after the core is ready
    repeat (8)
      ring_step();
    rst_n = 1'b1;
    repeat (7)
      ring_step();
    if (core_ready !== 1'b1)
      fail("core_ready low after the core reset");

    // header sampled at edge 2 is refused
    mark = errors;
    release_ring_reset();
    edge_one = redge + 1;
    queue_idle(1);
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0000, 16'h0, 16'h0, 16'h0);
    expect_silence(2, 40);
    check_case("header at ring edge 2 after ring reset is not accepted", mark);

    // header sampled at edge 3 is accepted
    mark = errors;
    ring_step();
    ring_rst_n = 1'b0;
    repeat (4)
      ring_step();
    release_ring_reset();
    edge_one = redge + 1;
    queue_idle(2);
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0000, 16'h0, 16'h0, 16'h0);
    wait_response(2, 60, got, word);
    if (!got || word[63] || word[31:0] != 32'h5047_4F01)
      fail($sformatf("read at ring edge 3 after ring reset: got %0d word %h", got, word));
    check_case("read header at ring edge 3 after ring reset ends", mark);

    // every register after reset, then writes and read-back
    mark = errors;
    expect_read(8'h00, 32'h5047_4F01, 1'b0);
    expect_read(8'h01, 32'h0000_0C06, 1'b0);
    for (int a = 2; a <= 8'h11; a++)
      expect_read(8'(a), 32'd0, 1'b0);
    expect_read(8'h12, 32'd0, 1'b1);
    expect_read(8'hFF, 32'd0, 1'b1);
    for (int a = 5; a <= 8'h0D; a++) begin
      expect_write(8'(a), 32'hFFFF_FFFF, 1'b0);
      expect_read(8'(a), rw_mask(8'(a)), 1'b0);
      d = $urandom;
      expect_write(8'(a), d, 1'b0);
      expect_read(8'(a), d & rw_mask(8'(a)), 1'b0);
    end
    expect_write(8'h00, 32'h1234_5678, 1'b1);
    expect_write(8'h01, 32'h1234_5678, 1'b1);
    expect_write(8'h03, 32'hFFFF_FFFF, 1'b1);
    expect_write(8'h0E, 32'hFFFF_FFFF, 1'b1);
    expect_write(8'h0F, 32'hFFFF_FFFF, 1'b1);
    expect_write(8'h10, 32'hFFFF_FFFF, 1'b1);
    expect_write(8'h11, 32'hFFFF_FFFF, 1'b1);
    expect_write(8'h12, 32'hFFFF_FFFF, 1'b1);
    expect_read(8'h00, 32'h5047_4F01, 1'b0);
    expect_read(8'h03, 32'd0, 1'b0);
    check_case("read and write of every register, RO and unmapped errors", mark);

    // outputs of the configuration registers
    mark = errors;
    expect_write(8'h05, 32'd256, 1'b0);
    expect_write(8'h06, 32'd1000, 1'b0);
    expect_write(8'h07, 32'd5, 1'b0);
    expect_write(8'h08, 32'h8765_4321, 1'b0);
    expect_write(8'h09, 32'hAB, 1'b0);
    expect_write(8'h0A, 32'h1111_2220, 1'b0);
    expect_write(8'h0B, 32'h01, 1'b0);
    expect_write(8'h0C, 32'h0000_1000, 1'b0);
    expect_write(8'h0D, 32'hFF, 1'b0);
    if (num_poses != 9'd256 || num_edges != 16'd1000 || num_iters != 8'd5)
      fail("size outputs");
    if (map_base != 40'hAB_8765_4320 || pose_base != 40'h01_1111_2220 || edge_base != 40'hFF_0000_1000)
      fail($sformatf("base outputs %h %h %h", map_base, pose_base, edge_base));
    check_case("configuration outputs", mark);

    // START, ABORT, STATUS, IRQ, counters
    mark = errors;
    expect_write(8'h02, 32'h1, 1'b0);
    repeat (3)
      @(negedge clk);
    if (start_count != 1 || abort_count != 0)
      fail($sformatf("START: %0d start and %0d abort pulses", start_count, abort_count));
    expect_write(8'h02, 32'h2, 1'b0);
    if (abort_count != 0)
      fail("ABORT while idle was not ignored");
    expect_read(8'h02, 32'd0, 1'b0);
    @(negedge clk);
    busy = 1'b1;
    phase = 4'd4;
    iteration = 8'd3;
    expect_write(8'h02, 32'h1, 1'b0);
    expect_write(8'h02, 32'h2, 1'b0);
    if (start_count != 1 || abort_count != 1)
      fail($sformatf("while busy: %0d start and %0d abort pulses", start_count, abort_count));
    expect_read(8'h03, 32'h0003_0041, 1'b0);
    @(negedge clk);
    upd_count = 32'hCAFE_0001;
    upd_cycles = 32'hCAFE_0002;
    job_cycles = 32'hCAFE_0003;
    err_code = 8'd3;
    err_info = 16'hBEEF;
    @(negedge clk);
    error_pulse = 1'b1;
    @(negedge clk);
    error_pulse = 1'b0;
    busy = 1'b0;
    phase = 4'd0;
    if (irq_error !== 1'b1 || irq_done !== 1'b0)
      fail("irq_error not raised");
    expect_read(8'h03, 32'h0003_0304, 1'b0);
    expect_read(8'h04, 32'h2, 1'b0);
    expect_read(8'h0E, 32'hCAFE_0001, 1'b0);
    expect_read(8'h0F, 32'hCAFE_0002, 1'b0);
    expect_read(8'h10, 32'hCAFE_0003, 1'b0);
    expect_read(8'h11, 32'h0000_BEEF, 1'b0);
    expect_write(8'h04, 32'h1, 1'b0);
    expect_read(8'h04, 32'h2, 1'b0);
    expect_write(8'h04, 32'h2, 1'b0);
    expect_read(8'h04, 32'h0, 1'b0);
    if (irq_error !== 1'b0)
      fail("irq_error not cleared");
    @(negedge clk);
    done_pulse = 1'b1;
    @(negedge clk);
    done_pulse = 1'b0;
    if (irq_done !== 1'b1)
      fail("irq_done not raised");
    expect_read(8'h03, 32'h0003_0306, 1'b0);
    expect_write(8'h02, 32'h1, 1'b0);
    expect_read(8'h03, 32'h0003_0000, 1'b0);
    expect_read(8'h11, 32'h0, 1'b0);
    expect_read(8'h04, 32'h1, 1'b0);
    expect_write(8'h04, 32'h3, 1'b0);
    expect_read(8'h04, 32'h0, 1'b0);
    check_case("START and ABORT pulses, STATUS, IRQ W1C, counters", mark);

    // IRQ W1C write in the cycle the job sets IRQ.done: the set wins
    mark = errors;
    queue_own(4, header(2'd1, NODE, 6'd2), 16'h0004, 16'h0001, 16'h0000, 16'h0);
    while (u_csr.state != 3'd3)
      @(negedge clk);
    done_pulse = 1'b1;
    @(negedge clk);
    done_pulse = 1'b0;
    wait_response(2, 100, got, word);
    if (!got || word[63])
      fail("W1C write failed");
    if (irq_done !== 1'b1)
      fail("done event lost to a W1C write in the same cycle");
    expect_read(8'h04, 32'h1, 1'b0);
    expect_write(8'h04, 32'h1, 1'b0);
    check_case("W1C write meeting the done event: the event wins", mark);

    // forwarding with exact latency
    mark = errors;
    strict_latency = 1'b1;
    forwarded = 0;
    for (int i = 0; i < 200; i++)
      queue_foreign(1 + $urandom % 8, 1 + $urandom % 3);
    drain_queue();
    repeat (10)
      ring_step();
    if (forwarded != 200 || forward_expect.size() != 0)
      fail($sformatf("%0d of 200 foreign packets forwarded", forwarded));
    check_case($sformatf("foreign forwarding, latency exactly %0d ring cycles", LATENCY), mark);

    // back-to-back foreign packets while a response is pending
    mark = errors;
    strict_latency = 1'b0;
    max_latency = 0;
    forwarded = 0;
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0001, 16'h0, 16'h0, 16'h0);
    for (int i = 0; i < 30; i++)
      queue_foreign(2 + $urandom % 4, 1);
    queue_own(4, header(2'd1, NODE, 6'd3), 16'h0007, 16'h0042, 16'h0000, 16'h0);
    for (int i = 0; i < 30; i++)
      queue_foreign(1 + $urandom % 6, 1);
    wait_response(2, 300, got, word);
    if (!got || word[63] || word[31:0] != 32'h0000_0C06)
      fail($sformatf("read inside foreign traffic: got %0d word %h", got, word));
    wait_response(3, 300, got, word);
    if (!got || word[63])
      fail($sformatf("write inside foreign traffic: got %0d word %h", got, word));
    drain_queue();
    repeat (20)
      ring_step();
    if (forwarded != 60)
      fail($sformatf("%0d of 60 foreign packets forwarded", forwarded));
    if (max_latency <= LATENCY)
      fail("no foreign packet was held back by a response");
    $display("note: largest foreign latency beside responses %0d ring cycles", max_latency);
    strict_latency = 1'b1;
    for (int i = 0; i < 20; i++)
      queue_foreign(1 + $urandom % 5, 1 + $urandom % 2);
    drain_queue();
    repeat (10)
      ring_step();
    if (num_iters != 8'h42)
      fail("write inside foreign traffic not applied");
    check_case("back-to-back foreign packets around pending responses", mark);

    // requests that meet one in service
    mark = errors;
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0000, 16'h0, 16'h0, 16'h0);
    queue_own(2, header(2'd0, NODE, 6'd3), 16'h0001, 16'h0, 16'h0, 16'h0);
    wait_response(2, 300, got, word);
    if (!got || word[63] || word[31:0] != 32'h5047_4F01)
      fail($sformatf("first read: got %0d word %h", got, word));
    wait_response(3, 300, got, word);
    if (!got || !word[63] || word[31:0] != 32'd0 || word[95:64] != 3)
      fail($sformatf("second read not refused: got %0d word %h", got, word));
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0000, 16'h0, 16'h0, 16'h0);
    queue_own(4, header(2'd1, NODE, 6'd3), 16'h0005, 16'h0077, 16'h0000, 16'h0);
    wait_response(2, 300, got, word);
    if (!got || word[63])
      fail("read before refused write");
    wait_response(3, 300, got, word);
    if (!got || !word[63] || word[95:64] != 1)
      fail($sformatf("write not refused: got %0d word %h", got, word));
    expect_read(8'h05, 32'd256, 1'b0);
    check_case("second request while one is in service gets an error response", mark);

    // malformed packets and responses to this node
    mark = errors;
    queue_own(3, header(2'd0, NODE, 6'd2), 16'h0000, 16'h0000, 16'h0, 16'h0);
    queue_own(1, header(2'd0, NODE, 6'd2), 16'h0, 16'h0, 16'h0, 16'h0);
    queue_own(3, header(2'd1, NODE, 6'd2), 16'h0005, 16'h0001, 16'h0, 16'h0);
    queue_own(5, header(2'd1, NODE, 6'd2), 16'h0005, 16'h0001, 16'h0000, 16'h0000);
    queue_own(2, header(2'd0, NODE, 6'd2) | 16'h0001, 16'h0000, 16'h0, 16'h0, 16'h0);
    queue_own(3, header(2'd2, NODE, 6'd2), 16'h1234, 16'h5678, 16'h0, 16'h0);
    queue_own(1, header(2'd3, NODE, 6'd2), 16'h0, 16'h0, 16'h0, 16'h0);
    expect_silence(2, 80);
    expect_read(8'h05, 32'd256, 1'b0);
    expect_read(8'h00, 32'h5047_4F01, 1'b0);
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0100, 16'h0, 16'h0, 16'h0);
    wait_response(2, 300, got, word);
    if (!got || !word[63])
      fail("address flit with upper byte set not refused");
    check_case("malformed requests dropped, responses to this node consumed", mark);

    // long core reset while a request waits, foreign traffic goes on
    mark = errors;
    strict_latency = 1'b0;
    forwarded = 0;
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0005, 16'h0, 16'h0, 16'h0);
    while (u_node.svc_state != 2'd1)
      @(posedge ring_clk);
    rst_n = 1'b0;
    for (int i = 0; i < 10; i++)
      queue_foreign(1 + $urandom % 6, 1);
    wait_response(2, 100, got, word);
    if (!got || !word[63])
      fail($sformatf("request hit by a core reset: got %0d word %h", got, word));
    queue_own(2, header(2'd0, NODE, 6'd3), 16'h0000, 16'h0, 16'h0, 16'h0);
    wait_response(3, 100, got, word);
    if (!got || !word[63])
      fail("request during a core reset not refused");
    drain_queue();
    repeat (20)
      ring_step();
    if (forwarded != 10)
      fail($sformatf("%0d of 10 foreign packets forwarded during a core reset", forwarded));
    check_case("long core reset in mid-request: error response, forwarding goes on", mark);

    // access in the first ring cycle after the core reset ends
    mark = errors;
    ring_step();
    rst_n = 1'b1;
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0005, 16'h0, 16'h0, 16'h0);
    drain_queue();
    wait_response(2, 100, got, word);
    if (!got)
      fail("no response to the first access after a core reset");
    else if ((ready_edge >= 0 && ready_edge <= last_flit_edge) != !word[63])
      fail($sformatf("first access after core reset: ready edge %0d, last flit edge %0d, err %0d",
                     ready_edge, last_flit_edge, word[63]));
    else if (!word[63] && word[31:0] != 32'd0)
      fail("NUM_POSES not cleared by the core reset");
    if (word[63])
      $display("note: first access after core reset refused, core not ready yet");
    else
      $display("note: first access after core reset served");
    expect_read(8'h05, 32'd0, 1'b0);
    expect_write(8'h05, 32'd17, 1'b0);
    if (ready_latency != READY_EDGE)
      fail($sformatf("core_ready rose at clk edge %0d after rst_n, expected %0d", ready_latency, READY_EDGE));
    check_case("access in the first ring cycle after a core reset", mark);

    // short core resets (6 core cycles) at every phase of a request
    mark = errors;
    misses = 0;
    for (int phase_step = 0; phase_step < 24; phase_step++) begin
      queue_own(2, header(2'd0, NODE, 6'd2), 16'h0005, 16'h0, 16'h0, 16'h0);
      while (req !== 1'b1)
        @(posedge clk);
      repeat (phase_step)
        @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (6)
        @(negedge clk);
      rst_n = 1'b1;
      wait_response(2, 100, got, word);
      if (!got) begin
        fail($sformatf("short core reset %0d core cycles after req: no response (hang)", phase_step));
        break;
      end
      if (!word[63]) begin
        if (word[31:0] != 32'd17)
          fail($sformatf("short reset %0d: served with %h", phase_step, word[31:0]));
      end else begin
        misses++;
      end
      wait (core_ready === 1'b1);
      expect_write(8'h05, 32'd17, 1'b0);
      expect_read(8'h05, 32'd17, 1'b0);
    end
    $display("note: %0d of 24 short core resets answered with an error", misses);
    check_case("short core reset (6 core cycles) in mid-request at 24 phases", mark);

    // short core resets around the last flit of a write: never both error and effect
    mark = errors;
    misses = 0;
    served_before = 0;
    served_after = 0;
    for (int trial = 0; trial < 281; trial++) begin
      offset = -60.0 + 0.5 * trial;
      expect_write(8'h07, 32'h77, 1'b0);
      expect_write(8'h06, 32'h1234, 1'b0);
      drain_queue();
      ring_step();
      @(negedge clk);
      reset_begun = 1'b0;
      effect_before = 1'b0;
      effect_after = 1'b0;
      watch_effect = 1'b1;
      ring_step();
      // the last flit is driven 75 ns after this point
      fork
        begin
          queue_idle(4);
          ring_write(8'h06, 32'h5678, 2, got, err);
        end
        begin
          #((75.0 + offset) * 1000.0 - 100.0);
          rst_n = 1'b0;
          repeat (6)
            @(posedge clk);
          #278;
          rst_n = 1'b1;
        end
      join
      if (!got) begin
        fail($sformatf("reset %.1f ns from the last flit: no response to the write", offset));
        break;
      end
      wait_ring_ready();
      watch_effect = 1'b0;
      ring_read(8'h07, 2, got, bad_read, d);
      if (!got || bad_read || d != 32'd0)
        fail($sformatf("reset %.1f ns from the last flit: NUM_ITERS reads %h, the reset did not act", offset, d));
      ring_read(8'h06, 2, got, bad_read, d);
      if (!got || bad_read)
        fail("NUM_EDGES read back failed");
      else if (err) begin
        misses++;
        if (effect_after || d != 32'd0)
          fail($sformatf("reset %.1f ns from the last flit: error response, yet NUM_EDGES reads %h after the reset",
                         offset, d));
      end else if (effect_after) begin
        served_after++;
        if (d != 32'h5678)
          fail($sformatf("reset %.1f ns from the last flit: served after the reset, NUM_EDGES reads %h", offset, d));
      end else if (effect_before) begin
        served_before++;
        if (d != 32'd0)
          fail($sformatf("reset %.1f ns from the last flit: served before the reset, NUM_EDGES reads %h", offset, d));
      end else begin
        fail($sformatf("reset %.1f ns from the last flit: OK response, but the write never took effect", offset));
      end
    end
    $display("note: short resets around a write: %0d refused, %0d served before the reset, %0d served after it",
             misses, served_before, served_after);
    if (misses == 0 || served_before == 0)
      fail("the reset phases did not reach both outcomes");
    check_case("short core reset (6 core cycles) at 281 phases around the last flit of a write", mark);

    // ring clock stalled with req high across a short core reset
    mark = errors;
    expect_write(8'h06, 32'h1234, 1'b0);
    @(negedge clk);
    reset_begun = 1'b0;
    effect_before = 1'b0;
    effect_after = 1'b0;
    watch_effect = 1'b1;
    fork
      ring_write(8'h06, 32'h5678, 2, got, err);
      begin
        wait (req === 1'b1);
        rst_n = 1'b0;
        ring_clk_stop = 1'b1;
        repeat (6)
          @(posedge clk);
        #278;
        rst_n = 1'b1;
        #150000;
        if (core_ready !== 1'b0 || csr_ack !== 1'b0)
          fail("core_ready or ack rose after a core reset while req was still high");
        ring_clk_stop = 1'b0;
      end
    join
    wait_ring_ready();
    watch_effect = 1'b0;
    ring_read(8'h06, 2, got, bad_read, d);
    if (!err || effect_after || effect_before || d != 32'd0)
      fail($sformatf("write held across a core reset: err %0d, NUM_EDGES %h", err, d));
    check_case("req held across a core reset by a stalled ring clock: refused, no effect", mark);

    // ring reset alone in mid-packet; the core side carries on
    mark = errors;
    check_forward = 1'b0;
    forwarded = 0;
    expect_write(8'h06, 32'h1357, 1'b0);
    d = start_count;
    // a long foreign packet whose payload looks like requests to this node
    drive_queue.push_back('{valid: 1'b1, data: header(2'd0, 6'd5, 6'd7), packet: -1, index: 0});
    for (int i = 0; i < 10; i++) begin
      drive_queue.push_back('{valid: 1'b1, data: header(2'd0, NODE, 6'd2), packet: -1, index: 0});
      drive_queue.push_back('{valid: 1'b1, data: 16'h0006, packet: -1, index: 0});
    end
    queue_idle(1);
    repeat (6)
      ring_step();
    ring_rst_n = 1'b0;
    repeat (3)
      ring_step();
    release_ring_reset();
    if (drive_queue.size() < 8)
      fail("packet tail does not outlast the ring reset");
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0006, 16'h0, 16'h0, 16'h0);
    wait_response(2, 100, got, word);
    if (!got || word[63] || word[31:0] != 32'h1357)
      fail($sformatf("read after ring reset: got %0d word %h", got, word));
    expect_silence(2, 40);
    if (num_edges != 16'h1357 || core_ready !== 1'b1 || start_count != d)
      fail("core side disturbed by a ring reset");
    drain_queue();
    repeat (5)
      ring_step();
    forward_expect.delete();
    check_forward = 1'b1;
    check_case("ring reset alone in mid-packet: tail dropped, core side unchanged", mark);

    // ring reset alone while req is high; access at edge 3 after it
    mark = errors;
    queue_own(4, header(2'd1, NODE, 6'd2), 16'h0007, 16'h0055, 16'h0000, 16'h0);
    while (req !== 1'b1)
      @(posedge ring_clk);
    #100;
    ring_rst_n = 1'b0;
    repeat (3)
      ring_step();
    release_ring_reset();
    queue_idle(2);
    queue_own(2, header(2'd0, NODE, 6'd2), 16'h0007, 16'h0, 16'h0, 16'h0);
    wait_response(2, 100, got, word);
    if (!got || word[63] || word[31:0] != 32'h55)
      fail($sformatf("read at edge 3 after a ring reset that cut a request: got %0d word %h", got, word));
    expect_silence(2, 30);
    expect_write(8'h07, 32'h66, 1'b0);
    expect_read(8'h07, 32'h66, 1'b0);
    check_case("ring reset alone while req is high, read at ring edge 3 after it", mark);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("ERROR: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
