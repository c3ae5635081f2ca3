// ---------------------------------------------------------------------------
// pgo_tb_pkg.sv : shared testbench constants and failure report
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package pgo_tb_pkg;

  // ring nodes
  localparam logic [5:0] BLOCK_NODE     = 6'd9;
  localparam logic [5:0] HOST_NODE      = 6'd2;
  localparam logic [5:0] SECOND_HOST    = 6'd5;

  // flit kinds
  localparam logic [1:0] READ_REQUEST   = 2'd0;
  localparam logic [1:0] WRITE_REQUEST  = 2'd1;
  localparam logic [1:0] READ_RESPONSE  = 2'd2;
  localparam logic [1:0] WRITE_RESPONSE = 2'd3;

  // CSR word addresses
  localparam logic [7:0] CSR_ID          = 8'h00;
  localparam logic [7:0] CSR_HWCFG       = 8'h01;
  localparam logic [7:0] CSR_CTRL        = 8'h02;
  localparam logic [7:0] CSR_STATUS      = 8'h03;
  localparam logic [7:0] CSR_IRQ         = 8'h04;
  localparam logic [7:0] CSR_NUM_POSES   = 8'h05;
  localparam logic [7:0] CSR_NUM_EDGES   = 8'h06;
  localparam logic [7:0] CSR_NUM_ITERS   = 8'h07;
  localparam logic [7:0] CSR_MAP_LO      = 8'h08;
  localparam logic [7:0] CSR_MAP_HI      = 8'h09;
  localparam logic [7:0] CSR_POSE_LO     = 8'h0A;
  localparam logic [7:0] CSR_POSE_HI     = 8'h0B;
  localparam logic [7:0] CSR_EDGE_LO     = 8'h0C;
  localparam logic [7:0] CSR_EDGE_HI     = 8'h0D;
  localparam logic [7:0] CSR_UPD_COUNT   = 8'h0E;
  localparam logic [7:0] CSR_UPD_CYCLES  = 8'h0F;
  localparam logic [7:0] CSR_JOB_CYCLES  = 8'h10;
  localparam logic [7:0] CSR_ERR_INFO    = 8'h11;
  localparam int         CSR_LAST        = 8'h11;

  localparam logic [31:0] ID_VALUE       = 32'h5047_4F01;

  // error codes
  localparam int ERR_NONE     = 0;
  localparam int ERR_SLVERR   = 1;
  localparam int ERR_DECERR   = 2;
  localparam int ERR_PIVOT    = 3;
  localparam int ERR_MAP_MISS = 4;
  localparam int ERR_CONFIG   = 5;
  localparam int ERR_ABORT    = 6;

  localparam int PHASE_IDLE   = 0;
  localparam int PHASE_DRAIN  = 8;

  // one ring packet, flit 0 in bits 15:0
  typedef struct {
    logic [127:0] flits;
    int           length;
    bit           foreign;
    longint       cycle;
  } packet_t;

  function automatic logic [15:0] header(input logic [1:0] kind, input logic [5:0] destination,
                                         input logic [5:0] source, input bit error);
    return {kind, destination, source, error, 1'b0};
  endfunction

  int failures = 0;

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // xorshift generator, so that every simulator draws the same stream
  function automatic int unsigned draw(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned draw_below(ref int unsigned state, input int unsigned limit);
    return (limit == 0) ? 0 : draw(state) % limit;
  endfunction

  task automatic fail(input string reason);
    if (failures == 0)
      $display("[%0.3f ns] BENCH FAIL: %s", $realtime, reason);
    failures++;
    $finish;
  endtask

  task automatic note(input string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endtask

endpackage
