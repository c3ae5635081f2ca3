// ---------------------------------------------------------------------------
// pgo_tb_dram.sv : AXI4 DRAM model with protocol checks and errors
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module pgo_tb_dram
  import pgo_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,

  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  // ------------------------------------------------------------------ storage
  logic [127:0] memory [logic [35:0]];
  logic [127:0] expected [logic [35:0]];

  // regions that the block may read, and the one it may write
  logic [39:0]  region_base  [3];
  int unsigned  region_bytes [3];
  logic [39:0]  write_base;
  int unsigned  write_bytes;
  bit           writes_allowed;
  logic [39:0]  map_base;

  // ------------------------------------------------------------------ settings
  int unsigned  random_state;
  int           ready_percent;
  int           valid_percent;
  int           latency_min;
  int           latency_max;
  int           drain_grace;

  int           error_read_region;
  int           error_read_burst;
  int           error_read_beat;
  logic [1:0]   error_read_response;
  int           error_write_burst;
  int           error_write_beat;
  logic [1:0]   error_write_response;

  int           stall_read_region;
  int           stall_read_burst;
  int           stall_read_beat;
  int           stall_write_burst;
  int           stall_write_beat;
  bit           stall_release;
  bit           hold_read_address;
  bit           hold_write_address;

  // ------------------------------------------------------------------ observed
  longint       cycle;
  int           read_bursts;
  int           region_bursts [3];
  int           write_bursts;
  int           map_reads;
  longint       first_address_cycle;
  longint       drain_start;
  bit           error_sent;
  bit           stall_reached;
  int           zero_strobe_beats;
  int           written_beats;
  int           reset_edges;
  bit           job_open;

  // ------------------------------------------------------------------ read queue
  typedef struct {
    logic [39:0] address;
    int          beats;
    int          region;
    int          index;
    longint      ready_at;
  } burst_t;

  burst_t       read_queue [$];
  int           read_beat;

  // ------------------------------------------------------------------ write state
  bit           write_open;
  bit           address_taken;
  int           write_owed;
  int           write_beat;
  int           write_index;
  logic [39:0]  write_address;
  bit           write_failed;
  bit           response_due;
  longint       response_at;
  longint       valid_since;

  // ------------------------------------------------------------------ held requests
  bit           ar_held;
  logic [51:0]  ar_payload;
  bit           aw_held;
  logic [51:0]  aw_payload;
  bit           w_held;
  logic [144:0] w_payload;
  longint       beat_raised;

  initial begin
    random_state         = 32'h1234_5678;
    ready_percent        = 70;
    valid_percent        = 80;
    latency_min          = 4;
    latency_max          = 24;
    drain_grace          = 4;
    error_read_region    = 0;
    error_read_burst     = -1;
    error_read_beat      = 0;
    error_read_response  = 2'd2;
    error_write_burst    = -1;
    error_write_beat     = 0;
    error_write_response = 2'd2;
    stall_read_region    = 0;
    stall_read_burst     = -1;
    stall_read_beat      = 0;
    stall_write_burst    = -1;
    stall_write_beat     = 0;
    stall_release        = 0;
    hold_read_address    = 0;
    hold_write_address   = 0;
    writes_allowed       = 0;
    map_base             = '0;
    write_base           = '0;
    write_bytes          = 0;
    for (int i = 0; i < 3; i++) begin
      region_base[i]  = '0;
      region_bytes[i] = 0;
    end
    cycle                = 0;
    reset_edges          = 0;
    job_open             = 0;
    arready              = 0;
    rvalid               = 0;
    rid                  = '0;
    rdata                = '0;
    rresp                = '0;
    rlast                = 0;
    awready              = 0;
    wready               = 0;
    bvalid               = 0;
    bid                  = '0;
    bresp                = '0;
    forget_traffic();
    clear_job();
    disarm();
  end

  // ------------------------------------------------------------------ job control
  task automatic clear_job();
    read_bursts         = 0;
    region_bursts       = '{0, 0, 0};
    write_bursts        = 0;
    map_reads           = 0;
    first_address_cycle = -1;
    drain_start         = -1;
    error_sent          = 0;
    stall_reached       = 0;
    zero_strobe_beats   = 0;
    written_beats       = 0;
  endtask

  task automatic disarm();
    error_read_burst   = -1;
    error_write_burst  = -1;
    stall_read_burst   = -1;
    stall_write_burst  = -1;
    stall_release      = 0;
    hold_read_address  = 0;
    hold_write_address = 0;
  endtask

  task automatic forget_traffic();
    read_queue.delete();
    read_beat     = 0;
    write_open    = 0;
    address_taken = 0;
    write_owed    = 0;
    write_beat    = 0;
    write_index   = 0;
    write_address = '0;
    write_failed  = 0;
    response_due  = 0;
    response_at   = 0;
    valid_since   = 0;
    ar_held       = 0;
    aw_held       = 0;
    w_held        = 0;
    beat_raised       = 0;
  endtask

  task automatic start_drain_now();
    if (drain_start < 0)
      drain_start = cycle;
  endtask

  function automatic bit idle();
    return read_queue.size() == 0 && !write_open && !response_due && !ar_held && !aw_held && !w_held &&
           !arvalid && !awvalid && !wvalid && !rvalid && !bvalid;
  endfunction

  function automatic bit draining_strictly();
    return drain_start >= 0 && cycle > drain_start + drain_grace;
  endfunction

  // ------------------------------------------------------------------ memory access
  function automatic logic [127:0] beat_at(input logic [39:0] address);
    logic [35:0] key;
    key = address[39:4];
    if (memory.exists(key))
      return memory[key];
    return {4{~address[31:0]}};
  endfunction

  task automatic put_word(input logic [39:0] address, input logic [31:0] word);
    logic [35:0]  key;
    logic [127:0] beat;
    key  = address[39:4];
    beat = beat_at({address[39:4], 4'h0});
    beat[32*address[3:2] +: 32] = word;
    memory[key] = beat;
  endtask

  function automatic logic [31:0] get_word(input logic [39:0] address);
    logic [127:0] beat;
    beat = beat_at({address[39:4], 4'h0});
    return beat[32*address[3:2] +: 32];
  endfunction

  task automatic expect_word(input logic [39:0] address, input logic [31:0] word);
    logic [35:0]  key;
    logic [127:0] beat;
    key = address[39:4];
    beat = expected.exists(key) ? expected[key] : '0;
    beat[32*address[3:2] +: 32] = word;
    expected[key] = beat;
  endtask

  task automatic erase();
    memory.delete();
    expected.delete();
  endtask

  function automatic int region_of(input logic [39:0] address, input int bytes);
    for (int i = 0; i < 3; i++)
      if (region_bytes[i] != 0 && address >= region_base[i] &&
          address + 40'(bytes) <= region_base[i] + 40'(region_bytes[i]))
        return i;
    return -1;
  endfunction

  // ------------------------------------------------------------------ address checks
  task automatic check_address(input string channel, input logic [3:0] id, input logic [3:0] id_wanted,
                               input logic [39:0] address, input logic [7:0] length,
                               input logic [2:0] size, input logic [1:0] burst);
    int bytes;
    bytes = (int'(length) + 1) * 16;
    if (id !== id_wanted)
      fail($sformatf("%s ID is %0d, the specification gives %0d", channel, id, id_wanted));
    if (length > 8'd15)
      fail($sformatf("%s length %0d beats at %h exceeds 16", channel, int'(length) + 1, address));
    if (size !== 3'b100)
      fail($sformatf("%s size %b at %h is not 16 bytes", channel, size, address));
    if (burst !== 2'b01)
      fail($sformatf("%s burst type %b at %h is not INCR", channel, burst, address));
    if (address[3:0] !== 4'h0)
      fail($sformatf("%s address %h is not 16-byte aligned", channel, address));
    if (int'(address[11:0]) + bytes > 4096)
      fail($sformatf("%s burst of %0d beats at %h crosses a 4 KB boundary", channel, int'(length) + 1, address));
  endtask

  // ------------------------------------------------------------------ channel logic
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      reset_edges = reset_edges + 1;

      // The core reset passes two synchroniser flops before the outputs clear.
      if (reset_edges >= 4 && (arvalid || awvalid || wvalid || rready || bready))
        fail($sformatf("AXI output high during core reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       arvalid, awvalid, wvalid, rready, bready));
      forget_traffic();
      job_open = 0;
      arready <= 0;
      awready <= 0;
      wready  <= 0;
      rvalid  <= 0;
      rlast   <= 0;
      bvalid  <= 0;
    end else begin
      reset_edges = 0;
      read_channels();
      write_channels();
    end
  end

  task automatic read_channels();
    burst_t burst;
    bit     stalled;

    // AR hold and stability
    if (ar_held) begin
      if (!arvalid)
        fail($sformatf("ARVALID dropped before its handshake (address %h)", ar_payload[47:8]));
      else if ({arid, araddr, arlen} !== ar_payload)
        fail($sformatf("AR payload changed while waiting: %h to %h", ar_payload, {arid, araddr, arlen}));
    end else if (arvalid) begin
      if (draining_strictly())
        fail($sformatf("new AR at %h during drain", araddr));
      if (!job_open)
        fail($sformatf("AR at %h raised with no job started", araddr));
      if (first_address_cycle < 0)
        first_address_cycle = cycle;
    end

    if (arvalid && arready) begin
      check_address("AR", arid, 4'd0, araddr, arlen, arsize, arburst);
      burst.region = region_of(araddr, (int'(arlen) + 1) * 16);
      if (burst.region < 0)
        fail($sformatf("AR at %h for %0d beats reads outside the map, pose and edge images", araddr, int'(arlen) + 1));
      if (burst.region == 2 && int'((araddr - region_base[2]) % 256) + (int'(arlen) + 1) * 16 > 208)
        fail($sformatf("AR at %h for %0d beats reads past the 13 beats of an edge record", araddr, int'(arlen) + 1));
      if (araddr == map_base)
        map_reads++;
      burst.address  = araddr;
      burst.beats    = int'(arlen) + 1;
      burst.index    = region_bursts[burst.region];
      region_bursts[burst.region]++;
      burst.ready_at = cycle + latency_min + draw_below(random_state, latency_max - latency_min + 1);
      read_queue.push_back(burst);
      read_bursts++;
      if (read_queue.size() > 2)
        fail($sformatf("%0d read bursts outstanding, the specification allows 2", read_queue.size()));
    end
    ar_held    = arvalid && !arready;
    ar_payload = {arid, araddr, arlen};
    arready   <= draw_below(random_state, 100) < ready_percent && !hold_read_address;

    // R beat taken
    if (rvalid && !rready)
      fail("RREADY low while RVALID is high outside reset");
    if (rvalid && rready) begin
      if (rresp != 2'd0 && !error_sent) begin
        error_sent = 1;
        start_drain_now();
      end
      read_beat++;
      if (read_beat == read_queue[0].beats) begin
        void'(read_queue.pop_front());
        read_beat = 0;
      end
    end

    // R beat offered
    if (!(rvalid && !rready)) begin
      rvalid <= 0;
      rlast  <= 0;
      if (read_queue.size() > 0 && cycle >= read_queue[0].ready_at) begin
        burst   = read_queue[0];
        stalled = burst.region == stall_read_region && burst.index == stall_read_burst &&
                  read_beat >= ((stall_read_beat < burst.beats) ? stall_read_beat : burst.beats - 1) && !stall_release;
        if (stalled)
          stall_reached = 1;
        if (!stalled && draw_below(random_state, 100) < valid_percent) begin
          rvalid <= 1;
          rid    <= 4'd0;
          rdata  <= beat_at(burst.address + 40'(16 * read_beat));
          rlast  <= read_beat == burst.beats - 1;
          rresp  <= (burst.region == error_read_region && burst.index == error_read_burst &&
                     read_beat == ((error_read_beat < burst.beats) ? error_read_beat : burst.beats - 1)) ?
                    error_read_response : 2'd0;
        end
      end
    end
  endtask

  task automatic write_channels();
    logic [35:0] key;
    bit          stalled;

    // AW hold and stability
    // A write burst opens when its AW is first raised, because W may lead the AW handshake.
    if (aw_held) begin
      if (!awvalid)
        fail($sformatf("AWVALID dropped before its handshake (address %h)", aw_payload[47:8]));
      else if ({awid, awaddr, awlen} !== aw_payload)
        fail($sformatf("AW payload changed while waiting: %h to %h", aw_payload, {awid, awaddr, awlen}));
    end else if (awvalid) begin
      if (draining_strictly())
        fail($sformatf("new AW at %h during drain", awaddr));
      if (!job_open)
        fail($sformatf("AW at %h raised with no job started", awaddr));
      if (first_address_cycle < 0)
        first_address_cycle = cycle;
      check_address("AW", awid, 4'd1, awaddr, awlen, awsize, awburst);
      if (write_open)
        fail($sformatf("AW at %h raised before the B response of the previous burst", awaddr));
      if (!writes_allowed)
        fail($sformatf("AW at %h in a job that must not write", awaddr));
      if (awaddr < write_base || awaddr + 40'((int'(awlen) + 1) * 16) > write_base + 40'(write_bytes))
        fail($sformatf("AW at %h for %0d beats writes outside the pose image", awaddr, int'(awlen) + 1));
      write_open    = 1;
      address_taken = 0;
      write_owed    = int'(awlen) + 1;
      write_beat    = 0;
      write_index   = write_bursts;
      write_address = awaddr;
      write_failed  = 0;
      write_bursts++;
    end
    if (awvalid && awready)
      address_taken = 1;
    aw_held    = awvalid && !awready;
    aw_payload = {awid, awaddr, awlen};
    awready   <= draw_below(random_state, 100) < ready_percent && !hold_write_address;

    // W hold and stability
    if (w_held) begin
      if (!wvalid)
        fail("WVALID dropped before its handshake");
      else if ({wdata, wstrb, wlast} !== w_payload)
        fail("W payload changed while waiting");
    end
    if (wvalid && !w_held)
      beat_raised = cycle;

    if (wvalid && wready) begin
      if (!write_open || write_owed == 0)
        fail("W beat with no burst owing it");
      if (wstrb !== 16'hFFFF && wstrb !== 16'h0000)
        fail($sformatf("WSTRB %h is neither all ones nor zero", wstrb));
      if (wlast !== (write_owed == 1))
        fail($sformatf("WLAST %b on beat %0d of a %0d-beat burst at %h", wlast, write_beat + 1, write_beat + write_owed, write_address));
      // A beat raised before the drain keeps its strobes until its handshake.
      if (draining_strictly() && wstrb !== 16'h0000 && beat_raised > drain_start + drain_grace)
        fail($sformatf("W beat at %h with WSTRB %h during drain", write_address + 40'(16 * write_beat), wstrb));
      if (wstrb == 16'h0000)
        zero_strobe_beats++;
      if (index_fails_write())
        write_failed = 1;
      if (wstrb == 16'hFFFF && !write_failed) begin
        key = write_address[39:4] + 36'(write_beat);
        if (expected.exists(key) && expected[key] !== wdata)
          fail($sformatf("pose write at %h: expected %h, seen %h", {key, 4'h0}, expected[key], wdata));
        memory[key] = wdata;
        written_beats++;
      end
      write_beat++;
      write_owed--;
    end
    if (write_open && address_taken && write_owed == 0 && !response_due) begin
      response_due = 1;
      response_at  = cycle + 1 + draw_below(random_state, 8);
    end
    w_held    = wvalid && !wready;
    w_payload = {wdata, wstrb, wlast};
    stalled   = write_open && write_index == stall_write_burst && !stall_release &&
                write_beat >= ((stall_write_beat < write_beat + write_owed) ? stall_write_beat : write_beat + write_owed - 1);
    if (stalled)
      stall_reached = 1;
    wready   <= draw_below(random_state, 100) < ready_percent && !stalled;

    // B response
    if (bvalid && bready) begin
      if (bresp != 2'd0 && !error_sent) begin
        error_sent = 1;
        start_drain_now();
      end
      write_open    = 0;
      address_taken = 0;
      response_due  = 0;
    end
    if (bvalid && !bready && cycle - valid_since > 4000)
      fail("B response not taken within 4000 cycles");
    if (!(bvalid && !bready)) begin
      bvalid <= 0;
      if (response_due && !(bvalid && bready) && cycle >= response_at) begin
        bvalid      <= 1;
        bid         <= 4'd1;
        bresp       <= (write_index == error_write_burst) ? error_write_response : 2'd0;
        valid_since  = cycle;
      end
    end
  endtask

  function automatic bit index_fails_write();
    return write_index == error_write_burst && write_beat >= error_write_beat;
  endfunction

endmodule
