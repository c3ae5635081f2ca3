// ---------------------------------------------------------------------------
// tb_fma_lane.v : vector testbench of the FP32 multiply-add lane
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_fma_lane;

  localparam DEPTH = 131072;

  reg         clk = 1'b0;
  reg         enable = 1'b1;
  reg         in_valid = 1'b0;
  reg  [31:0] a = 32'd0;
  reg  [31:0] b = 32'd0;
  reg  [31:0] c = 32'd0;
  wire        out_valid;
  wire [31:0] result;

  always #0.5 clk = ~clk;

  pgo_fma_lane dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .enable    (enable),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .result    (result)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  reg [127:0] vectors [0:DEPTH-1];
  integer     count;
  string      path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "fma.hex";
    end
    $readmemh(path, vectors);
    count = vectors[0][31:0];
  end

  // ---------------------------------------------------------------------------
  // Reference pipeline, advanced on enabled edges only
  // ---------------------------------------------------------------------------

  reg        model_valid [0:4];
  integer    model_index [0:4];
  reg        advanced = 1'b0;
  integer    next_index = 1;
  integer    passed = 0;
  integer    failed = 0;
  integer    flushed = 0;
  integer    s;

  always @(posedge clk) begin
    advanced <= enable;
    if (enable) begin
      model_valid[0] <= in_valid;
      model_index[0] <= next_index - 1;
      for (s = 1; s < 5; s = s + 1) begin
        model_valid[s] <= model_valid[s-1];
        model_index[s] <= model_index[s-1];
      end
    end
  end

  // check after each edge, drive for the next
  always @(negedge clk) begin
    if (flushed > 6) begin
      if (out_valid !== model_valid[4]) begin
        failed = failed + 1;
        $display("FAIL out_valid %b expected %b", out_valid, model_valid[4]);
      end else if (advanced && model_valid[4]) begin
        if (result === vectors[model_index[4]][31:0]) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          if (failed < 20) begin
            $display("FAIL fma(%08h, %08h, %08h) = %08h expected %08h",
                     vectors[model_index[4]][127:96], vectors[model_index[4]][95:64],
                     vectors[model_index[4]][63:32], result, vectors[model_index[4]][31:0]);
          end
        end
      end
    end else if (advanced) begin
      flushed = flushed + 1;
    end

    // stalls and gaps after the flush
    enable   = (flushed < 7) || ($urandom % 16 != 0);
    in_valid = 1'b0;
    if (flushed > 6 && next_index <= count && ($urandom % 8 != 0)) begin
      in_valid = 1'b1;
      a = vectors[next_index][127:96];
      b = vectors[next_index][95:64];
      c = vectors[next_index][63:32];
      if (enable) begin
        next_index = next_index + 1;
      end
    end else begin
      a = $urandom;
      b = $urandom;
      c = $urandom;
    end
  end

  initial begin
    wait (count > 0 && passed + failed >= count);
    repeat (4) @(negedge clk);
    $display("fma lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "fma lane mismatches");
    end
    $finish;
  end

endmodule
