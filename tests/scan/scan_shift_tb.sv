// ---------------------------------------------------------------------------
// scan_shift_tb.sv : flush test of every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS     = 16;
  localparam RING_CHAIN = 15;
  localparam PERIOD     = 10.0;

  // ---- clocks and ports ---------------------------------------------------

  // Both clocks run at the shift period. The ring clock is offset by a
  // quarter period, since the two are not related.
  reg clk      = 1'b0;
  reg ring_clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  oruro_pgo dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_awready (1'b0),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .ring_in_data  (16'd0),
    .ring_in_valid (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---- chain lengths ------------------------------------------------------

  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // ---- shift --------------------------------------------------------------

  // Each chain compares a bit on every falling edge of its clock, from the
  // edge on which its first bit arrives, with the bit it took in length edges
  // before. Every flop inverts, so an odd chain returns the complement.
  bit shifted  [CHAINS][$];
  int compared [CHAINS];
  int errors   [CHAINS];
  int first_error [CHAINS];

  task automatic shift_edge(int chain, int edge_count);
    bit expected;
    if (edge_count >= length[chain]) begin
      expected = shifted[chain][edge_count - length[chain]] ^ length[chain][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] == 0) first_error[chain] = edge_count;
        errors[chain]++;
      end
    end
    shifted[chain].push_back(1'($urandom));
    scan_in[chain] = shifted[chain][edge_count];
  endtask

  int core_edges = 0;
  int ring_edges = 0;

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != RING_CHAIN) shift_edge(chain, core_edges);
    end
    core_edges++;
  end

  always @(negedge ring_clk) begin
    shift_edge(RING_CHAIN, ring_edges);
    ring_edges++;
  end

  // ---- result -------------------------------------------------------------

  initial begin
    int passed = 0;
    int failed = 0;
    wait (longest > 0);
    #(PERIOD * (2 * longest + 4));
    $display("chain  length  compared  errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] >= length[chain]) begin
        passed++;
        $display("%5d  %6d  %8d  %6d  PASS", chain, length[chain], compared[chain], errors[chain]);
      end else begin
        failed++;
        $display("%5d  %6d  %8d  %6d  FAIL (first at edge %0d)", chain, length[chain], compared[chain],
                 errors[chain], first_error[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
