// ---------------------------------------------------------------------------
// tb_store.sv : block store, crossbar and memories testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_store;

  localparam UNITS    = 14;
  localparam POSE     = 12;
  localparam RHS      = 13;
  localparam FIFO     = 14;
  localparam NO_BANK  = 15;
  localparam CLEAR_AT = 200;

  // ---------------------------------------------------------------------------
  // Clock, reset, counters
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   passed = 0;
  int   failed = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Issue register, result register, operand register
  // ---------------------------------------------------------------------------

  logic         rd_valid = 1'b0;
  logic [3:0]   rd_bank = '0;
  logic [7:0]   rd_addr = '0;
  logic         pose_rd_valid = 1'b0;
  logic         rhs_rd_valid = 1'b0;
  logic         op_issue = 1'b0;
  logic [2:0]   op_src = '0;
  logic [15:0]  op_tag = '0;
  logic         fifo_pop = 1'b0;
  logic [127:0] fifo_data = '0;

  logic         wb_valid = 1'b0;
  logic [1:0]   wb_target = '0;
  logic [3:0]   wb_bank = '0;
  logic [7:0]   wb_addr = '0;
  logic [383:0] wb_data = '0;

  logic         ld_valid = 1'b0;
  logic [7:0]   ld_addr = '0;
  logic [1:0]   ld_part = '0;
  logic [127:0] ld_data = '0;

  logic         map_wr_valid = 1'b0;
  logic [7:0]   map_wr_addr = '0;
  logic [127:0] map_wr_data = '0;
  logic         map_rd_valid = 1'b0;
  logic [9:0]   map_rd_addr = '0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  wire [12*384-1:0] bank_rd_data;
  wire [11:0]       bank_rd_valid;
  wire [383:0]      pose_rd_data;
  wire              pose_rd_data_valid;
  wire [191:0]      rhs_rd_data;
  wire              rhs_rd_data_valid;
  wire              opnd_valid;
  wire [383:0]      opnd_data;
  wire [15:0]       opnd_tag;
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
  wire              pose_wr_valid;
  wire [7:0]        pose_wr_addr;
  wire [383:0]      pose_wr_data;
  wire              rhs_wr_valid;
  wire              rhs_wr_all;
  wire [7:0]        rhs_wr_addr;
  wire [191:0]      rhs_wr_data;
  wire [31:0]       map_rd_data;
  wire              map_rd_data_valid;

  pgo_store u_store (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst           (rst),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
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

  pgo_xbar u_xbar (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst           (rst),
    .bank_rd_data  (bank_rd_data),
    .bank_rd_valid (bank_rd_valid),
    .pose_rd_data  (pose_rd_data),
    .pose_rd_valid (pose_rd_data_valid),
    .rhs_rd_data   (rhs_rd_data),
    .rhs_rd_valid  (rhs_rd_data_valid),
    .fifo_data     (fifo_data),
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

  pgo_pose_mem u_pose_mem (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst           (rst),
    .rd_valid      (pose_rd_valid),
    .rd_addr       (rd_addr),
    .rd_data       (pose_rd_data),
    .rd_data_valid (pose_rd_data_valid),
    .wr_valid      (pose_wr_valid),
    .wr_addr       (pose_wr_addr),
    .wr_data       (pose_wr_data),
    .ld_valid      (ld_valid),
    .ld_addr       (ld_addr),
    .ld_part       (ld_part),
    .ld_data       (ld_data)
  );

  pgo_rhs_mem u_rhs_mem (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst           (rst),
    .rd_valid      (rhs_rd_valid),
    .rd_addr       (rd_addr),
    .rd_data       (rhs_rd_data),
    .rd_data_valid (rhs_rd_data_valid),
    .wr_valid      (rhs_wr_valid),
    .wr_all        (rhs_wr_all),
    .wr_addr       (rhs_wr_addr),
    .wr_data       (rhs_wr_data)
  );

  pgo_blkmap u_blkmap (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst           (rst),
    .wr_valid      (map_wr_valid),
    .wr_addr       (map_wr_addr),
    .wr_data       (map_wr_data),
    .rd_valid      (map_rd_valid),
    .rd_addr       (map_rd_addr),
    .rd_data       (map_rd_data),
    .rd_data_valid (map_rd_data_valid)
  );

  // ---------------------------------------------------------------------------
  // Macro pin probes
  // ---------------------------------------------------------------------------

  logic [2:0]   pin_ce   [0:UNITS-1];
  logic [2:0]   pin_we   [0:UNITS-1];
  logic [7:0]   pin_addr [0:UNITS-1][0:2];
  logic [383:0] pin_wd   [0:UNITS-1];

  for (genvar b = 0; b < 6; b++) begin : g_probe_north
    for (genvar m = 0; m < 3; m++) begin : g_macro
      assign pin_ce[b][m] = u_store.g_north[b].u_bank.g_macro[m].u_sram.u_ram.ce_in;
      assign pin_we[b][m] = u_store.g_north[b].u_bank.g_macro[m].u_sram.u_ram.we_in;
      assign pin_addr[b][m] = u_store.g_north[b].u_bank.g_macro[m].u_sram.u_ram.addr_in;
      assign pin_wd[b][128*m+:128] = u_store.g_north[b].u_bank.g_macro[m].u_sram.u_ram.wd_in;
    end
  end

  for (genvar b = 6; b < 12; b++) begin : g_probe_south
    for (genvar m = 0; m < 3; m++) begin : g_macro
      assign pin_ce[b][m] = u_store.g_south[b].u_bank.g_macro[m].u_sram.u_ram.ce_in;
      assign pin_we[b][m] = u_store.g_south[b].u_bank.g_macro[m].u_sram.u_ram.we_in;
      assign pin_addr[b][m] = u_store.g_south[b].u_bank.g_macro[m].u_sram.u_ram.addr_in;
      assign pin_wd[b][128*m+:128] = u_store.g_south[b].u_bank.g_macro[m].u_sram.u_ram.wd_in;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_probe_memory
    assign pin_ce[POSE][m] = u_pose_mem.g_macro[m].u_sram.u_ram.ce_in;
    assign pin_we[POSE][m] = u_pose_mem.g_macro[m].u_sram.u_ram.we_in;
    assign pin_addr[POSE][m] = u_pose_mem.g_macro[m].u_sram.u_ram.addr_in;
    assign pin_wd[POSE][128*m+:128] = u_pose_mem.g_macro[m].u_sram.u_ram.wd_in;
    assign pin_ce[RHS][m] = u_rhs_mem.g_macro[m].u_sram.u_ram.ce_in;
    assign pin_we[RHS][m] = u_rhs_mem.g_macro[m].u_sram.u_ram.we_in;
    assign pin_addr[RHS][m] = u_rhs_mem.g_macro[m].u_sram.u_ram.addr_in;
    assign pin_wd[RHS][64*m+:64] = u_rhs_mem.g_macro[m].u_sram.u_ram.wd_in;
  end

  assign pin_wd[RHS][383:192] = '0;

  // ---------------------------------------------------------------------------
  // Reference contents and latency records
  // ---------------------------------------------------------------------------

  // The kit macro model ORs write data into the old word, so every word is written once
  // and the clear goes to an address that no other write uses.
  logic [383:0] expect_word [0:UNITS-1][0:255];
  int           write_edge  [0:UNITS-1][0:255];
  bit           write_seen  [0:UNITS-1][0:255];
  bit           loaded      [0:255];

  logic [383:0] read_expect [0:65535];
  int           read_edge   [0:65535];
  int           read_unit   [0:65535];
  logic [15:0]  next_tag = '0;
  int           reads_open = 0;
  int           reads_done = 0;
  int           writes_done = 0;

  int rd_min [0:NO_BANK];
  int rd_max [0:NO_BANK];
  int wb_min [0:UNITS-1];
  int wb_max [0:UNITS-1];

  int map_edge [$];
  logic [31:0] map_expect [$];
  logic [31:0] map_word [0:1023];
  int map_min = 1000;
  int map_max = -1;

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      for (int a = 0; a < 256; a++) begin
        expect_word[u][a] = '0;
        write_edge[u][a] = -1;
        write_seen[u][a] = 1'b0;
      end
      wb_min[u] = 1000;
      wb_max[u] = -1;
    end
    for (int u = 0; u <= NO_BANK; u++) begin
      rd_min[u] = 1000;
      rd_max[u] = -1;
    end
    for (int a = 0; a < 256; a++)
      loaded[a] = 1'b0;
  end

  function automatic logic [383:0] unit_mask(input int unit);
    if (unit == RHS)
      return {192'd0, {192{1'b1}}};
    return {384{1'b1}};
  endfunction

  function automatic logic [383:0] random_word();
    logic [383:0] word;
    for (int e = 0; e < 12; e++)
      word[32*e+:32] = $urandom;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // Writes as the macros take them
  always @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (|(pin_ce[u] & pin_we[u])) begin
        automatic int a = int'(pin_addr[u][0]);
        if (u == POSE && pin_ce[u] != 3'b111) begin
          check(loaded[a], $sformatf("pose load beat at unexpected address %0d", a));
        end
        else begin
          automatic int latency = cycle - write_edge[u][a];
          check(pin_ce[u] == 3'b111 && pin_we[u] == 3'b111, $sformatf("unit %0d partial write", u));
          check(pin_addr[u][1] == pin_addr[u][0] && pin_addr[u][2] == pin_addr[u][0], $sformatf("unit %0d address split", u));
          check(write_edge[u][a] >= 0 && !write_seen[u][a], $sformatf("unit %0d unexpected write at %0d", u, a));
          check((pin_wd[u] & unit_mask(u)) == expect_word[u][a], $sformatf("unit %0d write data at %0d", u, a));
          write_seen[u][a] = 1'b1;
          writes_done++;
          if (latency < wb_min[u])
            wb_min[u] = latency;
          if (latency > wb_max[u])
            wb_max[u] = latency;
        end
      end
    end
  end

  // Operand register, checked at the edge that loads it. The tag must come with the right
  // word, and L_RD counts edges to the word itself, so a late word shows even when its tag
  // is on time.
  logic [15:0]  open_reads [$];
  int           issued_edge [0:65535];
  bit           arrived     [0:65535];

  always @(posedge clk) begin
    // Words arrive in issue order, so an arrival belongs to the oldest open read of that word
    if (opnd_valid) begin
      automatic bit taken = 1'b0;
      foreach (open_reads[i]) begin
        automatic logic [15:0] t = open_reads[i];
        if (!taken && !arrived[t] && read_expect[t] != '0 && opnd_data == read_expect[t]) begin
          automatic int u = read_unit[t];
          automatic int latency = cycle - issued_edge[t];
          taken = 1'b1;
          arrived[t] = 1'b1;
          if (latency < rd_min[u])
            rd_min[u] = latency;
          if (latency > rd_max[u])
            rd_max[u] = latency;
        end
      end
    end

    while (open_reads.size() > 0 && cycle - issued_edge[open_reads[0]] > 10) begin
      automatic logic [15:0] t = open_reads.pop_front();
      check(arrived[t], $sformatf("word of unit %0d tag %0d never reached the operand register", read_unit[t], t));
    end

    // A zero word cannot be told from an idle bus, so it is timed by its tag
    if (opnd_valid) begin
      automatic int u = read_unit[opnd_tag];
      if (read_expect[opnd_tag] == '0 && opnd_data == '0 && !arrived[opnd_tag]) begin
        arrived[opnd_tag] = 1'b1;
        if (cycle - read_edge[opnd_tag] < rd_min[u])
          rd_min[u] = cycle - read_edge[opnd_tag];
        if (cycle - read_edge[opnd_tag] > rd_max[u])
          rd_max[u] = cycle - read_edge[opnd_tag];
      end
      check(read_edge[opnd_tag] >= 0, $sformatf("operand with unknown tag %0d", opnd_tag));
      check(opnd_data == read_expect[opnd_tag], $sformatf("operand data, unit %0d tag %0d", u, opnd_tag));
      check(cycle - read_edge[opnd_tag] == 5, $sformatf("operand tag %0d of unit %0d after %0d edges", opnd_tag, u, cycle - read_edge[opnd_tag]));
      read_edge[opnd_tag] = -1;
      reads_open--;
      reads_done++;
    end
  end

  // Block map read station, loaded one edge before the testbench sees it
  always @(posedge clk) begin
    if (map_rd_data_valid) begin
      automatic int latency = cycle - 1 - map_edge.pop_front();
      automatic logic [31:0] word = map_expect.pop_front();
      check(map_rd_data == word, $sformatf("block map data %h, expected %h", map_rd_data, word));
      if (latency < map_min)
        map_min = latency;
      if (latency > map_max)
        map_max = latency;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus, one call per clock edge
  // ---------------------------------------------------------------------------

  // Inputs change at the falling edge, as if from registers loaded at the rising edge before it
  function automatic int issue_edge();
    return cycle - 1;
  endfunction

  int last_write_unit [0:2];

  task automatic idle_inputs();
    rd_valid = 1'b0;
    pose_rd_valid = 1'b0;
    rhs_rd_valid = 1'b0;
    op_issue = 1'b0;
    fifo_pop = 1'b0;
    wb_valid = 1'b0;
    ld_valid = 1'b0;
    map_wr_valid = 1'b0;
    map_rd_valid = 1'b0;
  endtask

  task automatic step();
    last_write_unit[2] = last_write_unit[1];
    last_write_unit[1] = last_write_unit[0];
    last_write_unit[0] = -1;
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic write_back(input int unit, input int a, input logic [383:0] word);
    wb_valid = 1'b1;
    wb_target = (unit == POSE) ? 2'd1 : ((unit == RHS) ? 2'd2 : 2'd0);
    wb_bank = (unit < 12) ? unit[3:0] : 4'd0;
    wb_addr = a[7:0];
    wb_data = word;
    expect_word[unit][a] = word & unit_mask(unit);
    write_edge[unit][a] = issue_edge();
    last_write_unit[0] = unit;
  endtask

  task automatic clear_all(input int a, input logic [383:0] word);
    wb_valid = 1'b1;
    wb_target = 2'd3;
    wb_bank = 4'd5;
    wb_addr = a[7:0];
    wb_data = word;
    for (int u = 0; u < UNITS; u++) begin
      if (u != POSE) begin
        expect_word[u][a] = '0;
        write_edge[u][a] = issue_edge();
      end
    end
  endtask

  task automatic read(input int unit, input int a);
    op_issue = 1'b1;
    op_tag = next_tag;
    rd_addr = a[7:0];
    read_edge[next_tag] = issue_edge();
    issued_edge[next_tag] = issue_edge();
    arrived[next_tag] = 1'b0;
    open_reads.push_back(next_tag);
    read_unit[next_tag] = unit;
    if (unit < 12) begin
      rd_valid = 1'b1;
      rd_bank = unit[3:0];
      op_src = 3'd0;
      read_expect[next_tag] = expect_word[unit][a];
    end
    else if (unit == POSE) begin
      pose_rd_valid = 1'b1;
      op_src = 3'd1;
      read_expect[next_tag] = expect_word[unit][a];
    end
    else if (unit == RHS) begin
      rhs_rd_valid = 1'b1;
      op_src = 3'd2;
      read_expect[next_tag] = expect_word[unit][a];
    end
    else if (unit == FIFO) begin
      automatic logic [383:0] word = random_word();
      automatic logic [127:0] beat = word[127:0];
      fifo_pop = 1'b1;
      fifo_data = beat;
      op_src = 3'd3;
      read_expect[next_tag] = {256'd0, beat};
    end
    else begin
      op_src = 3'd0;
      read_expect[next_tag] = '0;
    end
    next_tag++;
    reads_open++;
  endtask

  // Read is legal once the write has landed and the bank's command station is free
  function automatic bit can_read(input int unit, input int a);
    if (unit >= UNITS)
      return 1'b1;
    if (write_edge[unit][a] < 0 || issue_edge() < write_edge[unit][a] + 3)
      return 1'b0;
    return last_write_unit[2] != unit;
  endfunction

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  int next_free [0:UNITS-1];

  initial begin
    for (int u = 0; u < 3; u++)
      last_write_unit[u] = -1;
    for (int t = 0; t < 65536; t++)
      read_edge[t] = -1;
    for (int u = 0; u < UNITS; u++)
      next_free[u] = 8;
    void'($urandom(7));

    repeat (4) step();
    rst = 1'b0;
    repeat (2) step();

    // Back-to-back writes, every unit, words 0 to 3 and the scratch word
    for (int a = 0; a < 4; a++) begin
      for (int u = 0; u < UNITS; u++) begin
        write_back(u, a, random_word());
        step();
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      write_back(u, 255, random_word());
      step();
    end
    repeat (6) step();

    // Back-to-back reads of the same words
    for (int a = 0; a < 4; a++) begin
      for (int u = 0; u < UNITS; u++) begin
        read(u, a);
        step();
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      read(u, 255);
      step();
    end

    // FIFO beats and a read of a block the map lacks
    for (int n = 0; n < 4; n++) begin
      read(FIFO, 0);
      step();
    end
    read(NO_BANK, 0);
    step();
    repeat (8) step();

    // Clear-all with nonzero result data, then read it back
    clear_all(CLEAR_AT, random_word());
    step();
    repeat (4) step();
    for (int u = 0; u < UNITS; u++) begin
      if (u != POSE) begin
        read(u, CLEAR_AT);
        step();
      end
    end

    // Pose load beats, one macro each
    for (int a = 220; a < 224; a++) begin
      for (int part = 0; part < 3; part++) begin
        automatic logic [383:0] word = random_word();
        automatic logic [127:0] beat = word[127:0];
        ld_valid = 1'b1;
        ld_addr = a[7:0];
        ld_part = part[1:0];
        ld_data = beat;
        loaded[a] = 1'b1;
        expect_word[POSE][a][128*part+:128] = beat;
        step();
      end
      write_edge[POSE][a] = issue_edge();
    end
    repeat (4) step();
    for (int a = 220; a < 224; a++) begin
      read(POSE, a);
      step();
    end
    repeat (8) step();

    // Mixed traffic, one write and one read a cycle
    for (int n = 0; n < 3000; n++) begin
      automatic int wu = $urandom_range(UNITS - 1);
      automatic int ru;
      automatic int ra;
      automatic bit found = 1'b0;
      if ($urandom_range(99) < 60 && next_free[wu] < CLEAR_AT) begin
        write_back(wu, next_free[wu], random_word());
        next_free[wu]++;
      end
      for (int tries = 0; tries < 8 && !found; tries++) begin
        ru = $urandom_range(NO_BANK);
        ra = (ru < UNITS) ? $urandom_range(next_free[ru] - 1) : 0;
        if (ru < UNITS && ra < 8 && ra > 3)
          ra = 255;
        found = (ru == last_write_unit[0] && ru < UNITS) ? 1'b0 : can_read(ru, ra);
      end
      if (found && $urandom_range(99) < 80)
        read(ru, ra);
      step();
    end
    repeat (10) step();

    // Block map beats, then word reads
    for (int a = 0; a < 16; a++) begin
      automatic logic [383:0] word = random_word();
      automatic logic [127:0] beat = word[127:0];
      map_wr_valid = 1'b1;
      map_wr_addr = a[7:0];
      map_wr_data = beat;
      for (int k = 0; k < 4; k++)
        map_word[4*a+k] = beat[32*k+:32];
      step();
    end
    for (int w = 0; w < 64; w++) begin
      map_rd_valid = 1'b1;
      map_rd_addr = w[9:0];
      map_edge.push_back(issue_edge());
      map_expect.push_back(map_word[w]);
      step();
    end
    repeat (8) step();

    // Report
    for (int u = 0; u < UNITS; u++) begin
      for (int a = 0; a < 256; a++) begin
        if (write_edge[u][a] >= 0 && !(u == POSE && loaded[a]))
          check(write_seen[u][a], $sformatf("unit %0d write at %0d never reached the macros", u, a));
      end
    end
    check(reads_open == 0, $sformatf("%0d tags never reached the operand register", reads_open));
    check(open_reads.size() == 0, "reads left open");
    check(map_edge.size() == 0, "block map reads left open");

    for (int u = 0; u < UNITS; u++) begin
      automatic string name = (u == POSE) ? "pose" : ((u == RHS) ? "rhs" : $sformatf("bank %0d", u));
      automatic bit ok = rd_min[u] == 5 && rd_max[u] == 5 && wb_min[u] == 4 && wb_max[u] == 4;
      if (rd_min[u] == rd_max[u] && wb_min[u] == wb_max[u])
        $display("%s L_RD %0d L_WB %0d", name, rd_min[u], wb_min[u]);
      else
        $display("%s L_RD %0d..%0d L_WB %0d..%0d", name, rd_min[u], rd_max[u], wb_min[u], wb_max[u]);
      check(ok, $sformatf("%s latency", name));
    end
    $display("fifo L_RD %0d", rd_min[FIFO]);
    check(rd_min[FIFO] == 5 && rd_max[FIFO] == 5, "fifo latency");
    $display("unmapped block L_RD %0d", rd_min[NO_BANK]);
    check(rd_min[NO_BANK] == 5 && rd_max[NO_BANK] == 5, "unmapped block latency");
    $display("block map read station %0d", map_min);
    check(map_min == 3 && map_max == 3, "block map latency");

    $display("%0d reads, %0d write-backs", reads_done, writes_done);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "store unit test failed");
    $finish;
  end

endmodule
