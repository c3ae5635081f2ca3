// ---------------------------------------------------------------------------
// tb_pivot.v : vector testbench of the pivot unit
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_pivot;

  localparam DEPTH = 16384;
  localparam RSQRT_CYCLES = 23;
  localparam DIV_CYCLES = 18;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         start = 1'b0;
  reg         op = 1'b0;
  reg  [31:0] a = 32'd0;
  reg  [31:0] b = 32'd0;
  wire        busy;
  wire        done;
  wire [31:0] result;

  always #0.5 clk = ~clk;

  pgo_pivot dut (
    .clk     (clk),
    .scan_en (1'b0),
    .rst     (rst),
    .start   (start),
    .op      (op),
    .a       (a),
    .b       (b),
    .busy    (busy),
    .done    (done),
    .result  (result)
  );

  reg [127:0] vectors [0:DEPTH-1];
  integer     count;
  integer     index;
  integer     cycles;
  integer     passed = 0;
  integer     failed = 0;
  integer     expected_cycles;
  integer     gap;
  reg  [31:0] observed;
  string      path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "pivot.hex";
    end
    $readmemh(path, vectors);
    count = vectors[0][31:0];

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0) begin
      failed = failed + 1;
      $display("FAIL busy or done set after reset");
    end

    for (index = 1; index <= count; index = index + 1) begin
      op    = vectors[index][96];
      a     = vectors[index][95:64];
      b     = vectors[index][63:32];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      expected_cycles = op ? DIV_CYCLES : RSQRT_CYCLES;
      cycles = 1;

      // a second start while busy must be ignored
      if (index % 7 == 0) begin
        start = 1'b1;
        a = $urandom;
        b = $urandom;
        op = ~op;
      end
      while (done !== 1'b1 && cycles < 40) begin
        if (busy !== 1'b1) begin
          failed = failed + 1;
          $display("FAIL busy low before done");
        end
        @(negedge clk);
        start = 1'b0;
        cycles = cycles + 1;
      end
      cycles = cycles - 1;
      observed = result;
      if (busy !== 1'b0) begin
        failed = failed + 1;
        $display("FAIL busy high with done");
      end
      if (result === vectors[index][31:0] && cycles == expected_cycles) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed < 20) begin
          $display("FAIL %s(%08h, %08h) = %08h expected %08h after %0d cycles",
                   vectors[index][96] ? "div" : "rsqrt", vectors[index][95:64], vectors[index][63:32],
                   result, vectors[index][31:0], cycles);
        end
      end

      // done lasts one cycle and the result holds
      gap = $urandom % 3;
      @(negedge clk);
      if (done !== 1'b0 || result !== observed) begin
        failed = failed + 1;
        $display("FAIL done not a pulse or result not held");
      end
      repeat (gap) @(negedge clk);
    end

    $display("pivot: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "pivot mismatches");
    end
    $finish;
  end

endmodule
