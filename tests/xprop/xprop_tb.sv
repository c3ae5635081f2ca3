// ---------------------------------------------------------------------------
// xprop_tb.sv : control outputs known after reset, four-state
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD  = 0.833;
  localparam real RING_PERIOD  = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 1200;

  // ---- clocks and resets --------------------------------------------------

  reg clk        = 1'b0;
  reg ring_clk   = 1'b0;
  reg rst_n      = 1'b0;
  reg ring_rst_n = 1'b0;

  initial forever begin
    #0.416 clk = 1'b1;
    #0.417 clk = 1'b0;
  end

  // The ring clock starts off the core clock's edges, as an unrelated clock would.
  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ---- design -------------------------------------------------------------

  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire         m_axi_awvalid;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire         irq_done;
  wire         irq_error;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [15:0]  scan_out;

  oruro_pgo dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .m_axi_arid     (),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (4'd0),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .irq_done       (irq_done),
    .irq_error      (irq_error),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ---- checks -------------------------------------------------------------

  // Each output is sampled on the falling edges of its own clock. The check
  // starts on the first edge after its reset input is released, and the
  // first edge on which the output is known is reported as well.
  localparam int OUTPUTS = 9;
  localparam int RING_OUTPUT = 8;

  string names [OUTPUTS] = '{"m_axi_arvalid", "m_axi_rready", "m_axi_awvalid", "m_axi_wlast",
                             "m_axi_wvalid", "m_axi_bready", "irq_done", "irq_error", "ring_out_valid"};
  wire [OUTPUTS-1:0] values = {ring_out_valid, irq_error, irq_done, m_axi_bready, m_axi_wvalid,
                               m_axi_wlast, m_axi_awvalid, m_axi_rready, m_axi_arvalid};

  int  core_edges = 0;
  int  ring_edges = 0;
  bit  checking [OUTPUTS];
  int  known_from [OUTPUTS];
  int  unknown_edges [OUTPUTS];
  int  first_unknown [OUTPUTS];

  initial for (int i = 0; i < OUTPUTS; i++) known_from[i] = -1;

  task automatic sample(int first, int last, int edge_count);
    for (int i = first; i <= last; i++) begin
      if ($isunknown(values[i])) begin
        known_from[i] = -1;
        if (checking[i]) begin
          if (unknown_edges[i] == 0) first_unknown[i] = edge_count;
          unknown_edges[i]++;
        end
      end else if (known_from[i] < 0) begin
        known_from[i] = edge_count;
      end
    end
  endtask

  always @(negedge clk) begin
    sample(0, RING_OUTPUT - 1, core_edges);
    core_edges++;
  end

  always @(negedge ring_clk) begin
    sample(RING_OUTPUT, RING_OUTPUT, ring_edges);
    ring_edges++;
  end

  // ---- sequence -----------------------------------------------------------

  int core_release;
  int ring_release;
  int passed = 0;
  int failed = 0;

  initial begin
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = ring_edges;
    for (int i = RING_OUTPUT; i < OUTPUTS; i++) checking[i] = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_release = core_edges;
    for (int i = 0; i < RING_OUTPUT; i++) checking[i] = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    $display("core reset released at clk edge %0d, ring reset at ring_clk edge %0d", core_release, ring_release);
    $display("known_from  unknown_after_release  result  output");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_edges[i] == 0 && known_from[i] >= 0) begin
        passed++;
        $display("%10d  %21d  PASS    %s", known_from[i], unknown_edges[i], names[i]);
      end else begin
        failed++;
        $display("%10d  %21d  FAIL    %s, first unknown at edge %0d", known_from[i], unknown_edges[i],
                 names[i], first_unknown[i]);
      end
    end
    $display("xprop: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
