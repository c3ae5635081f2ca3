// ---------------------------------------------------------------------------
// oruro_pgo_tb.sv : self-checking top-level testbench of oruro_pgo
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module oruro_pgo_tb;
  import pgo_tb_pkg::*;

  localparam int MAX_POSES = 260;
  localparam int MAX_EDGES = 1024;

  // ------------------------------------------------------------------ clocks and resets
  real         period_ns;
  real         ring_period_ns;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;

  string       test_name;
  string       cases_dir;
  int unsigned seed;
  int unsigned random_state;
  longint      watchdog_ns;

  initial begin
    clk        = 0;
    ring_clk   = 0;
    rst_n      = 0;
    ring_rst_n = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    ring_period_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
  end

  // Split the period into whole picoseconds so that the mean stays exact.
  initial begin
    real high;
    real low;
    #0;
    high = $rtoi(period_ns * 500.0) / 1000.0;
    low  = period_ns - high;
    forever begin
      #(high) clk = 1;
      #(low)  clk = 0;
    end
  end

  initial begin
    #0;
    #(1.3 + (seed % 7) * 0.77);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ------------------------------------------------------------------ design
  logic [3:0]   arid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [3:0]   rid;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;
  logic [3:0]   awid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [3:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic         irq_done;
  logic         irq_error;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  // DESIGN_LANES builds the design at another lane count for the update rate runs. Without
  // it the design keeps its default parameters, as the sign-off bench requires.
`ifdef DESIGN_LANES
  oruro_pgo #(.LANES(`DESIGN_LANES)) dut (
`else
  oruro_pgo dut (
`endif
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .m_axi_arid     (arid),
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arsize   (arsize),
    .m_axi_arburst  (arburst),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_rid      (rid),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_rvalid   (rvalid),
    .m_axi_rready   (rready),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (awaddr),
    .m_axi_awlen    (awlen),
    .m_axi_awsize   (awsize),
    .m_axi_awburst  (awburst),
    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (awready),
    .m_axi_wdata    (wdata),
    .m_axi_wstrb    (wstrb),
    .m_axi_wlast    (wlast),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (wready),
    .m_axi_bid      (bid),
    .m_axi_bresp    (bresp),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (bready),
    .irq_done       (irq_done),
    .irq_error      (irq_error),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  pgo_tb_dram dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .arsize  (arsize),
    .arburst (arburst),
    .arvalid (arvalid),
    .arready (arready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast),
    .rvalid  (rvalid),
    .rready  (rready),
    .awid    (awid),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .awsize  (awsize),
    .awburst (awburst),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .wvalid  (wvalid),
    .wready  (wready),
    .bid     (bid),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready)
  );

  pgo_tb_ring ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .out_data   (ring_out_data),
    .out_valid  (ring_out_valid)
  );

  // ------------------------------------------------------------------ case data
  logic [31:0] case_params [0:7];
  logic [31:0] map_words   [0:1023];
  logic [31:0] pose_words  [0:MAX_POSES*12-1];
  logic [31:0] expect_words[0:MAX_POSES*12-1];
  logic [31:0] edge_words  [0:MAX_EDGES*64-1];

  string       case_name;
  int          case_poses;
  int          case_edges;
  int          case_iters;
  int          case_code;
  logic [31:0] case_info;
  logic [31:0] case_updates;
  int          case_lanes;
  int          lanes;

  logic [39:0] map_base;
  logic [39:0] pose_base;
  logic [39:0] edge_base;

  task automatic load_case(input string name);
    string folder;
    folder = {cases_dir, "/", name};
    for (int i = 0; i < 8; i++)
      case_params[i] = 32'hDEAD_0000;
    for (int i = 0; i < 1024; i++)
      map_words[i] = 32'hDEAD_0001;
    for (int i = 0; i < MAX_POSES * 12; i++) begin
      pose_words[i]   = 32'hDEAD_0002;
      expect_words[i] = 32'hDEAD_0003;
    end
    for (int i = 0; i < MAX_EDGES * 64; i++)
      edge_words[i] = 32'hDEAD_0004;
    $readmemh({folder, "/params.hex"}, case_params);
    $readmemh({folder, "/map.hex"}, map_words);
    case_poses   = int'(case_params[0]);
    case_edges   = int'(case_params[1]);
    case_iters   = int'(case_params[2]);
    case_code    = int'(case_params[3]);
    case_info    = case_params[4];
    case_updates = case_params[5];
    case_lanes   = int'(case_params[6]);
    if (case_poses > MAX_POSES || case_edges > MAX_EDGES)
      fail($sformatf("case %s has %0d poses and %0d edges, beyond the bench's arrays", name, case_poses, case_edges));
    if (case_poses > 0) begin
      $readmemh({folder, "/poses.hex"}, pose_words);
      $readmemh({folder, "/expect_poses.hex"}, expect_words);
    end
    if (case_edges > 0)
      $readmemh({folder, "/edges.hex"}, edge_words);
    case_name = name;
    note($sformatf("case %s: %0d poses, %0d edges, %0d iterations, error %0d", name, case_poses, case_edges, case_iters, case_code));
  endtask

  // Bases are 16-byte aligned and rarely 4 KB aligned, so bursts split at 4 KB.
  // The high bytes differ, so the three images never overlap.
  task automatic choose_bases();
    logic [7:0] high;
    high      = 8'(draw(random_state));
    map_base  = {high,         20'(draw(random_state)), 12'h000} + 40'(16 * draw_below(random_state, 256));
    pose_base = {high ^ 8'h55, 20'(draw(random_state)), 12'hF00} + 40'(16 * draw_below(random_state, 256));
    edge_base = {high ^ 8'hAA, 20'(draw(random_state)), 12'h000} + 40'(16 * draw_below(random_state, 256));
  endtask

  // Copies the case into DRAM. The block may write only the pose image.
  bit place_call;
  int place_poses;
  bit place_writes;
  bit place_unchanged;

  task automatic place_case(input int poses, input bit writes, input bit unchanged);
    place_poses     = poses;
    place_writes    = writes;
    place_unchanged = unchanged;
    place_call      = 1;
    wait (!place_call);
  endtask

  initial begin
    int pose_count;
    place_call = 0;
    forever begin
      wait (place_call);
      pose_count = (case_poses < MAX_POSES) ? case_poses : MAX_POSES;
      dram.erase();
      for (int w = 0; w < 1024; w++)
        dram.put_word(map_base + 40'(4 * w), map_words[w]);
      for (int w = 0; w < pose_count * 12; w++) begin
        dram.put_word(pose_base + 40'(4 * w), pose_words[w]);
        dram.expect_word(pose_base + 40'(4 * w), place_unchanged ? pose_words[w] : expect_words[w]);
      end
      for (int e = 0; e < case_edges; e++)
        for (int w = 0; w < 64; w++)
          dram.put_word(edge_base + 40'(256 * e + 4 * w), edge_words[64 * e + w]);
      dram.map_base        = map_base;
      dram.region_base[0]  = map_base;
      dram.region_bytes[0] = 4096;
      dram.region_base[1]  = pose_base;
      dram.region_bytes[1] = 48 * place_poses;
      dram.region_base[2]  = edge_base;
      dram.region_bytes[2] = 256 * case_edges;
      dram.write_base      = pose_base;
      dram.write_bytes     = 48 * place_poses;
      dram.writes_allowed  = place_writes;
      place_call = 0;
    end
  end

  // ------------------------------------------------------------------ CSR access
  // Accesses go through one server process, so the access code is built once.
  bit          csr_call;
  bit          csr_call_write;
  bit          csr_call_compare;
  logic [7:0]  csr_call_address;
  logic [31:0] csr_call_value;
  logic [31:0] csr_call_result;
  string       csr_call_what;

  task automatic csr_do(input bit write, input bit compare, input logic [7:0] address,
                        input logic [31:0] value, input string what);
    wait (!csr_call);
    csr_call_write   = write;
    csr_call_compare = compare;
    csr_call_address = address;
    csr_call_value   = value;
    csr_call_what    = what;
    csr_call         = 1;
    wait (!csr_call);
  endtask

  // Last value written through the server, forgotten at a core reset. Writes that bypass the
  // server are followed by no job programming in any run.
  logic [31:0] written_value [0:CSR_LAST];
  bit          written_known [0:CSR_LAST];

  always @(negedge rst_n)
    foreach (written_known[i])
      written_known[i] = 0;

  initial begin
    logic [31:0] data;
    bit          error;
    csr_call = 0;
    foreach (written_known[i])
      written_known[i] = 0;
    forever begin
      wait (csr_call);
      ring.csr_access(HOST_NODE, csr_call_write, csr_call_address, csr_call_value, data, error);
      if (error)
        fail($sformatf("%s of CSR %h got an error response", access_name(csr_call_write), csr_call_address));
      if (csr_call_write && csr_call_address <= CSR_LAST && rst_n) begin
        written_value[csr_call_address] = csr_call_value;
        written_known[csr_call_address] = 1;
      end
      if (csr_call_compare && data !== csr_call_value)
        fail($sformatf("%s: CSR %h reads %h, expected %h", csr_call_what, csr_call_address, data, csr_call_value));
      csr_call_result = data;
      csr_call        = 0;
    end
  end

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    csr_do(0, 0, address, 32'd0, "");
    data = csr_call_result;
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    csr_do(1, 0, address, data, "");
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    csr_do(0, 1, address, value, what);
  endtask

  // Requests get error responses until the core is ready, after either reset.
  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring.csr_read(CSR_ID, data, error);
      if (!error) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
        return;
      end
      repeat (4) @(posedge ring_clk);
    end
    fail("the core did not become ready: 40 reads of ID got error responses");
  endtask

  // ------------------------------------------------------------------ interrupts
  longint irq_done_cycle;
  int     irq_done_rises;
  int     irq_error_rises;
  bit     idle_at_irq;
  logic   irq_done_before;
  logic   irq_error_before;

  initial begin
    irq_done_cycle   = -1;
    irq_done_rises   = 0;
    irq_error_rises  = 0;
    idle_at_irq      = 0;
    irq_done_before  = 0;
    irq_error_before = 0;
  end

  int core_reset_edges = 0;

  always @(posedge clk) begin
    // The core reset passes two synchroniser flops before the outputs clear.
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 4 && (irq_done || irq_error))
      fail($sformatf("interrupt high at clk edge %0d of a core reset: irq_done %b irq_error %b",
                     core_reset_edges, irq_done, irq_error));
    if (rst_n) begin
      if (irq_done && !irq_done_before) begin
        dram.job_open = 0;
        irq_done_rises++;
        irq_done_cycle = dram.cycle;
        idle_at_irq    = dram.idle();
      end
      if (irq_error && !irq_error_before) begin
        dram.job_open = 0;
        irq_error_rises++;
        idle_at_irq     = dram.idle();
      end
    end
    irq_done_before  = irq_done;
    irq_error_before = irq_error;
  end

  // ------------------------------------------------------------------ resets
  task automatic reset_both();
    rst_n      = 0;
    ring_rst_n = 0;
    repeat (8) @(posedge ring_clk);
    #(draw_below(random_state, 9000) / 1000.0);
    ring_rst_n = 1;

    // The node takes its first flit at the third ring edge after ring_rst_n rises.
    repeat (2) @(posedge ring_clk);
    #(draw_below(random_state, 5000) / 1000.0);
    rst_n = 1;
    wait_core_ready();
  endtask

  // ------------------------------------------------------------------ jobs
  int          job_poses;
  int          job_iters;
  longint      start_cycle;
  longint      job_end_cycle;

  // changed registers only
  task automatic program_job(input int poses, input int edges, input int iterations);
    logic [31:0] value [CSR_NUM_POSES:CSR_EDGE_HI];
    bit          changed [CSR_NUM_POSES:CSR_EDGE_HI];
    job_poses = poses;
    job_iters = iterations;
    value[CSR_NUM_POSES] = 32'(poses);
    value[CSR_NUM_EDGES] = 32'(edges);
    value[CSR_NUM_ITERS] = 32'(iterations);
    value[CSR_MAP_LO]    = map_base[31:0];
    value[CSR_MAP_HI]    = {24'd0, map_base[39:32]};
    value[CSR_POSE_LO]   = pose_base[31:0];
    value[CSR_POSE_HI]   = {24'd0, pose_base[39:32]};
    value[CSR_EDGE_LO]   = edge_base[31:0];
    value[CSR_EDGE_HI]   = {24'd0, edge_base[39:32]};
    for (int address = CSR_NUM_POSES; address <= CSR_EDGE_HI; address++) begin
      changed[address] = !written_known[address] || written_value[address] !== value[address];
      if (changed[address])
        csr_write(8'(address), value[address]);
    end
    if (changed[CSR_NUM_POSES])
      csr_expect(CSR_NUM_POSES, 32'(poses) & 32'h1FF, "NUM_POSES");
    for (int address = CSR_NUM_EDGES; address <= CSR_POSE_LO; address++)
      if (changed[address])
        csr_expect(8'(address), value[address], "job register");
    if (changed[CSR_EDGE_LO])
      csr_expect(CSR_EDGE_LO, value[CSR_EDGE_LO], "job register");
  endtask

  task automatic start_job();
    dram.clear_job();
    irq_done_rises  = 0;
    irq_error_rises = 0;
    irq_done_cycle  = -1;
    start_cycle     = dram.cycle;
    dram.job_open   = 1;
    csr_write(CSR_CTRL, 32'h1);
  endtask

  task automatic wait_job_end(input longint limit);
    longint begun;
    begun = dram.cycle;
    while (!irq_done && !irq_error) begin
      @(posedge clk);
      if (dram.cycle - begun > limit)
        fail($sformatf("job of case %s did not end within %0d core cycles", case_name, limit));
    end
    repeat (2) @(posedge clk);
    job_end_cycle = dram.cycle;
  endtask

  task automatic check_status(input int code, input string what);
    logic [31:0] status;
    logic [31:0] irq;
    csr_read(CSR_STATUS, status);
    if (status[0] !== 1'b0 || status[7:4] !== 4'(PHASE_IDLE))
      fail($sformatf("%s: STATUS %h is not idle after the job", what, status));
    if (code == ERR_NONE && (status[1] !== 1'b1 || status[2] !== 1'b0 || status[15:8] !== 8'd0))
      fail($sformatf("%s: STATUS %h after a clean job, expected done and no error", what, status));
    if (code != ERR_NONE && (status[1] !== 1'b0 || status[2] !== 1'b1 || status[15:8] !== 8'(code)))
      fail($sformatf("%s: STATUS %h, expected error code %0d", what, status, code));
    csr_read(CSR_IRQ, irq);
    if (irq !== ((code == ERR_NONE) ? 32'h1 : 32'h2))
      fail($sformatf("%s: IRQ reads %h", what, irq));
    if (irq_done !== irq[0] || irq_error !== irq[1])
      fail($sformatf("%s: pins irq_done %b irq_error %b against IRQ %h", what, irq_done, irq_error, irq));
    if (irq_done_rises + irq_error_rises != 1)
      fail($sformatf("%s: %0d rises of irq_done and %0d of irq_error in one job", what, irq_done_rises, irq_error_rises));
    if (!idle_at_irq)
      fail($sformatf("%s: interrupt raised while AXI transfers were outstanding", what));
  endtask

  task automatic clear_interrupts(input int code);
    logic [31:0] value;
    value = (code == ERR_NONE) ? 32'h1 : 32'h2;
    csr_write(CSR_IRQ, value ^ 32'h3);
    if (irq_done !== (code == ERR_NONE) || irq_error !== (code != ERR_NONE))
      fail("a write of 1 to the other IRQ bit changed the interrupt pins");
    csr_write(CSR_IRQ, value);
    if (irq_done !== 1'b0 || irq_error !== 1'b0)
      fail($sformatf("IRQ write of %h left irq_done %b irq_error %b", value, irq_done, irq_error));
    csr_expect(CSR_IRQ, 32'h0, "IRQ after its W1C write");
  endtask

  // Each pose word is the job's result, or the old one where a drain left it.
  task automatic compare_poses(input bit finished, input string what);
    int          wrong;
    logic [31:0] seen;
    logic [31:0] result;
    wrong = 0;
    for (int w = 0; w < job_poses * 12; w++) begin
      seen   = dram.get_word(pose_base + 40'(4 * w));
      result = (job_iters == 0) ? pose_words[w] : expect_words[w];
      if (seen !== result && !(!finished && seen === pose_words[w])) begin
        if (wrong < 8)
          note($sformatf("%s: pose %0d word %0d is %h, expected %h", what, w / 12, w % 12, seen, result));
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d pose words differ from the expected image", what, wrong, job_poses * 12));
  endtask

  // Runs the loaded case through one job and checks its end.
  bit          job_call;
  int          job_call_iterations;
  int          job_call_code;
  logic [31:0] job_call_info;
  bit          job_call_writes;
  bit          job_call_keep;
  string       job_call_what;

  // keep leaves the interrupt set for a reset to clear
  task automatic run_loaded(input int iterations, input int code, input logic [31:0] info,
                            input bit writes, input string what, input bit keep = 0);
    job_call_iterations = iterations;
    job_call_code       = code;
    job_call_info       = info;
    job_call_writes     = writes;
    job_call_keep       = keep;
    job_call_what       = what;
    job_call            = 1;
    wait (!job_call);
  endtask

  initial begin
    logic [31:0] value;
    job_call = 0;
    forever begin
      wait (job_call);
      place_case(case_poses, job_call_writes, job_call_iterations == 0);
      program_job(case_poses, case_edges, job_call_iterations);
      start_job();
      wait_job_end(64'd2_000_000);
      dram.disarm();
      note($sformatf("%s: irq_done %b irq_error %b after %0d cycles, %0d read and %0d write bursts",
                     job_call_what, irq_done, irq_error, job_end_cycle - start_cycle, dram.read_bursts, dram.write_bursts));
      check_status(job_call_code, job_call_what);
      if (job_call_code != ERR_NONE && irq_done_rises != 0)
        fail($sformatf("%s: irq_done rose, expected error %0d", job_call_what, job_call_code));
      if (job_call_code == ERR_NONE && irq_error_rises != 0)
        fail($sformatf("%s: irq_error rose on a clean job", job_call_what));
      if (job_call_code == ERR_NONE && dram.map_reads != 1)
        fail($sformatf("%s: the map was read %0d times in one job", job_call_what, dram.map_reads));
      if (job_call_code != ERR_NONE && job_call_info !== 32'hFFFF_FFFF) begin
        csr_read(CSR_ERR_INFO, value);
        if (value[15:0] !== job_call_info[15:0])
          fail($sformatf("%s: ERR_INFO reads %h, expected %h", job_call_what, value, job_call_info));
      end
      if (job_call_code == ERR_NONE && job_call_iterations == case_iters && case_updates !== 32'hFFFF_FFFF)
        csr_expect(CSR_UPD_COUNT, case_updates, {job_call_what, ": UPD_COUNT"});
      compare_poses(job_call_code == ERR_NONE, job_call_what);
      if (!job_call_keep)
        clear_interrupts(job_call_code);
      job_call = 0;
    end
  end

  task automatic run_case(input string name);
    load_case(name);
    if (case_lanes != 0 && case_lanes != lanes)
      fail($sformatf("case %s was made for %0d lanes, the design has %0d", name, case_lanes, lanes));
    run_loaded(case_iters, case_code, case_info, case_code == ERR_NONE, name);
    if (case_code == ERR_NONE && case_updates !== 32'hFFFF_FFFF)
      csr_expect(CSR_UPD_COUNT, case_updates, {name, " UPD_COUNT"});
    note($sformatf("case %s passed", name));
  endtask

  // ------------------------------------------------------------------ identity

  task automatic check_identity();
    logic [31:0] value;
    csr_expect(CSR_ID, ID_VALUE, "ID");
    csr_read(CSR_HWCFG, value);
    if (value[31:16] !== 16'd0 || value[15:8] !== 8'd12 || value[7:4] !== 4'd0 || value[3:0] < 2 || value[3:0] > 6)
      fail($sformatf("HWCFG reads %h, expected 12 banks and 2 to 6 lanes", value));
    lanes = int'(value[3:0]);
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] value;
    check_identity();
    csr_expect(CSR_CTRL,       32'h0, {what, " CTRL"});
    csr_expect(CSR_STATUS,     32'h0, {what, " STATUS"});
    csr_expect(CSR_IRQ,        32'h0, {what, " IRQ"});
    for (int address = CSR_NUM_POSES; address <= CSR_LAST; address++)
      csr_expect(8'(address), 32'h0, $sformatf("%s reset value", what));
    if (irq_done !== 1'b0 || irq_error !== 1'b0)
      fail($sformatf("%s: interrupt pins high after reset", what));
  endtask

  // ------------------------------------------------------------------ runs
  `include "pgo_tb_runs.svh"

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_ns))
      watchdog_ns = 3000;
    watchdog_ns = watchdog_ns * 1000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
  end

  initial begin
    #0;
    dram.random_state = random_state ^ 32'h5151_7373;
    void'($value$plusargs("ready_percent=%d", dram.ready_percent));
    void'($value$plusargs("valid_percent=%d", dram.valid_percent));
    void'($value$plusargs("latency_max=%d", dram.latency_max));
    ring.random_state = random_state ^ 32'h2C2C_9A9A;
    choose_bases();
    note($sformatf("run %s, seed %0d, clk %.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload":         run_workload("workload");
      "capacity":         run_workload("capacity");
      "rate":             run_rate();
      "mapfill":          run_mapfill();
      "errors_axi":       run_errors_axi();
      "errors_config":    run_errors_config();
      "errors_math":      run_errors_math();
      "abort":            run_abort();
      "core_reset":       run_core_reset();
      "short_core_reset": run_short_core_reset();
      "ring_reset":       run_ring_reset();
      "ring":             run_ring();
      default:            fail($sformatf("no run named %s", test_name));
    endcase
    ring.wait_quiet(20);
    if (ring.foreign_seen == 0 && ring_checked)
      fail("no foreign packet went round the ring");
    note($sformatf("%0d foreign packets forwarded, %0d of them held behind another packet", ring.foreign_seen, ring.foreign_delayed));
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
