// ---------------------------------------------------------------------------
// pgo_tb_ring.sv : ring master, foreign traffic and ring monitor
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module pgo_tb_ring
  import pgo_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [15:0] in_data,
  output logic        in_valid,
  input  logic [15:0] out_data,
  input  logic        out_valid
);

  // ------------------------------------------------------------------ settings
  int unsigned random_state;
  int          forward_latency;
  int          response_timeout;
  bit          foreign_enable;
  int          foreign_percent;
  int          gap_extra;
  bit          output_ignored;

  // ------------------------------------------------------------------ state
  longint      ring_cycle;
  packet_t     send_queue [$];
  packet_t     foreign_expected [$];
  packet_t     responses_host [$];
  packet_t     responses_second [$];
  packet_t     sending;
  int          send_flit;
  bit          busy_sending;
  int          gap_left;
  int          requests_sent;
  packet_t     arriving;
  bit          collecting;
  int          foreign_seen;
  int          foreign_delayed;
  longint      output_end;
  int          reset_edges;
  longint      quiet_since;

  initial begin
    random_state     = 32'h8765_4321;
    forward_latency  = 3;
    response_timeout = 400;
    foreign_enable   = 0;
    foreign_percent  = 8;
    gap_extra        = 2;
    output_ignored   = 0;
    ring_cycle       = 0;
    busy_sending     = 0;
    send_flit        = 0;
    gap_left         = 0;
    requests_sent    = 0;
    collecting       = 0;
    foreign_seen     = 0;
    foreign_delayed  = 0;
    output_end       = -10;
    reset_edges      = 0;
    quiet_since      = 0;
    in_data          = '0;
    in_valid         = 0;
  end

  // ------------------------------------------------------------------ packets
  function automatic packet_t make_packet(input logic [15:0] flit0, input logic [15:0] flit1,
                                          input logic [15:0] flit2, input logic [15:0] flit3, input int length);
    packet_t packet;
    packet.flits   = {64'd0, flit3, flit2, flit1, flit0};
    packet.length  = length;
    packet.foreign = 0;
    packet.cycle   = 0;
    return packet;
  endfunction

  function automatic packet_t foreign_packet();
    packet_t     packet;
    logic [5:0]  destination;
    do
      destination = 6'(draw(random_state));
    while (destination == BLOCK_NODE || destination == HOST_NODE || destination == SECOND_HOST);
    packet.length  = 1 + draw_below(random_state, 6);
    packet.flits   = {draw(random_state), draw(random_state), draw(random_state), draw(random_state)};
    packet.flits[15:0] = header(2'(draw(random_state)), destination, 6'(draw(random_state)), 1'(draw(random_state)));
    for (int i = packet.length; i < 8; i++)
      packet.flits[16*i +: 16] = '0;
    packet.foreign = 1;
    packet.cycle   = 0;
    return packet;
  endfunction

  task automatic queue_packet(input packet_t packet);
    send_queue.push_back(packet);
  endtask

  // Waits until every queued packet has left and the ring output has been quiet.
  task automatic wait_quiet(input int cycles);
    bit enable;
    enable = foreign_enable;
    foreign_enable = 0;
    wait (send_queue.size() == 0 && !busy_sending && foreign_expected.size() == 0);
    quiet_since = ring_cycle;
    while (ring_cycle - quiet_since < cycles) begin
      @(posedge ring_clk);
      if (out_valid || collecting)
        quiet_since = ring_cycle;
    end
    foreign_enable = enable;
  endtask

  function automatic void forget_responses();
    responses_host.delete();
    responses_second.delete();
  endfunction

  // ------------------------------------------------------------------ requests
  task automatic await_response(input logic [5:0] host, output packet_t packet, output bit arrived);
    longint start;
    start   = ring_cycle;
    arrived = 0;
    while (ring_cycle - start < response_timeout) begin
      @(posedge ring_clk);
      if (host == HOST_NODE && responses_host.size() > 0) begin
        packet  = responses_host.pop_front();
        arrived = 1;
        return;
      end
      if (host == SECOND_HOST && responses_second.size() > 0) begin
        packet  = responses_second.pop_front();
        arrived = 1;
        return;
      end
    end
  endtask

  // One server process a host node keeps the access code out of every caller.
  bit          call_valid   [2];
  bit          call_write   [2];
  logic [7:0]  call_address [2];
  logic [31:0] call_data    [2];
  logic [31:0] call_result  [2];
  bit          call_error   [2];

  task automatic csr_access(input logic [5:0] host, input bit write, input logic [7:0] address,
                            input logic [31:0] data_out, output logic [31:0] data_in, output bit error);
    int slot;
    slot = (host == HOST_NODE) ? 0 : 1;
    wait (!call_valid[slot]);
    call_write[slot]   = write;
    call_address[slot] = address;
    call_data[slot]    = data_out;
    call_valid[slot]   = 1;
    wait (!call_valid[slot]);
    data_in = call_result[slot];
    error   = call_error[slot];
  endtask

  task automatic serve(input int slot);
    packet_t     request;
    packet_t     response;
    bit          arrived;
    logic [5:0]  host;
    logic [7:0]  address;
    logic [31:0] data;
    forever begin
      wait (call_valid[slot]);
      host    = (slot == 0) ? HOST_NODE : SECOND_HOST;
      address = call_address[slot];
      data    = call_data[slot];
      if (call_write[slot])
        request = make_packet(header(WRITE_REQUEST, BLOCK_NODE, host, 0), {8'd0, address}, data[15:0], data[31:16], 4);
      else
        request = make_packet(header(READ_REQUEST, BLOCK_NODE, host, 0), {8'd0, address}, 16'd0, 16'd0, 2);
      queue_packet(request);
      await_response(host, response, arrived);
      if (!arrived)
        fail($sformatf("no response to the %s of CSR %h from node %0d within %0d ring cycles",
                       access_name(call_write[slot]), address, host, response_timeout));
      check_response(response, call_write[slot], host);
      if (!call_write[slot] && response.flits[1] && response.flits[47:16] != 32'd0)
        fail($sformatf("error response to a read carries data %h, the specification gives 0", response.flits[47:16]));
      call_error[slot]  = response.flits[1];
      call_result[slot] = call_write[slot] ? 32'd0 : {response.flits[47:32], response.flits[31:16]};
      call_valid[slot]  = 0;
    end
  endtask

  initial begin
    call_valid = '{0, 0};
    fork
      serve(0);
      serve(1);
    join_none
  end

  task automatic check_response(input packet_t response, input bit write, input logic [5:0] host);
    logic [15:0] head;
    head = response.flits[15:0];
    if (head[15:14] != (write ? WRITE_RESPONSE : READ_RESPONSE))
      fail($sformatf("response kind %0d to a %s request", head[15:14], access_name(write)));
    if (head[13:8] != host || head[7:2] != BLOCK_NODE || head[0] != 1'b0)
      fail($sformatf("response header %h: destination %0d, source %0d, bit 0 %b", head, head[13:8], head[7:2], head[0]));
    if (response.length != (write ? 1 : 3))
      fail($sformatf("%s response of %0d flits", access_name(write), response.length));
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data, output bit error);
    csr_access(HOST_NODE, 0, address, 32'd0, data, error);
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    csr_access(HOST_NODE, 1, address, data, unused, error);
  endtask

  // ------------------------------------------------------------------ driver and monitor
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    monitor();
    drive();
  end

  task automatic drive();
    if (foreign_enable && send_queue.size() < 2 && draw_below(random_state, 100) < foreign_percent)
      send_queue.push_back(foreign_packet());

    if (busy_sending) begin
      in_valid <= 1;
      in_data  <= sending.flits[16*send_flit +: 16];
      send_flit++;
      if (send_flit == sending.length)
        packet_sent();
    end else if (gap_left > 0) begin
      gap_left--;
      in_valid <= 0;
      in_data  <= 16'(draw(random_state));
    end else if (send_queue.size() > 0) begin
      sending       = send_queue.pop_front();
      sending.cycle = ring_cycle;
      if (sending.foreign)
        foreign_expected.push_back(sending);
      in_valid     <= 1;
      in_data      <= sending.flits[15:0];
      send_flit     = 1;
      busy_sending  = sending.length > 1;
      if (!busy_sending)
        packet_sent();
    end else begin
      gap_left  = 0;
      in_valid <= 0;
      in_data  <= 16'(draw(random_state));
    end
  endtask

  task automatic packet_sent();
    busy_sending    = 0;
    gap_left        = 1 + draw_below(random_state, gap_extra + 1);
    if (!sending.foreign)
      requests_sent++;
  endtask

  task automatic monitor();
    if (!ring_rst_n) begin
      reset_edges++;

      // The ring reset passes two synchroniser flops before the output register clears.
      if (reset_edges >= 4 && out_valid)
        fail("ring_out_valid high during ring reset");
    end else begin
      reset_edges = 0;
    end

    // Nothing on ring_out counts before the reset has reached the output register.
    if (!ring_rst_n) begin
      collecting = 0;
    end else if (out_valid) begin
      if (!collecting) begin
        collecting      = 1;
        arriving.flits  = '0;
        arriving.length = 0;
        arriving.cycle  = ring_cycle - 1;
      end
      if (arriving.length < 8)
        arriving.flits[16*arriving.length +: 16] = out_data;
      arriving.length++;
    end else if (collecting) begin
      collecting = 0;
      sort_packet(arriving);
    end
  endtask

  // A foreign packet leaves after the forwarding latency, or later only when an
  // earlier packet on ring_out is in the way, and then after one idle cycle.
  task automatic sort_packet(input packet_t packet);
    packet_t     wanted;
    logic [5:0]  destination;
    longint      previous_end;
    longint      due;
    destination  = packet.flits[13:8];
    previous_end = output_end;
    output_end   = packet.cycle + packet.length - 1;
    if (output_ignored) begin
      foreign_expected.delete();
      return;
    end
    if (packet.length > 8)
      fail($sformatf("packet of %0d flits on ring_out, header %h", packet.length, packet.flits[15:0]));
    if (destination == HOST_NODE && packet.flits[7:2] == BLOCK_NODE) begin
      responses_host.push_back(packet);
      return;
    end
    if (destination == SECOND_HOST && packet.flits[7:2] == BLOCK_NODE) begin
      responses_second.push_back(packet);
      return;
    end
    if (destination == BLOCK_NODE)
      fail($sformatf("packet for node 9 came out on ring_out, header %h", packet.flits[15:0]));
    if (foreign_expected.size() == 0)
      fail($sformatf("unexpected packet on ring_out: header %h, %0d flits", packet.flits[15:0], packet.length));
    wanted = foreign_expected.pop_front();
    if (packet.length != wanted.length || packet.flits != wanted.flits)
      fail($sformatf("foreign packet changed: sent %0d flits %h, seen %0d flits %h",
                     wanted.length, wanted.flits, packet.length, packet.flits));
    due = wanted.cycle + forward_latency;
    if (previous_end + 2 > due)
      due = previous_end + 2;
    if (packet.cycle != due)
      fail($sformatf("foreign packet %h left %0d ring cycles after it entered; with the packet before it ending %0d cycles after, it was due after %0d",
                     wanted.flits[15:0], packet.cycle - wanted.cycle, previous_end - wanted.cycle, due - wanted.cycle));
    if (due > wanted.cycle + forward_latency)
      foreign_delayed++;
    foreign_seen++;
  endtask

endmodule
