// ---------------------------------------------------------------------------
// pgo_tb_runs.svh : the testbench runs, one task per +test name
// ---------------------------------------------------------------------------

  bit ring_checked = 0;

  task automatic traffic_on();
    ring.foreign_enable = 1;
    ring_checked        = 1;
  endtask

  function automatic string case_or(input string fallback);
    string name;
    if (!$value$plusargs("case=%s", name))
      name = fallback;
    return name;
  endfunction

  // ================================================================== workload
  // The capacity run is the same job on the 256-pose case that fills the store.
  task automatic run_workload(input string fallback);
    logic [31:0] status;
    logic [31:0] updates;
    logic [31:0] update_cycles;
    logic [31:0] job_cycles;
    longint      port_cycles;
    longint      start_bound;
    real         interval;

    reset_both();
    check_identity();
    traffic_on();
    load_case(case_or(fallback));
    if (case_lanes != 0 && case_lanes != lanes)
      fail($sformatf("case %s was made for %0d lanes, the design has %0d", case_name, case_lanes, lanes));
    place_case(case_poses, 1, case_iters == 0);
    program_job(case_poses, case_edges, case_iters);
    start_job();

    // START and writes during the job
    wait (dram.first_address_cycle >= 0);
    csr_read(CSR_STATUS, status);
    if (!irq_done && !irq_error &&
        (status[0] !== 1'b1 || status[7:4] < 4'd1 || status[7:4] > 4'd7 || status[2] !== 1'b0))
      fail($sformatf("STATUS %h during the job, expected busy in phase 1 to 7", status));
    csr_write(CSR_CTRL, 32'h1);
    csr_write(CSR_NUM_ITERS, 32'(case_iters + 3));
    csr_write(CSR_NUM_POSES, 32'(case_poses - 1));
    csr_write(CSR_POSE_LO, pose_base[31:0] + 32'h100);
    if (irq_done || irq_error)
      fail("the workload job ended before its mid-job checks, so they proved nothing");

    wait_job_end(64'd4_000_000);
    check_status(ERR_NONE, case_name);
    if (dram.map_reads != 1)
      fail($sformatf("the map was read %0d times: a START while busy was not ignored", dram.map_reads));
    compare_poses(1, case_name);

    // counters against the ports
    csr_read(CSR_UPD_COUNT, updates);
    csr_read(CSR_UPD_CYCLES, update_cycles);
    csr_read(CSR_JOB_CYCLES, job_cycles);
    port_cycles = irq_done_cycle - dram.first_address_cycle;
    start_bound = irq_done_cycle - start_cycle;
    note($sformatf("UPD_COUNT %0d, UPD_CYCLES %0d, JOB_CYCLES %0d; first address to irq_done %0d cycles, START request to irq_done %0d",
                   updates, update_cycles, job_cycles, port_cycles, start_bound));
    if (case_updates !== 32'hFFFF_FFFF && updates !== case_updates)
      fail($sformatf("UPD_COUNT %0d, the case expects %0d", updates, case_updates));
    if (updates == 0 || update_cycles == 0)
      fail("the workload issued no update, so no interval can be measured");
    if (longint'(update_cycles) > port_cycles)
      fail($sformatf("UPD_CYCLES %0d exceeds the %0d cycles from the first address to irq_done", update_cycles, port_cycles));
    if (longint'(job_cycles) > start_bound || longint'(job_cycles) + 4 < port_cycles)
      fail($sformatf("JOB_CYCLES %0d lies outside %0d to %0d cycles seen at the ports", job_cycles, port_cycles - 4, start_bound));

    interval = real'(update_cycles) / real'(updates);
    $display("FIGURE fma_lanes %0d", lanes);
    $display("FIGURE update_interval_cycles %.4f", interval);
    $display("FIGURE cycles %0d", job_cycles);

    clear_interrupts(ERR_NONE);
    csr_read(CSR_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS.done cleared by the IRQ write (STATUS %h); it is sticky until START", status));
  endtask

  // ================================================================== update rate
  // One job of a rate case, by default the one made for the lanes in HWCFG. Any clean case
  // runs at any lane count, since the poses do not depend on N. +job_cycles_max bounds
  // JOB_CYCLES. The run prints no FIGURE line, because the throughput figure is taken from
  // the workload run alone.
  localparam int LANE_CYCLES_LIMIT = 216;

  task automatic run_rate();
    logic [31:0] updates;
    logic [31:0] update_cycles;
    logic [31:0] job_cycles;
    longint      job_cycles_max;
    longint      lane_cycles;
    real         interval;

    reset_both();
    check_identity();
    traffic_on();
    load_case(case_or((lanes == 6) ? "rate6_p10" : "rate_p24"));
    if (!$value$plusargs("job_cycles_max=%d", job_cycles_max))
      job_cycles_max = -1;
    if (case_code != ERR_NONE || case_updates === 32'hFFFF_FFFF)
      fail($sformatf("case %s has no clean job with a known update count, so the rate cannot be checked", case_name));
    place_case(case_poses, 1, case_iters == 0);
    program_job(case_poses, case_edges, case_iters);
    start_job();
    wait_job_end(64'd4_000_000);
    check_status(ERR_NONE, case_name);
    if (dram.map_reads != 1)
      fail($sformatf("%s: the map was read %0d times in one job", case_name, dram.map_reads));

    // counters
    csr_read(CSR_UPD_COUNT, updates);
    csr_read(CSR_UPD_CYCLES, update_cycles);
    csr_read(CSR_JOB_CYCLES, job_cycles);
    lane_cycles = longint'(lanes) * longint'(update_cycles);
    interval    = (updates == 0) ? 0.0 : real'(update_cycles) / real'(updates);
    note($sformatf("%s: N %0d, UPD_COUNT %0d, UPD_CYCLES %0d, N x interval %.2f, limit %0d x UPD_COUNT = %0d, JOB_CYCLES %0d",
                   case_name, lanes, updates, update_cycles, lanes * interval,
                   LANE_CYCLES_LIMIT, LANE_CYCLES_LIMIT * longint'(updates), job_cycles));

    compare_poses(1, case_name);
    if (updates !== case_updates)
      fail($sformatf("%s: UPD_COUNT %0d, the case expects %0d", case_name, updates, case_updates));
    if (updates == 0 || update_cycles == 0)
      fail($sformatf("%s: no update was counted, so no interval can be measured", case_name));
    if (lane_cycles > LANE_CYCLES_LIMIT * longint'(updates))
      fail($sformatf("%s: N x UPD_CYCLES = %0d exceeds %0d x UPD_COUNT = %0d (N x interval %.2f)",
                     case_name, lane_cycles, LANE_CYCLES_LIMIT, LANE_CYCLES_LIMIT * longint'(updates),
                     lanes * interval));
    if (job_cycles_max >= 0 && longint'(job_cycles) > job_cycles_max)
      fail($sformatf("%s: JOB_CYCLES %0d exceeds the bound of %0d", case_name, job_cycles, job_cycles_max));
    clear_interrupts(ERR_NONE);
  endtask

  // ================================================================== mapfill
  // A full mapfill job takes about 700,000 cycles, beyond the time the runs are given,
  // so the full map goes through LOAD and STORE, and the small case runs with its
  // column lists moved to the top of the map, which leaves its result unchanged.
  task automatic run_mapfill();
    int entries;
    int pointer;
    int top;
    logic [31:0] moved [0:1023];
    reset_both();
    check_identity();
    traffic_on();

    load_case(case_or("mapfill"));
    run_loaded(0, ERR_NONE, 32'hFFFF_FFFF, 1, "full map, no iteration");

    load_case("small");
    entries = 0;
    for (int j = 0; j < case_poses; j++)
      entries += int'(map_words[j][30:21]);
    for (int w = 0; w < 1024; w++)
      moved[w] = (w < case_poses) ? map_words[w] : 32'h0;
    top = 1024 - entries;
    for (int j = 0; j < case_poses; j++) begin
      pointer = int'(map_words[j][20:11]);
      for (int k = 0; k < int'(map_words[j][30:21]); k++)
        moved[top + k] = map_words[pointer + k];
      if (map_words[j][30:21] != 0)
        moved[j][20:11] = 10'(top);
      top += int'(map_words[j][30:21]);
    end
    for (int w = 0; w < 1024; w++)
      map_words[w] = moved[w];
    note($sformatf("small case with its %0d entry words moved to words %0d to 1023", entries, 1024 - entries));
    run_loaded(case_iters, ERR_NONE, 32'hFFFF_FFFF, 1, "small case, map entries at the top");
    csr_expect(CSR_UPD_COUNT, case_updates, "UPD_COUNT with the moved map");

    // rsqrt seeds and pivot corners
    run_case("rsqrt_sweep");
  endtask

  // ================================================================== AXI errors
  // +part=N runs only the Nth error (1 to 4) and its clean job. Clean jobs load and
  // store only (K = 0), except the last, which runs the whole case.
  task automatic run_errors_axi();
    int part;
    if (!$value$plusargs("part=%d", part))
      part = 0;
    reset_both();
    check_identity();
    traffic_on();
    load_case(case_or("small"));

    // The pose image starts 96 bytes below a 4 KB boundary, so STORE takes two bursts.
    pose_base = {pose_base[39:12], 12'hFA0};

    // read SLVERR on beat 6 of the second map burst
    if (part == 0 || part == 1) begin
      note("SLVERR on a map read, mid-burst");
      dram.error_read_response = 2'd2;
      arm_read_error(0, 1, 6);
      run_loaded(case_iters, ERR_SLVERR, 32'hFFFF_FFFF, 0, "read SLVERR");
      run_loaded(0, ERR_NONE, 32'hFFFF_FFFF, 1, "clean job after read SLVERR");
    end

    // write SLVERR on the second STORE burst
    if (part == 0 || part == 2) begin
      note("SLVERR on a STORE burst");
      dram.error_write_response = 2'd2;
      arm_write_error(1, 2);
      run_loaded(case_iters, ERR_SLVERR, 32'hFFFF_FFFF, 1, "write SLVERR");
      if (dram.written_beats < 1)
        fail("write SLVERR: the first STORE burst, completed before the error, left no pose in DRAM");
      run_loaded(0, ERR_NONE, 32'hFFFF_FFFF, 1, "clean job after write SLVERR");
    end

    // read DECERR in the middle of an edge record
    if (part == 0 || part == 3) begin
      note("DECERR on an edge read, mid-burst");
      dram.error_read_response = 2'd3;
      arm_read_error(2, 1, 4);
      run_loaded(case_iters, ERR_DECERR, 32'hFFFF_FFFF, 0, "read DECERR");
      run_loaded(0, ERR_NONE, 32'hFFFF_FFFF, 1, "clean job after DECERR");
    end

    // write DECERR on the first STORE burst
    // The pose image moves to the complement of its address bits 35:12, so that a STORE
    // burst split at 4 KB is seen with both values of each page bit.
    if (part == 0 || part == 4) begin
      note("DECERR on a STORE burst");
      pose_base = {pose_base[39:36], ~pose_base[35:12], 12'hFA0};
      dram.error_write_response = 2'd3;
      arm_write_error(0, 0);
      run_loaded(0, ERR_DECERR, 32'hFFFF_FFFF, 1, "write DECERR");
      run_loaded(case_iters, ERR_NONE, 32'hFFFF_FFFF, 1, "clean job after write DECERR");
    end
  endtask

  task automatic arm_read_error(input int region, input int burst, input int beat);
    dram.error_read_region = region;
    dram.error_read_burst  = burst;
    dram.error_read_beat   = beat;
  endtask

  task automatic arm_write_error(input int burst, input int beat);
    dram.error_write_burst = burst;
    dram.error_write_beat  = beat;
  endtask

  // ================================================================== configuration errors
  task automatic run_errors_config();
    string names [8];
    names = '{"cfg_poses0", "cfg_poses257", "map_bank", "map_slot", "map_ptr", "edge_pose", "edge_same", "edge_type"};
    reset_both();
    check_identity();
    traffic_on();
    foreach (names[i]) begin
      run_case(names[i]);
      if (case_poses == 0 || case_poses > 256)
        if (dram.read_bursts != 0 || dram.write_bursts != 0)
          fail($sformatf("%s: %0d reads and %0d writes after a START with P = %0d, which must stop at START",
                         names[i], dram.read_bursts, dram.write_bursts, case_poses));
    end
  endtask

  // ================================================================== arithmetic errors
  // The first runs on the slow DRAM of the run's plusargs, the rest on the default one.
  task automatic run_errors_math();
    string names [7];
    names = '{"pivot_neg", "pivot_nan", "map_miss", "pivot_update", "map_miss_lin", "fp_overflow", "fp_overflow_rhs"};
    reset_both();
    check_identity();
    traffic_on();
    foreach (names[i]) begin
      if (i == 1) begin
        dram.ready_percent = 70;
        dram.valid_percent = 80;
        dram.latency_max   = 24;
      end
      run_case(names[i]);
    end
  endtask

  // ================================================================== abort
  task automatic abort_stalled(input string what);
    logic [31:0] status;
    longint      begun;
    begun = dram.cycle;
    while (!dram.stall_reached && !(dram.hold_read_address && dram.ar_held) &&
           !(dram.hold_write_address && dram.aw_held)) begin
      @(posedge clk);
      if (dram.cycle - begun > 400000)
        fail($sformatf("%s: the job never reached the stalled transfer", what));
    end
    csr_write(CSR_CTRL, 32'h2);
    dram.start_drain_now();

    // drain held open by the stall
    repeat (100) @(posedge clk);
    if (irq_error || irq_done)
      fail($sformatf("%s: interrupt raised while the stalled burst was still owed", what));
    csr_read(CSR_STATUS, status);
    if (status[0] !== 1'b1 || status[7:4] !== 4'(PHASE_DRAIN) || status[2] !== 1'b0)
      fail($sformatf("%s: STATUS %h while draining, expected busy, phase DRAIN and no error yet", what, status));
    csr_write(CSR_CTRL, 32'h1);
    dram.stall_release      = 1;
    dram.hold_read_address  = 0;
    dram.hold_write_address = 0;
  endtask

  task automatic run_abort();
    int bursts;
    reset_both();
    check_identity();
    traffic_on();
    load_case(case_or("small"));
    pose_base = {pose_base[39:12] ^ 28'hF00_0000, 12'hFA0};

    // abort while an edge read burst is stalled
    note("ABORT during an edge read burst");
    place_case(case_poses, 0, case_iters == 0);
    program_job(case_poses, case_edges, case_iters);
    dram.stall_read_region = 2;
    dram.stall_read_burst  = 1;
    dram.stall_read_beat   = 5;
    start_job();
    fork
      abort_stalled("read abort");
      wait_job_end(64'd1_000_000);
    join
    dram.disarm();
    check_status(ERR_ABORT, "read abort");
    bursts = dram.read_bursts;
    repeat (300) @(posedge clk);
    if (dram.read_bursts != bursts || dram.map_reads != 1)
      fail("a START written during the drain started a job");
    compare_poses(0, "read abort");
    clear_interrupts(ERR_ABORT);

    // abort while a STORE burst is stalled
    note("ABORT during a STORE burst");
    place_case(case_poses, 1, 1);
    program_job(case_poses, case_edges, 0);
    dram.stall_write_burst = 0;
    dram.stall_write_beat  = 3;
    start_job();
    fork
      abort_stalled("write abort");
      wait_job_end(64'd1_000_000);
    join
    dram.disarm();
    check_status(ERR_ABORT, "write abort");
    if (dram.zero_strobe_beats < 1)
      fail("write abort: no owed W beat was sent with WSTRB zero");
    compare_poses(0, "write abort");
    clear_interrupts(ERR_ABORT);

    // abort while an AR is held by ARREADY
    note("ABORT while an AR waits for ARREADY");
    place_case(case_poses, 0, case_iters == 0);
    program_job(case_poses, case_edges, case_iters);
    start_job();
    wait (dram.read_bursts >= 3);
    dram.hold_read_address = 1;
    fork
      abort_stalled("held AR abort");
      wait_job_end(64'd1_000_000);
    join
    dram.disarm();
    check_status(ERR_ABORT, "held AR abort");
    compare_poses(0, "held AR abort");
    clear_interrupts(ERR_ABORT);

    // abort while the first AW is held by AWREADY
    note("ABORT while an AW waits for AWREADY");
    place_case(case_poses, 1, 1);
    program_job(case_poses, case_edges, 0);
    dram.hold_write_address = 1;
    start_job();
    fork
      abort_stalled("held AW abort");
      wait_job_end(64'd1_000_000);
    join
    dram.disarm();
    check_status(ERR_ABORT, "held AW abort");
    if (dram.write_bursts != 1)
      fail($sformatf("held AW abort: %0d write bursts, expected only the held one", dram.write_bursts));
    compare_poses(0, "held AW abort");
    clear_interrupts(ERR_ABORT);

    // restart
    note("restart after ABORT");
    run_loaded(case_iters, ERR_NONE, 32'hFFFF_FFFF, 1, "restart after abort");
  endtask

  // ================================================================== core reset
  localparam int PHASE_LINEARIZE = 3;
  localparam int PHASE_FACTOR    = 4;

  task automatic wait_phase(input int phase, input string what);
    logic [31:0] status;
    status = 32'h0;
    while (int'(status[7:4]) < phase) begin
      csr_read(CSR_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("the job ended before the bench saw %s (STATUS %h)", what, status));
    end
    if (int'(status[7:4]) != phase)
      fail($sformatf("the job passed %s before the bench saw it (STATUS %h)", what, status));
  endtask

  // core reset and its checks
  task automatic cut_by_core_reset(input string what);
    logic [31:0] data;
    bit          error;
    bit          first_error;
    int          bursts;

    // reset during a CSR request packet
    ring.wait_quiet(2);
    ring.foreign_enable = 0;
    fork
      begin
        ring.csr_access(HOST_NODE, 0, CSR_STATUS, 32'd0, data, first_error);
      end
      begin
        wait (ring.busy_sending && !ring.sending.foreign);
        @(negedge ring_clk);
        rst_n = 0;
        traffic_on();
      end
    join
    if (!first_error)
      fail($sformatf("%s: the STATUS read cut by a core reset got data %h and no error", what, data));

    // requests while the core is in reset
    repeat (6) @(posedge ring_clk);
    ring.csr_read(CSR_NUM_POSES, data, error);
    if (!error)
      fail($sformatf("%s: a read during core reset got data %h and no error", what, data));
    repeat (20) @(posedge ring_clk);
    if (irq_done || irq_error)
      fail($sformatf("%s: an interrupt pin is high during core reset", what));

    // an access in the first ring cycle after the reset
    ring.wait_quiet(2);
    ring.foreign_enable = 0;
    #(draw_below(random_state, 9000) / 1000.0);
    rst_n = 1;
    ring.csr_read(CSR_NUM_POSES, data, error);
    if (!error && data !== 32'h0)
      fail($sformatf("%s: NUM_POSES read right after core reset gave %h without error; the reset value is 0", what, data));
    if (error)
      note("access in the first ring cycle after core reset: error response");
    else
      note("access in the first ring cycle after core reset: reset value");
    traffic_on();
    wait_core_ready();

    // state after the reset
    if (rready !== 1'b1 || bready !== 1'b1)
      fail($sformatf("%s: rready %b bready %b after the core became ready", what, rready, bready));
    check_reset_values(what);
    bursts = dram.read_bursts + dram.write_bursts;
    repeat (600) @(posedge clk);
    if (dram.read_bursts + dram.write_bursts != bursts || !dram.idle())
      fail($sformatf("%s: AXI traffic after the core reset ended the job", what));
    if (irq_done || irq_error)
      fail($sformatf("%s: an interrupt pin rose after core reset", what));
    csr_expect(CSR_STATUS, 32'h0, {what, ": STATUS"});
    csr_expect(CSR_IRQ, 32'h0, {what, ": IRQ"});
  endtask

  // Every job before a reset leaves its interrupt set, so the reset has it to clear.
  task automatic run_core_reset();
    string what [3];
    what = '{"core reset while the map loads", "core reset in LINEARIZE", "core reset in FACTOR"};
    reset_both();
    check_identity();
    traffic_on();
    load_case(case_or("small"));
    run_loaded(0, ERR_NONE, 32'hFFFF_FFFF, 1, "job before core reset", 1);

    for (int moment = 0; moment < 3; moment++) begin
      note(what[moment]);
      place_case(case_poses, 1, 0);
      program_job(case_poses, case_edges, case_iters);
      start_job();
      if (moment == 0)
        wait (dram.read_bursts >= 6);
      else if (moment == 1)
        wait_phase(PHASE_LINEARIZE, "LINEARIZE");
      else
        wait_phase(PHASE_FACTOR, "FACTOR");
      cut_by_core_reset(what[moment]);

      // The job after the last reset runs the whole case, the others load and store only.
      run_loaded((moment == 2) ? case_iters : 0, ERR_NONE, 32'hFFFF_FFFF, 1, "job after core reset", 1);
    end

    // error state before a reset
    clear_interrupts(ERR_NONE);
    load_case("map_bank");
    run_loaded(case_iters, case_code, case_info, 0, "error job before core reset", 1);
    cut_by_core_reset("core reset after an error");
  endtask

  // ================================================================== short core reset
  task automatic run_short_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    int          caught;
    int          trials;
    realtime     offset;
    int          pulse;
    if (!$value$plusargs("pulse_cycles=%d", pulse))
      pulse = 6;
    reset_both();
    check_identity();
    traffic_on();
    caught = 0;
    trials = 32;
    for (int trial = 0; trial < trials; trial++) begin
      csr_write(CSR_NUM_ITERS, 32'h77);
      csr_write(CSR_NUM_EDGES, 32'h1234);
      offset = trial * 1.25;
      fork
        ring.csr_access(HOST_NODE, 1, CSR_NUM_EDGES, 32'h5678, data, error);
        begin
          int sent;
          sent = ring.requests_sent;
          wait (ring.requests_sent == sent + 1);
          #(offset);
          rst_n = 0;
          repeat (pulse) @(posedge clk);
          #(period_ns / 3.0);
          rst_n = 1;
        end
      join
      wait_core_ready();
      csr_expect(CSR_NUM_ITERS, 32'h0, $sformatf("trial %0d: NUM_ITERS after a short core reset", trial));
      csr_read(CSR_NUM_EDGES, value);
      if (error && value !== 32'h0)
        fail($sformatf("trial %0d (reset %.2f ns after the last request flit): the write got an error response, yet NUM_EDGES reads %h after the reset",
                       trial, offset, value));
      if (!error && value !== 32'h5678 && value !== 32'h0)
        fail($sformatf("trial %0d: NUM_EDGES reads %h after an acknowledged write", trial, value));
      caught += error;
    end
    note($sformatf("%0d of %0d short core resets hit the pending request and got an error response", caught, trials));
    if (caught == 0)
      fail("no short core reset caught the request pending: every write was acknowledged");
    check_reset_values("after short core resets");
  endtask

  // ================================================================== ring reset
  int first_accept_edge = 3;

  function automatic packet_t long_foreign_packet();
    packet_t packet;
    packet        = ring.foreign_packet();
    packet.length = 6;
    for (int i = 1; i < 6; i++)
      packet.flits[16*i +: 16] = 16'(draw(random_state));
    return packet;
  endfunction

  task automatic run_ring_reset();
    logic [31:0] data;
    bit          error;
    packet_t     tail;
    int          waited;
    int          seen_before;
    reset_both();
    check_identity();
    traffic_on();
    load_case(case_or("small2"));
    place_case(case_poses, 1, 0);
    program_job(case_poses, case_edges, case_iters);
    start_job();
    wait (dram.first_address_cycle >= 0);

    // reset in mid-packet, released under another packet
    note("ring reset in the middle of a NUM_ITERS write");
    ring.wait_quiet(2);
    ring.foreign_enable = 0;
    ring.queue_packet(ring.make_packet(header(WRITE_REQUEST, BLOCK_NODE, HOST_NODE, 0), {8'd0, CSR_NUM_ITERS},
                                       16'h00AA, 16'h0000, 4));
    wait (ring.busy_sending && ring.send_flit >= 2);
    @(negedge ring_clk);
    ring.output_ignored = 1;
    ring_rst_n = 0;
    tail.flits  = {4{{8'd0, CSR_HWCFG}, header(READ_REQUEST, BLOCK_NODE, HOST_NODE, 0)}};
    tail.length = 8;
    tail.foreign = 0;
    tail.cycle   = 0;
    repeat (6) @(posedge ring_clk);
    ring.queue_packet(tail);
    wait (ring.busy_sending && ring.send_flit >= 3);
    #(draw_below(random_state, 9000) / 1000.0);
    ring_rst_n = 1;
    wait (!ring.busy_sending);
    repeat (ring.forward_latency + 2) @(posedge ring_clk);
    ring.output_ignored = 0;
    ring.forget_responses();
    repeat (100) @(posedge ring_clk);
    if (ring.responses_host.size() != 0)
      fail("the node answered flits that arrived after ring reset before ring_in_valid had been low");
    ring.wait_quiet(2);

    // An access in the first accepted cycle after a reset that cut foreign packets in the node.
    // The reset empties the pipeline, so nothing sent before it may come out after it.
    note("ring reset with foreign packets in the node, then an access in its first accepted cycle");
    ring.foreign_enable = 0;
    for (int i = 0; i < 3; i++)
      ring.queue_packet(long_foreign_packet());
    wait (ring.busy_sending && ring.sending.foreign && ring.send_flit >= 4);
    @(negedge ring_clk);
    ring.output_ignored = 1;
    ring_rst_n = 0;
    ring.send_queue.delete();
    repeat (5) @(posedge ring_clk);
    wait (!ring.busy_sending && ring.gap_left == 0);
    repeat (2) @(posedge ring_clk);
    ring.foreign_expected.delete();
    #(draw_below(random_state, 9000) / 1000.0);
    ring_rst_n = 1;
    ring.output_ignored = 0;
    waited = 0;
    while (waited < first_accept_edge - 2) begin
      @(posedge ring_clk);
      waited++;
    end
    #1;
    ring.csr_read(CSR_NUM_POSES, data, error);
    if (error || data !== 32'(case_poses))
      fail($sformatf("read in the first accepted ring cycle after reset: error %b, data %h, expected %h",
                     error, data, case_poses));

    // a request sampled at edge 2 is ignored whole
    note("ring reset with a request sampled before the first accepted edge");
    ring.wait_quiet(2);
    ring.foreign_enable = 0;
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (5) @(posedge ring_clk);
    #(draw_below(random_state, 9000) / 1000.0);
    ring_rst_n = 1;
    ring.queue_packet(ring.make_packet(header(READ_REQUEST, BLOCK_NODE, HOST_NODE, 0), {8'd0, CSR_ID}, 16'h0, 16'h0, 2));
    expect_silence("a read request sampled at ring edges 2 and 3 after reset");

    // ring reset released under a foreign packet
    // The tail of the cut packet must never leave the node, and the next packet must pass unchanged.
    note("ring reset released in the middle of a foreign packet");
    ring.wait_quiet(2);
    ring.foreign_enable = 0;
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (5) @(posedge ring_clk);
    tail = long_foreign_packet();
    tail.length = 8;
    for (int i = 6; i < 8; i++)
      tail.flits[16*i +: 16] = 16'(draw(random_state));
    ring.queue_packet(tail);
    wait (ring.busy_sending && ring.sending.foreign && ring.send_flit >= 2);
    ring.foreign_expected.delete();
    #(draw_below(random_state, 9000) / 1000.0);
    ring_rst_n = 1;
    wait (!ring.busy_sending);
    seen_before = ring.foreign_seen;
    ring.queue_packet(long_foreign_packet());
    ring.wait_quiet(8);
    if (ring.foreign_seen != seen_before + 1)
      fail("the foreign packet after a ring reset released mid-packet did not pass");
    csr_expect(CSR_NUM_POSES, 32'(case_poses), "NUM_POSES after the ring resets");
    if (irq_done || irq_error)
      fail("the job ended before the ring resets were done, so they did not meet a running job");
    traffic_on();

    // the job went on
    wait_job_end(64'd4_000_000);
    check_status(ERR_NONE, "job across ring resets");
    compare_poses(1, "job across ring resets");
    csr_expect(CSR_NUM_ITERS, 32'(case_iters), "NUM_ITERS after a write cut by ring reset");
    if (case_updates !== 32'hFFFF_FFFF)
      csr_expect(CSR_UPD_COUNT, case_updates, "UPD_COUNT across ring resets");
    clear_interrupts(ERR_NONE);
  endtask

  // ================================================================== ring and CSR protocol
  task automatic expect_silence(input string what);
    ring.forget_responses();
    repeat (120) @(posedge ring_clk);
    if (ring.responses_host.size() != 0 || ring.responses_second.size() != 0)
      fail($sformatf("%s drew a response", what));
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    bit          error;
    bit          first_error;
    bit          second_error;
    bit          arrived;
    packet_t     response;
    packet_t     tail;
    int          refused;
    logic [7:0]  read_only [7];
    int          reads_done;
    reset_both();
    check_reset_values("after reset");

    // field widths
    csr_write(CSR_NUM_POSES, 32'hFFFF_FFFF);
    csr_expect(CSR_NUM_POSES, 32'h0000_01FF, "NUM_POSES field");
    csr_write(CSR_NUM_EDGES, 32'hFFFF_FFFF);
    csr_expect(CSR_NUM_EDGES, 32'h0000_FFFF, "NUM_EDGES field");
    csr_write(CSR_NUM_ITERS, 32'hFFFF_FFFF);
    csr_expect(CSR_NUM_ITERS, 32'h0000_00FF, "NUM_ITERS field");
    csr_write(CSR_MAP_LO, 32'hFFFF_FFFF);
    csr_expect(CSR_MAP_LO, 32'hFFFF_FFF0, "MAP_BASE_LO field");
    csr_write(CSR_MAP_HI, 32'hFFFF_FFFF);
    csr_expect(CSR_MAP_HI, 32'h0000_00FF, "MAP_BASE_HI field");
    for (int address = CSR_POSE_LO; address <= CSR_EDGE_HI; address++) begin
      csr_write(8'(address), 32'hFFFF_FFFF);
      csr_expect(8'(address), (address % 2 == 0) ? 32'hFFFF_FFF0 : 32'h0000_00FF, "base address field");
    end
    csr_write(CSR_POSE_LO, 32'h1234_5670);
    csr_expect(CSR_POSE_LO, 32'h1234_5670, "POSE_BASE_LO");
    csr_write(CSR_EDGE_HI, 32'h0000_00A5);
    csr_expect(CSR_EDGE_HI, 32'h0000_00A5, "EDGE_BASE_HI");

    // read-only registers and unmapped addresses
    read_only = '{CSR_ID, CSR_HWCFG, CSR_STATUS, CSR_UPD_COUNT, CSR_UPD_CYCLES, CSR_JOB_CYCLES, CSR_ERR_INFO};
    foreach (read_only[i]) begin
      csr_read(read_only[i], first);
      ring.csr_write(read_only[i], 32'hA5A5_5A5A, error);
      if (!error)
        fail($sformatf("write to read-only CSR %h got no error response", read_only[i]));
      csr_expect(read_only[i], first, "read-only CSR after a refused write");
    end
    for (int address = CSR_LAST + 1; address < 256; address += 37) begin
      ring.csr_read(8'(address), data, error);
      if (!error)
        fail($sformatf("read of unmapped CSR %h got no error response", address));
      ring.csr_write(8'(address), 32'h1, error);
      if (!error)
        fail($sformatf("write to unmapped CSR %h got no error response", address));
    end
    ring.csr_read(8'hFF, data, error);
    if (!error)
      fail("read of unmapped CSR ff got no error response");

    // ABORT and IRQ writes while idle
    csr_write(CSR_CTRL, 32'h2);
    csr_write(CSR_IRQ, 32'h3);
    repeat (50) @(posedge clk);
    csr_expect(CSR_STATUS, 32'h0, "STATUS after ABORT while idle");
    csr_expect(CSR_IRQ, 32'h0, "IRQ after ABORT while idle");
    if (irq_done || irq_error)
      fail("an interrupt pin rose after ABORT while idle");

    // malformed requests and responses to node 9
    csr_write(CSR_NUM_EDGES, 32'h0000_0111);
    ring.queue_packet(ring.make_packet(header(READ_REQUEST, BLOCK_NODE, HOST_NODE, 0), {8'd0, CSR_ID}, 16'h0, 16'h0, 3));
    expect_silence("a read request of 3 flits");
    ring.queue_packet(ring.make_packet(header(READ_REQUEST, BLOCK_NODE, HOST_NODE, 0), 16'h0, 16'h0, 16'h0, 1));
    expect_silence("a read request of 1 flit");
    ring.queue_packet(ring.make_packet(header(WRITE_REQUEST, BLOCK_NODE, HOST_NODE, 0), {8'd0, CSR_NUM_EDGES}, 16'h0222, 16'h0, 3));
    expect_silence("a write request of 3 flits");
    ring.queue_packet(ring.make_packet(header(WRITE_REQUEST, BLOCK_NODE, HOST_NODE, 0), {8'd0, CSR_NUM_EDGES}, 16'h0333, 16'h0, 5));
    expect_silence("a write request of 5 flits");
    tail.flits   = {{6{16'h0666}}, {8'd0, CSR_NUM_EDGES}, header(WRITE_REQUEST, BLOCK_NODE, HOST_NODE, 0)};
    tail.length  = 8;
    tail.foreign = 0;
    tail.cycle   = 0;
    ring.queue_packet(tail);
    expect_silence("a write request of 8 flits");
    csr_expect(CSR_NUM_EDGES, 32'h0000_0111, "NUM_EDGES after malformed writes");
    ring.queue_packet(ring.make_packet(header(WRITE_REQUEST, BLOCK_NODE, HOST_NODE, 0) | 16'h1, {8'd0, CSR_NUM_EDGES}, 16'h0444, 16'h0, 4));
    expect_silence("a write request with header bit 0 set");
    ring.queue_packet(ring.make_packet(header(WRITE_REQUEST, BLOCK_NODE, HOST_NODE, 0), {8'h01, CSR_NUM_EDGES}, 16'h0555, 16'h0, 4));
    ring.await_response(HOST_NODE, response, arrived);
    if (!arrived || response.flits[15:14] != WRITE_RESPONSE || !response.flits[1])
      fail("a write request with address bits 15:8 set got no error response");
    csr_expect(CSR_NUM_EDGES, 32'h0000_0111, "NUM_EDGES after malformed writes");
    ring.queue_packet(ring.make_packet(header(READ_RESPONSE, BLOCK_NODE, HOST_NODE, 0), 16'h1111, 16'h2222, 16'h0, 3));
    expect_silence("a read response sent to node 9");
    ring.queue_packet(ring.make_packet(header(WRITE_RESPONSE, BLOCK_NODE, HOST_NODE, 1), 16'h0, 16'h0, 16'h0, 1));
    expect_silence("a write response sent to node 9");
    csr_expect(CSR_ID, ID_VALUE, "ID after malformed packets");

    // two requests that meet
    // The second may be refused, and the register must then hold the first value.
    refused = 0;
    ring.gap_extra = 0;
    for (int trial = 0; trial < 20; trial++) begin
      csr_write(CSR_NUM_EDGES, 32'h0000_0100);
      fork
        ring.csr_access(HOST_NODE, 1, CSR_NUM_EDGES, 32'h0000_0AAA, first, first_error);
        begin
          #0.01;
          repeat (trial / 2) @(posedge ring_clk);
          ring.csr_access(SECOND_HOST, trial % 2 == 0, CSR_NUM_EDGES, 32'h0000_0BBB, second, second_error);
        end
      join
      if (first_error)
        fail($sformatf("trial %0d: the first of two requests that met was refused", trial));
      csr_read(CSR_NUM_EDGES, data);
      if (trial % 2 == 0 && data !== (second_error ? 32'h0000_0AAA : 32'h0000_0BBB))
        fail($sformatf("trial %0d: NUM_EDGES reads %h after the second write got error %b", trial, data, second_error));
      if (trial % 2 == 1 && !second_error && second !== 32'h0000_0AAA)
        fail($sformatf("trial %0d: the second request read %h, expected the first one's value", trial, second));
      refused += second_error;
    end
    ring.gap_extra = 2;
    note($sformatf("%0d of 20 requests queued 0 to 9 ring cycles behind another were refused", refused));
    if (refused == 0)
      fail("no request that followed another by one idle cycle was refused");

    // heavy foreign traffic around CSR traffic
    traffic_on();
    ring.foreign_percent = 40;
    for (int i = 0; i < 25; i++) begin
      csr_write(CSR_NUM_ITERS, 32'(i));
      csr_expect(CSR_NUM_ITERS, 32'(i), "NUM_ITERS under foreign traffic");
    end

    // foreign packets one idle cycle apart while responses go out
    // Every foreign packet must pass unchanged, and every request must get its response.
    note("foreign packets one idle cycle apart around CSR traffic");
    ring.gap_extra = 0;
    ring.foreign_percent = 100;
    for (int i = 0; i < 8; i++) begin
      csr_write(CSR_NUM_ITERS, 32'(i + 40));
      csr_expect(CSR_NUM_ITERS, 32'(i + 40), "NUM_ITERS on a full ring");
      csr_expect(CSR_ID, ID_VALUE, "ID on a full ring");
    end

    // reads back to back on a full ring
    // Each answered read leaves one more flit in the forwarding buffer, so the node must hold a
    // response once the buffer is near full. The load eases when a read has waited 150 ring cycles.
    note("reads back to back on a full ring");
    reads_done = 0;
    fork
      begin
        for (int i = 0; i < 16; i++) begin
          csr_expect(CSR_ID, ID_VALUE, "ID read back to back on a full ring");
          reads_done++;
        end
      end
      begin
        int last_done;
        int waited_cycles;
        last_done = 0;
        waited_cycles = 0;
        while (reads_done < 16 && ring.gap_extra == 0) begin
          @(posedge ring_clk);
          waited_cycles = (reads_done == last_done) ? waited_cycles + 1 : 0;
          last_done = reads_done;
          if (waited_cycles == 150) begin
            note($sformatf("read %0d held on a full ring, the load eases", reads_done));
            ring.gap_extra = 2;
          end
        end
      end
    join
    ring.gap_extra = 2;
    ring.foreign_percent = 8;
  endtask
