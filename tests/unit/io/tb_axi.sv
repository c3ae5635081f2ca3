// ---------------------------------------------------------------------------
// tb_axi.sv : AXI manager testbench with error-injecting memory
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_axi;

  // ------------------------------------------------------------------------
  // Clock, reset, scoreboard
  // ------------------------------------------------------------------------
  reg clk = 1'b0;
  reg rst = 1'b1;

  always begin
    #417 clk = 1'b1;
    #416 clk = 1'b0;
  end

  int passed = 0;
  int failed = 0;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR t=%0t cycle %0d: %s", $time, cycle, text);
  endtask

  task automatic check_case(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  reg          rd_cmd_valid = 1'b0;
  wire         rd_cmd_ready;
  reg  [39:0]  rd_cmd_addr = 40'd0;
  reg  [10:0]  rd_cmd_beats = 11'd0;
  wire         rd_data_valid;
  wire [127:0] rd_data;
  reg          rd_data_pop = 1'b0;
  wire [4:0]   rd_fifo_count;
  reg          wr_cmd_valid = 1'b0;
  wire         wr_cmd_ready;
  reg  [39:0]  wr_cmd_addr = 40'd0;
  reg  [10:0]  wr_cmd_beats = 11'd0;
  reg          wr_data_valid = 1'b0;
  wire         wr_data_ready;
  reg  [127:0] wr_data = 128'd0;
  wire         wr_done;
  wire         err_valid;
  wire [1:0]   err_code;
  reg          clear_err = 1'b0;
  reg          drain = 1'b0;
  wire         idle;

  wire [3:0]   arid;
  wire [39:0]  araddr;
  wire [7:0]   arlen;
  wire [2:0]   arsize;
  wire [1:0]   arburst;
  wire         arvalid;
  reg          arready = 1'b0;
  reg  [127:0] rdata = 128'd0;
  reg  [1:0]   rresp = 2'd0;
  reg          rlast = 1'b0;
  reg          rvalid = 1'b0;
  wire         rready;
  wire [3:0]   awid;
  wire [39:0]  awaddr;
  wire [7:0]   awlen;
  wire [2:0]   awsize;
  wire [1:0]   awburst;
  wire         awvalid;
  reg          awready = 1'b0;
  wire [127:0] wdata;
  wire [15:0]  wstrb;
  wire         wlast;
  wire         wvalid;
  reg          wready = 1'b0;
  reg  [1:0]   bresp = 2'd0;
  reg          bvalid = 1'b0;
  wire         bready;

  pgo_axi dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst           (rst),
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
    .err_valid     (err_valid),
    .err_code      (err_code),
    .clear_err     (clear_err),
    .drain         (drain),
    .idle          (idle),
    .m_axi_arid    (arid),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_arsize  (arsize),
    .m_axi_arburst (arburst),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .m_axi_awid    (awid),
    .m_axi_awaddr  (awaddr),
    .m_axi_awlen   (awlen),
    .m_axi_awsize  (awsize),
    .m_axi_awburst (awburst),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (awready),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_wlast   (wlast),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (wready),
    .m_axi_bid     (4'd1),
    .m_axi_bresp   (bresp),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (bready)
  );

  // ------------------------------------------------------------------------
  // Memory model
  // ------------------------------------------------------------------------
  bit [127:0] mem [longint];

  function automatic bit [127:0] initial_word(input longint beat);
    return {beat[31:0] ^ 32'hA5A5_0000, ~beat[31:0], beat[31:0] * 32'd2654435761, beat[31:0]};
  endfunction

  function automatic bit [127:0] mem_read(input longint beat);
    if (mem.exists(beat))
      return mem[beat];
    return initial_word(beat);
  endfunction

  int ar_rate = 70;
  int r_rate = 70;
  int aw_rate = 70;
  int w_rate = 70;
  int b_rate = 50;
  longint err_read_beat = -1;
  bit [1:0] err_read_resp = 2'd2;
  longint err_write_burst = -1;
  bit [1:0] err_write_resp = 2'd2;

  typedef struct {
    longint beat;
    int     len;
  } burst_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0]  strb;
    bit         last;
  } wbeat_t;

  burst_t ar_queue[$];
  burst_t aw_queue[$];
  wbeat_t w_queue[$];
  bit [1:0] b_queue[$];
  int ar_count = 0;
  int r_bursts_done = 0;
  int aw_count = 0;
  int b_done = 0;
  int zero_strb_beats = 0;
  int max_outstanding = 0;
  bit halt_seen = 1'b0;
  int ar_after_halt = 0;
  int aw_after_halt = 0;

  // burst rules shared by AR and AW
  task automatic check_burst(input string channel, input bit [39:0] address, input bit [7:0] len,
                             input bit [2:0] size, input bit [1:0] burst);
    if (len > 8'd15)
      fail($sformatf("%s length %0d beats", channel, len + 1));
    if (address[3:0] != 4'd0)
      fail($sformatf("%s address %h not 16-byte aligned", channel, address));
    if ({20'd0, address[11:0]} + (32'(len) + 1) * 16 > 4096)
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, address, len + 1));
    if (size != 3'b100 || burst != 2'b01)
      fail($sformatf("%s size %0d burst %0d", channel, size, burst));
  endtask

  // read address
  always @(posedge clk) begin
    if (rst) begin
      arready <= 1'b0;
    end else begin
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, arsize, arburst);
        if (arid != 4'd0)
          fail("ARID not 0");
        ar_queue.push_back('{beat: longint'(araddr >> 4), len: int'(arlen)});
        ar_count++;
        if (ar_count - r_bursts_done > max_outstanding)
          max_outstanding = ar_count - r_bursts_done;
        if (ar_count - r_bursts_done > 2)
          fail("more than 2 read bursts outstanding");
      end
      arready <= ($urandom % 100) < ar_rate;
    end
  end

  // read data
  int r_beat = 0;
  always @(posedge clk) begin
    if (rst) begin
      rvalid <= 1'b0;
      r_beat = 0;
    end else begin
      if (rvalid && rready) begin
        if (r_beat == ar_queue[0].len) begin
          void'(ar_queue.pop_front());
          r_beat = 0;
          r_bursts_done++;
        end else begin
          r_beat++;
        end
      end
      if (rvalid && !rready)
        fail("RREADY low while RVALID high outside reset");
      if (!rvalid || rready) begin
        if (ar_queue.size() > 0 && ($urandom % 100) < r_rate) begin
          rvalid <= 1'b1;
          rdata <= mem_read(ar_queue[0].beat + r_beat);
          rresp <= (ar_queue[0].beat + r_beat == err_read_beat) ? err_read_resp : 2'd0;
          rlast <= r_beat == ar_queue[0].len;
        end else begin
          rvalid <= 1'b0;
          rdata <= 128'bx;
          rlast <= 1'bx;
        end
      end
    end
  end

  // write address and data
  always @(posedge clk) begin
    if (rst) begin
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen, awsize, awburst);
        if (awid != 4'd1)
          fail("AWID not 1");
        aw_queue.push_back('{beat: longint'(awaddr >> 4), len: int'(awlen)});
        aw_count++;
        if (aw_count - b_done > 1)
          fail("more than one write burst outstanding");
      end
      if (wvalid && wready) begin
        if (wstrb != 16'hFFFF && wstrb != 16'h0000)
          fail($sformatf("partial WSTRB %h", wstrb));
        if (wstrb == 16'h0000) begin
          zero_strb_beats++;
          if (!halt_seen)
            fail("WSTRB zero outside a drain");
        end
        w_queue.push_back('{data: wdata, strb: wstrb, last: wlast});
      end
      if (aw_queue.size() > 0 && w_queue.size() > aw_queue[0].len) begin
        bit any_error;
        for (int i = 0; i <= aw_queue[0].len; i++) begin
          if (w_queue[i].last != (i == aw_queue[0].len))
            fail($sformatf("WLAST wrong on beat %0d of %0d", i, aw_queue[0].len + 1));
          if (w_queue[i].strb == 16'hFFFF)
            mem[aw_queue[0].beat + i] = w_queue[i].data;
        end
        for (int i = 0; i <= aw_queue[0].len; i++)
          void'(w_queue.pop_front());
        any_error = aw_queue[0].beat == err_write_burst;
        b_queue.push_back(any_error ? err_write_resp : 2'd0);
        void'(aw_queue.pop_front());
      end
      awready <= ($urandom % 100) < aw_rate;
      wready <= ($urandom % 100) < w_rate;
    end
  end

  // write response
  always @(posedge clk) begin
    if (rst) begin
      bvalid <= 1'b0;
    end else begin
      if (bvalid && bready) begin
        b_done++;
        bvalid <= 1'b0;
      end else if (bvalid && !bready) begin
        fail("BREADY low while BVALID high outside reset");
      end
      if ((!bvalid || bready) && b_queue.size() > 0 && ($urandom % 100) < b_rate) begin
        bvalid <= 1'b1;
        bresp <= b_queue.pop_front();
      end
    end
  end

  // ------------------------------------------------------------------------
  // Protocol monitor
  // ------------------------------------------------------------------------
  reg          ar_hold = 1'b0;
  reg  [51:0]  ar_prev;
  reg          aw_hold = 1'b0;
  reg  [51:0]  aw_prev;
  reg          w_hold = 1'b0;
  reg  [144:0] w_prev;
  reg          arvalid_prev = 1'b0;
  reg          awvalid_prev = 1'b0;
  reg          halt_prev = 1'b0;
  reg          drain_late = 1'b0;

  // the manager acts on drain one cycle after it is raised
  always @(posedge clk)
    drain_late <= drain && !rst;

  always @(posedge clk) begin
    if (rst) begin
      ar_hold <= 1'b0;
      aw_hold <= 1'b0;
      w_hold <= 1'b0;
      arvalid_prev <= 1'b0;
      awvalid_prev <= 1'b0;
    end else begin
      if (ar_hold && (!arvalid || {araddr, arlen, arsize, arburst} != ar_prev[50:0]))
        fail("AR changed before its handshake");
      if (aw_hold && (!awvalid || {awaddr, awlen, awsize, awburst} != aw_prev[50:0]))
        fail("AW changed before its handshake");
      if (w_hold && (!wvalid || {wdata, wstrb, wlast} != w_prev))
        fail("W changed before its handshake");
      // a beat loaded while the manager was halted must carry WSTRB zero
      if (wvalid && !w_hold && halt_prev && wstrb != 16'h0000)
        fail("W beat presented during a drain with WSTRB set");
      halt_prev <= err_valid || drain_late;
      ar_hold <= arvalid && !arready;
      ar_prev <= {1'b0, araddr, arlen, arsize, arburst};
      aw_hold <= awvalid && !awready;
      aw_prev <= {1'b0, awaddr, awlen, awsize, awburst};
      w_hold <= wvalid && !wready;
      w_prev <= {wdata, wstrb, wlast};
      if (arvalid && !arvalid_prev && halt_seen)
        ar_after_halt++;
      if (awvalid && !awvalid_prev && halt_seen)
        aw_after_halt++;
      arvalid_prev <= arvalid;
      awvalid_prev <= awvalid;
      if (err_valid || drain_late)
        halt_seen <= 1'b1;
      if (rd_fifo_count > 5'd16)
        fail("read FIFO above 16 beats");
    end
  end

  // outputs in reset, from the first reset edge on
  reg rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst && rst_seen) begin
      if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rready !== 1'b0 || bready !== 1'b0)
        fail("VALID or READY high while in reset");
      if (rd_cmd_ready !== 1'b0 || wr_cmd_ready !== 1'b0 || wr_data_ready !== 1'b0 || rd_data_valid !== 1'b0)
        fail("command port open while in reset");
    end
  end

  // ------------------------------------------------------------------------
  // Sequencer-side model
  // ------------------------------------------------------------------------
  int pop_rate = 60;
  int supply_rate = 60;
  longint expect_read[$];
  bit [127:0] supply[$];
  bit check_reads = 1'b1;
  int beats_read = 0;
  longint expect_beat;

  always @(posedge clk) begin
    if (rst) begin
      rd_data_pop <= 1'b0;
    end else begin
      if (rd_data_pop && rd_data_valid) begin
        if (expect_read.size() == 0) begin
          if (check_reads)
            fail("read beat with nothing expected");
        end else begin
          expect_beat = expect_read.pop_front();
          if (check_reads && rd_data !== mem_read(expect_beat))
            fail($sformatf("read data of beat %h: %h", expect_beat, rd_data));
          beats_read++;
        end
      end
      rd_data_pop <= ($urandom % 100) < pop_rate;
    end
  end

  always @(posedge clk) begin
    if (rst || drain) begin
      wr_data_valid <= 1'b0;
    end else begin
      if (wr_data_valid && wr_data_ready)
        void'(supply.pop_front());
      if (!wr_data_valid || wr_data_ready) begin
        if (supply.size() > 0 && ($urandom % 100) < supply_rate) begin
          wr_data_valid <= 1'b1;
          wr_data <= supply[0];
        end else begin
          wr_data_valid <= 1'b0;
        end
      end
    end
  end

  // Tasks drive at the falling edge and look 10 ps after it.
  task automatic step;
    @(negedge clk);
    #10;
  endtask

  task automatic issue_read(input longint address, input int beats);
    rd_cmd_valid = 1'b1;
    rd_cmd_addr = address[39:0];
    rd_cmd_beats = beats[10:0];
    for (int i = 0; i < beats; i++)
      expect_read.push_back((address >> 4) + i);
    #10;
    while (!rd_cmd_ready)
      step();
    step();
    rd_cmd_valid = 1'b0;
  endtask

  task automatic issue_write(input longint address, input int beats, input int seed);
    for (int i = 0; i < beats; i++)
      supply.push_back({32'(seed), 32'(i), address[31:0], 32'hC0DE_0000 + 32'(i)});
    wr_cmd_valid = 1'b1;
    wr_cmd_addr = address[39:0];
    wr_cmd_beats = beats[10:0];
    #10;
    while (!wr_cmd_ready)
      step();
    step();
    wr_cmd_valid = 1'b0;
  endtask

  task automatic wait_done(input int limit);
    int n = 0;
    while (!wr_done && n < limit) begin
      step();
      n++;
    end
    if (n >= limit)
      fail("wr_done never came");
    step();
  endtask

  task automatic wait_reads(input int limit);
    int n = 0;
    while (expect_read.size() > 0 && n < limit) begin
      step();
      n++;
    end
    if (n >= limit)
      fail($sformatf("read data missing, %0d beats left", expect_read.size()));
  endtask

  task automatic wait_idle(input int limit);
    int n = 0;
    while (!idle && n < limit) begin
      step();
      n++;
    end
    if (n >= limit)
      fail("never idle");
  endtask

  function automatic bit written_ok(input longint address, input int beats, input int seed);
    for (int i = 0; i < beats; i++) begin
      if (mem_read((address >> 4) + i) !== {32'(seed), 32'(i), address[31:0], 32'hC0DE_0000 + 32'(i)})
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // after an error or abort: drain, wait idle, check the slave owes nothing
  task automatic drain_and_recover(input int limit);
    drain = 1'b1;
    step();
    wait_idle(limit);
    repeat (20)
      step();
    if (!idle)
      fail("idle fell during drain");
    if (ar_queue.size() != 0 || rvalid)
      fail("R beats still owed after idle");
    if (aw_queue.size() != 0 || w_queue.size() != 0 || b_queue.size() != 0 || bvalid)
      fail("W beats or B still owed after idle");
    if (ar_after_halt != 0 || aw_after_halt != 0)
      fail($sformatf("%0d AR and %0d AW raised after halt", ar_after_halt, aw_after_halt));
    if (rd_fifo_count != 5'd0)
      fail("read FIFO not flushed by drain");
    expect_read.delete();
    supply.delete();
    clear_err = 1'b1;
    drain = 1'b0;
    step();
    clear_err = 1'b0;
    step();
    if (err_valid)
      fail("error not cleared");
    step();
    halt_seen = 1'b0;
    ar_after_halt = 0;
    aw_after_halt = 0;
    err_read_beat = -1;
    err_write_burst = -1;
  endtask

  task automatic wait_error(input int limit);
    int n = 0;
    while (!err_valid && n < limit) begin
      step();
      n++;
    end
    if (n >= limit)
      fail("error never reported");
  endtask

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------
  initial begin
    int mark;
    int seed;
    int beats;
    longint address;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    rst = 1'b1;
    repeat (10)
      step();

    // access in the first cycle after reset
    mark = errors;
    rst = 1'b0;
    address = cycle;
    issue_read(40'h00_0000_0FC0, 8);
    if (cycle != address + 2)
      fail($sformatf("first read command taken at edge %0d after reset", cycle - address));
    wait_reads(2000);
    if (max_outstanding < 1)
      fail("no burst seen");
    check_case("read in the first cycle after reset", mark);

    // reads across 4 KB with slow consumer
    mark = errors;
    for (int i = 0; i < 40; i++) begin
      address = {$urandom % 4, 20'h0, 12'h000} + 40'h12_3400_0000 + 64'(($urandom % 4096) & 32'hFF0);
      pop_rate = (i % 3 == 0) ? 15 : 80;
      issue_read(address, 1 + ($urandom % 300));
    end
    wait_reads(200000);
    wait_idle(1000);
    check_case("reads: 4 KB split, 16-beat limit, FIFO room, 2 outstanding", mark);
    if (max_outstanding != 2)
      $display("note: max read bursts outstanding %0d", max_outstanding);

    // writes
    mark = errors;
    for (int i = 0; i < 20; i++) begin
      address = 40'h00_0200_0000 + 64'(($urandom % 8192) & 32'hFFF0);
      beats = 1 + ($urandom % 100);
      issue_write(address, beats, i);
      wait_done(20000);
      if (!written_ok(address, beats, i))
        fail("write data");
    end
    for (int i = 0; i < 3; i++) begin
      address = 40'h00_0300_0F80 + 40'(i * 4096);
      issue_write(address, 70, 100 + i);
      wait_done(20000);
      if (!written_ok(address, 70, 100 + i))
        fail($sformatf("write data at %h", address));
    end
    check_case("writes: 4 KB split, one burst at a time, data", mark);

    // reads and writes at once
    mark = errors;
    fork
      issue_read(40'h00_0300_0F80, 210);
      begin
        issue_write(40'h00_0400_0FF0, 50, 7);
        wait_done(20000);
      end
    join
    wait_reads(20000);
    if (!written_ok(40'h00_0400_0FF0, 50, 7))
      fail("concurrent write data");
    check_case("reads and writes together", mark);

    // read SLVERR mid-burst
    mark = errors;
    err_read_beat = (40'h00_0500_0F00 >> 4) + 21;
    err_read_resp = 2'd2;
    pop_rate = 30;
    issue_read(40'h00_0500_0F00, 120);
    wait_error(5000);
    if (err_code != 2'd1)
      fail($sformatf("SLVERR reported as code %0d", err_code));
    check_reads = 1'b0;
    drain_and_recover(5000);
    check_reads = 1'b1;
    pop_rate = 70;
    issue_read(40'h00_0500_0F00, 40);
    wait_reads(20000);
    check_case("read SLVERR mid-burst: drain, idle, recovery", mark);

    // read DECERR mid-burst while a write is running
    mark = errors;
    err_read_beat = (40'h00_0600_0000 >> 4) + 9;
    err_read_resp = 2'd3;
    supply_rate = 10;
    fork
      issue_read(40'h00_0600_0000, 64);
      issue_write(40'h00_0700_0000, 64, 55);
    join
    wait_error(5000);
    if (err_code != 2'd2)
      fail($sformatf("DECERR reported as code %0d", err_code));
    check_reads = 1'b0;
    drain_and_recover(5000);
    check_reads = 1'b1;
    supply_rate = 60;
    if (zero_strb_beats == 0)
      fail("no owed W beat was sent with WSTRB zero");
    $display("note: %0d W beats sent with WSTRB zero", zero_strb_beats);
    check_case("read DECERR mid-burst with a write in flight: owed W beats with WSTRB zero", mark);

    // write SLVERR in the second burst
    mark = errors;
    err_write_burst = 40'h00_0800_0100 >> 4;
    err_write_resp = 2'd2;
    issue_write(40'h00_0800_0000, 80, 9);
    wait_error(5000);
    if (err_code != 2'd1)
      fail($sformatf("write SLVERR reported as code %0d", err_code));
    if (wr_done)
      fail("wr_done after an error");
    drain_and_recover(5000);
    if (aw_count - b_done != 0)
      fail("B owed");
    issue_write(40'h00_0900_0000, 20, 10);
    wait_done(20000);
    if (!written_ok(40'h00_0900_0000, 20, 10))
      fail("write after recovery");
    check_case("write SLVERR mid-command: no further AW, recovery", mark);

    // write DECERR on a single burst
    mark = errors;
    err_write_burst = 40'h00_0A00_0000 >> 4;
    err_write_resp = 2'd3;
    issue_write(40'h00_0A00_0000, 16, 11);
    wait_error(5000);
    if (err_code != 2'd2)
      fail($sformatf("write DECERR reported as code %0d", err_code));
    drain_and_recover(5000);
    check_case("write DECERR", mark);

    // abort in mid-burst, reads and writes
    mark = errors;
    supply_rate = 20;
    pop_rate = 20;
    fork
      issue_read(40'h00_0B00_0000, 200);
      issue_write(40'h00_0C00_0000, 200, 12);
    join
    repeat (30)
      step();
    check_reads = 1'b0;
    drain_and_recover(5000);
    check_reads = 1'b1;
    if (err_valid)
      fail("abort raised an error");
    supply_rate = 60;
    pop_rate = 60;
    issue_read(40'h00_0B00_0000, 33);
    wait_reads(20000);
    check_case("abort in mid-burst: drain and clean restart", mark);

    // short commands against a slow read channel: two bursts outstanding, never three
    mark = errors;
    max_outstanding = 0;
    r_rate = 8;
    pop_rate = 90;
    for (int i = 0; i < 40; i++)
      issue_read(40'h00_1000_0000 + 40'(i * 64), 1 + ($urandom % 3));
    wait_reads(20000);
    r_rate = 70;
    if (max_outstanding != 2)
      fail($sformatf("largest number of read bursts outstanding %0d, expected 2", max_outstanding));
    check_case("read bursts outstanding limited to 2", mark);

    // abort at every cycle offset of a read and a write, slow address channels
    mark = errors;
    ar_rate = 25;
    aw_rate = 25;
    w_rate = 40;
    for (int offset = 0; offset < 30; offset++) begin
      fork
        issue_read(40'h00_1100_0F00 + 40'(offset * 4096), 40);
        issue_write(40'h00_1200_0F00 + 40'(offset * 4096), 40, 200 + offset);
      join
      repeat (offset)
        step();
      check_reads = 1'b0;
      drain_and_recover(5000);
      check_reads = 1'b1;
    end
    ar_rate = 70;
    aw_rate = 70;
    w_rate = 70;
    issue_read(40'h00_1100_0F00, 40);
    wait_reads(20000);
    check_case("abort at 30 offsets in mid-command: VALID held, owed beats drained", mark);

    // core reset in mid-traffic, then a command in the first cycle after it
    mark = errors;
    supply_rate = 30;
    fork
      issue_read(40'h00_0D00_0000, 100);
      issue_write(40'h00_0E00_0000, 100, 13);
    join
    repeat (25)
      step();
    rst = 1'b1;
    repeat (8)
      step();
    ar_queue.delete();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    expect_read.delete();
    supply.delete();
    r_bursts_done = ar_count;
    b_done = aw_count;
    rst = 1'b0;
    supply_rate = 60;
    issue_read(40'h00_0D00_0040, 24);
    wait_reads(20000);
    issue_write(40'h00_0F00_0000, 24, 14);
    wait_done(20000);
    if (!written_ok(40'h00_0F00_0000, 24, 14))
      fail("write after reset");
    check_case("core reset in mid-traffic, command in the first cycle after it", mark);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400ms;
    $display("ERROR: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
