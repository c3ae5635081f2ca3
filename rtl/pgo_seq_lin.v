// ---------------------------------------------------------------------------
// pgo_seq_lin.v : edge linearization microprogram
// ---------------------------------------------------------------------------

module pgo_seq_lin #(
  parameter LANES = 6
) (
  input             clk,
  input             rst,
  input             kill,

  input             go,
  input      [8:0]  num_poses,
  input      [15:0] num_edges,
  input      [39:0] edge_base,
  output reg        finished,
  output reg        fail,
  output reg [7:0]  fail_code,
  output reg [15:0] fail_info,

  output reg        cmd_valid,
  input             cmd_ready,
  output reg [39:0] cmd_addr,
  input             fifo_valid,
  input      [31:0] fifo_head,
  input      [7:0]  fifo_type,

  output     [10:0] map_bus,
  input             map_valid,
  input      [31:0] map_data,

  output     [31:0] read_bus,
  input             read_ready,
  output     [9:0]  deal_bus,
  output     [35:0] round_bus,
  output     [20:0] result_bus,
  input             result_nonzero
);

  // ---------------------------------------------------------------------------
  // Table encoding
  // ---------------------------------------------------------------------------

  localparam [2:0] OP_LOAD  = 3'd0;
  localparam [2:0] OP_OPEN  = 3'd1;
  localparam [2:0] OP_RUN   = 3'd2;
  localparam [2:0] OP_WRITE = 3'd3;
  localparam [2:0] OP_STASH = 3'd4;
  localparam [2:0] OP_END   = 3'd5;

  localparam [1:0] ALWAYS   = 2'd0;
  localparam [1:0] I_ABOVE  = 2'd1;
  localparam [1:0] I_BELOW  = 2'd2;

  localparam [3:0] AT_SCRATCH = 4'd0;
  localparam [3:0] AT_POSE_I  = 4'd1;
  localparam [3:0] AT_POSE_J  = 4'd2;
  localparam [3:0] AT_RHS_I   = 4'd3;
  localparam [3:0] AT_RHS_J   = 4'd4;
  localparam [3:0] AT_H_II    = 4'd5;
  localparam [3:0] AT_H_JJ    = 4'd6;
  localparam [3:0] AT_H_OFF   = 4'd7;
  localparam [3:0] AT_FIFO    = 4'd8;
  localparam [3:0] AT_ZERO    = 4'd9;

  localparam [2:0] MODE_NORMAL = 3'd0;
  localparam [2:0] MODE_TRANS  = 3'd1;
  localparam [2:0] MODE_PRT    = 3'd3;
  localparam [2:0] MODE_ROWT   = 3'd4;
  localparam [2:0] MODE_VEE    = 3'd5;
  localparam [2:0] MODE_IDENT  = 3'd6;
  localparam [2:0] MODE_ZERO   = 3'd7;

  localparam [3:0] ALL = 4'b1111;
  localparam [3:0] LO_LO = 4'b0001;
  localparam [3:0] LO_HI = 4'b0010;
  localparam [3:0] HI_LO = 4'b0100;
  localparam [3:0] HI_HI = 4'b1000;

  localparam [2:0] SLOT0 = 3'd0;
  localparam [2:0] SLOT1 = 3'd1;
  localparam [2:0] ZERO  = 3'd4;
  localparam [2:0] IDENT = 3'd5;
  localparam [2:0] HALF  = 3'd6;
  localparam [2:0] SKEW  = 3'd7;

  localparam [1:0] FORM_N  = 2'd0;
  localparam [1:0] FORM_T  = 2'd1;
  localparam [1:0] FORM_P  = 2'd2;
  localparam [1:0] FORM_PT = 2'd3;

  localparam [1:0] C_ZERO = 2'd0;
  localparam [1:0] C_NEXT = 2'd1;

  function [5:0] quad;
    input [2:0] src;
    input [1:0] form;
    input       neg;
    quad = {neg, form, src};
  endfunction

  function [23:0] every;
    input [5:0] q;
    every = {q, q, q, q};
  endfunction

  // Pose-format operand on the diagonal quadrants, zero elsewhere
  function [23:0] paired;
    input [1:0] form;
    paired = {quad(SLOT0, form, 1'b0), quad(ZERO, FORM_N, 1'b0), quad(ZERO, FORM_N, 1'b0), quad(SLOT0, form, 1'b0)};
  endfunction

  // J_i = [-Q^T 0; KM -M] from slot 0 (Q6) and slot 1 (KM lower left, M lower right)
  localparam [23:0] B_JI = {6'b100001, 6'b000001, 6'b000100, 6'b101000};
  // J_j = [I 0; 0 M]
  localparam [23:0] B_JJ = {6'b000001, 6'b000100, 6'b000100, 6'b000101};

  function [15:0] tag_a;
    input [2:0] mode;
    input [1:0] word;
    input       neg;
    input [3:0] mask;
    tag_a = {3'd0, word, 2'd0, 1'b0, mode, neg, mask};
  endfunction

  function [15:0] tag_c;
    input [2:0] mode;
    input [1:0] word;
    tag_c = {3'd1, word, 2'd0, 1'b0, mode, 1'b0, ALL};
  endfunction

  function [15:0] tag_b;
    input [1:0] slot;
    input [1:0] word;
    tag_b = {3'd2, word, slot, 1'b0, 3'd0, 1'b0, 4'd0};
  endfunction

  function [15:0] tag_beat;
    input [1:0] slot;
    input [1:0] word;
    input [1:0] part;
    tag_beat = {3'd2, word, slot, 1'b1, part, 1'b0, 1'b0, 4'd0};
  endfunction

  function [15:0] tag_stash;
    input [1:0] part;
    tag_stash = {3'd4, part, 2'd0, 1'b1, 3'd0, 1'b0, 4'd0};
  endfunction

  function [47:0] load;
    input [3:0]  at;
    input [3:0]  index;
    input [15:0] tag;
    load = {OP_LOAD, ALWAYS, at, index, 19'd0, tag};
  endfunction

  function [47:0] open;
    input [2:0] items;
    input [1:0] cond;
    input [7:0] skip;
    open = {OP_OPEN, cond, 8'd0, 24'd0, skip, items};
  endfunction

  function [47:0] run;
    input       a_neg;
    input [1:0] c_mode;
    input [23:0] b_quad;
    input [3:0] keep;
    run = {OP_RUN, ALWAYS, 8'd0, keep, a_neg, c_mode, 4'd0, b_quad};
  endfunction

  function [47:0] write;
    input [1:0] word;
    input [3:0] at;
    input [3:0] index;
    input [1:0] cond;
    write = {OP_WRITE, cond, at, index, 33'd0, word};
  endfunction

  function [47:0] stash;
    input [3:0] index;
    stash = {OP_STASH, ALWAYS, AT_SCRATCH, index, 35'd0};
  endfunction

  localparam [47:0] FINISH = {OP_END, 45'd0};

  localparam [3:0] SKIP_ZERO_LO = 4'b0110;


  // ---------------------------------------------------------------------------
  // Relative edge from 0, prior edge from 168
  // ---------------------------------------------------------------------------

  localparam [7:0] PRIOR_START = 8'd168;

  reg  [7:0]  pc;
  reg  [47:0] code;

  always @(*) begin
    case (pc)
      // Measurement word to scratch 9
      8'd0:   code = load(AT_FIFO, 4'd0, tag_stash(2'd0));
      8'd1:   code = load(AT_FIFO, 4'd0, tag_stash(2'd1));
      8'd2:   code = load(AT_FIFO, 4'd0, tag_stash(2'd2));
      8'd3:   code = stash(4'd9);

      // Q6 = PRi^T PRj
      8'd4:   code = open(3'd6, ALWAYS, 8'd0);
      8'd5:   code = load(AT_POSE_I, 4'd0, tag_a(MODE_PRT, 2'd0, 1'b0, ALL));
      8'd6:   code = load(AT_POSE_J, 4'd0, tag_b(2'd0, 2'd0));
      8'd7:   code = run(1'b0, C_ZERO, paired(FORM_P), ALL);
      8'd8:   code = write(2'd0, AT_SCRATCH, 4'd0, ALWAYS);
      8'd9:   code = write(2'd1, AT_SCRATCH, 4'd1, ALWAYS);
      8'd10:  code = write(2'd2, AT_SCRATCH, 4'd2, ALWAYS);

      // E6 = PRm^T Q6
      8'd11:  code = open(3'd6, ALWAYS, 8'd0);
      8'd12:  code = load(AT_SCRATCH, 4'd9, tag_a(MODE_PRT, 2'd0, 1'b0, ALL));
      8'd13:  code = load(AT_SCRATCH, 4'd0, tag_b(2'd1, 2'd0));
      8'd14:  code = load(AT_SCRATCH, 4'd1, tag_b(2'd1, 2'd1));
      8'd15:  code = load(AT_SCRATCH, 4'd2, tag_b(2'd1, 2'd2));
      8'd16:  code = run(1'b0, C_ZERO, every(quad(SLOT1, FORM_N, 1'b0)), ALL);
      8'd17:  code = write(2'd0, AT_SCRATCH, 4'd6, ALWAYS);
      8'd18:  code = write(2'd1, AT_SCRATCH, 4'd7, ALWAYS);
      8'd19:  code = write(2'd2, AT_SCRATCH, 4'd8, ALWAYS);

      // S6 = E6 - I6 E6^T, rows 0..2 kept
      8'd20:  code = open(3'd6, ALWAYS, 8'd0);
      8'd21:  code = load(AT_SCRATCH, 4'd6, tag_c(MODE_NORMAL, 2'd0));
      8'd22:  code = load(AT_SCRATCH, 4'd7, tag_c(MODE_NORMAL, 2'd1));
      8'd23:  code = load(AT_SCRATCH, 4'd8, tag_c(MODE_NORMAL, 2'd2));
      8'd24:  code = load(AT_SCRATCH, 4'd6, tag_b(2'd1, 2'd0));
      8'd25:  code = load(AT_SCRATCH, 4'd7, tag_b(2'd1, 2'd1));
      8'd26:  code = load(AT_SCRATCH, 4'd8, tag_b(2'd1, 2'd2));
      8'd27:  code = load(AT_ZERO, 4'd0, tag_a(MODE_IDENT, 2'd0, 1'b0, ALL));
      8'd28:  code = run(1'b1, C_NEXT, every(quad(SLOT1, FORM_T, 1'b0)), ALL);
      8'd29:  code = write(2'd0, AT_SCRATCH, 4'd3, ALWAYS);
      8'd30:  code = write(2'd1, AT_SCRATCH, 4'd4, ALWAYS);

      // DV = ROWT(tj) - ROWT(ti) I6
      8'd31:  code = open(3'd1, ALWAYS, 8'd0);
      8'd32:  code = load(AT_POSE_J, 4'd0, tag_c(MODE_ROWT, 2'd0));
      8'd33:  code = load(AT_POSE_I, 4'd0, tag_a(MODE_ROWT, 2'd0, 1'b0, ALL));
      8'd34:  code = run(1'b1, C_NEXT, every(quad(IDENT, FORM_N, 1'b0)), ALL);
      8'd35:  code = write(2'd0, AT_SCRATCH, 4'd11, ALWAYS);

      // UV = DV PRi
      8'd36:  code = open(3'd1, ALWAYS, 8'd0);
      8'd37:  code = load(AT_SCRATCH, 4'd11, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd38:  code = load(AT_POSE_I, 4'd0, tag_b(2'd0, 2'd0));
      8'd39:  code = run(1'b0, C_ZERO, paired(FORM_P), ALL);
      8'd40:  code = write(2'd0, AT_SCRATCH, 4'd11, ALWAYS);

      // UM = UV - ROWT(tm) I6
      8'd41:  code = open(3'd1, ALWAYS, 8'd0);
      8'd42:  code = load(AT_SCRATCH, 4'd11, tag_c(MODE_NORMAL, 2'd0));
      8'd43:  code = load(AT_SCRATCH, 4'd9, tag_a(MODE_ROWT, 2'd0, 1'b0, ALL));
      8'd44:  code = run(1'b1, C_NEXT, every(quad(IDENT, FORM_N, 1'b0)), ALL);
      8'd45:  code = write(2'd0, AT_SCRATCH, 4'd10, ALWAYS);

      // RT = UM PRm
      8'd46:  code = open(3'd1, ALWAYS, 8'd0);
      8'd47:  code = load(AT_SCRATCH, 4'd10, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd48:  code = load(AT_SCRATCH, 4'd9, tag_b(2'd0, 2'd0));
      8'd49:  code = run(1'b0, C_ZERO, paired(FORM_P), ALL);
      8'd50:  code = write(2'd0, AT_SCRATCH, 4'd10, ALWAYS);

      // RV = [vee(S6), RT] HALF3
      8'd51:  code = open(3'd1, ALWAYS, 8'd0);
      8'd52:  code = load(AT_SCRATCH, 4'd3, tag_a(MODE_VEE, 2'd0, 1'b0, ALL));
      8'd53:  code = load(AT_SCRATCH, 4'd4, tag_a(MODE_VEE, 2'd1, 1'b0, ALL));
      8'd54:  code = load(AT_SCRATCH, 4'd10, tag_a(MODE_NORMAL, 2'd0, 1'b0, LO_HI));
      8'd55:  code = run(1'b0, C_ZERO, every(quad(HALF, FORM_N, 1'b0)), ALL);
      8'd56:  code = write(2'd0, AT_SCRATCH, 4'd10, ALWAYS);

      // KM = PRm^T [u]x, kept in the lower left quadrant only
      8'd57:  code = open(3'd6, ALWAYS, 8'd0);
      8'd58:  code = load(AT_SCRATCH, 4'd9, tag_a(MODE_PRT, 2'd0, 1'b0, ALL));
      8'd59:  code = load(AT_SCRATCH, 4'd11, tag_b(2'd0, 2'd0));
      8'd60:  code = run(1'b0, C_ZERO, {quad(ZERO, FORM_N, 1'b0), quad(SKEW, FORM_N, 1'b0), quad(ZERO, FORM_N, 1'b0), quad(ZERO, FORM_N, 1'b0)}, HI_LO);

      // M = PRm^T PRi^T in the lower right quadrant beside KM
      8'd61:  code = open(3'd6, ALWAYS, 8'd0);
      8'd62:  code = load(AT_SCRATCH, 4'd9, tag_a(MODE_PRT, 2'd0, 1'b0, ALL));
      8'd63:  code = load(AT_POSE_I, 4'd0, tag_b(2'd0, 2'd0));
      8'd64:  code = run(1'b0, C_ZERO, paired(FORM_PT), HI_HI);
      8'd65:  code = write(2'd1, AT_SCRATCH, 4'd4, ALWAYS);
      8'd66:  code = write(2'd2, AT_SCRATCH, 4'd5, ALWAYS);

      // Omega to slot 0, one FIFO beat a part
      8'd67:  code = load(AT_FIFO, 4'd0, tag_beat(2'd0, 2'd0, 2'd0));
      8'd68:  code = load(AT_FIFO, 4'd0, tag_beat(2'd0, 2'd0, 2'd1));
      8'd69:  code = load(AT_FIFO, 4'd0, tag_beat(2'd0, 2'd0, 2'd2));
      8'd70:  code = load(AT_FIFO, 4'd0, tag_beat(2'd0, 2'd1, 2'd0));
      8'd71:  code = load(AT_FIFO, 4'd0, tag_beat(2'd0, 2'd1, 2'd1));
      8'd72:  code = load(AT_FIFO, 4'd0, tag_beat(2'd0, 2'd1, 2'd2));
      8'd73:  code = load(AT_FIFO, 4'd0, tag_beat(2'd0, 2'd2, 2'd0));
      8'd74:  code = load(AT_FIFO, 4'd0, tag_beat(2'd0, 2'd2, 2'd1));
      8'd75:  code = load(AT_FIFO, 4'd0, tag_beat(2'd0, 2'd2, 2'd2));

      // W_i = J_i^T Omega, with J_i^T built in the A rows from Q6 and KM|M
      8'd76:  code = open(3'd6, ALWAYS, 8'd0);
      8'd77:  code = load(AT_SCRATCH, 4'd0, tag_a(MODE_NORMAL, 2'd0, 1'b1, LO_LO));
      8'd78:  code = load(AT_SCRATCH, 4'd1, tag_a(MODE_NORMAL, 2'd1, 1'b1, LO_LO));
      8'd79:  code = load(AT_SCRATCH, 4'd4, tag_a(MODE_TRANS, 2'd1, 1'b0, LO_HI));
      8'd80:  code = load(AT_SCRATCH, 4'd5, tag_a(MODE_TRANS, 2'd2, 1'b0, LO_HI));
      8'd81:  code = load(AT_SCRATCH, 4'd4, tag_a(MODE_TRANS, 2'd1, 1'b1, HI_HI));
      8'd82:  code = load(AT_SCRATCH, 4'd5, tag_a(MODE_TRANS, 2'd2, 1'b1, HI_HI));
      8'd83:  code = load(AT_ZERO, 4'd0, tag_a(MODE_ZERO, 2'd0, 1'b0, HI_LO));
      8'd84:  code = run(1'b0, C_ZERO, every(quad(SLOT0, FORM_N, 1'b0)), ALL);
      8'd85:  code = write(2'd0, AT_SCRATCH, 4'd6, ALWAYS);
      8'd86:  code = write(2'd1, AT_SCRATCH, 4'd7, ALWAYS);
      8'd87:  code = write(2'd2, AT_SCRATCH, 4'd8, ALWAYS);

      // W_j = J_j^T Omega, into words freed by Q6 rows 4..5, S6 and the measurement
      8'd88:  code = open(3'd6, ALWAYS, 8'd0);
      8'd89:  code = load(AT_ZERO, 4'd0, tag_a(MODE_IDENT, 2'd0, 1'b0, LO_LO));
      8'd90:  code = load(AT_ZERO, 4'd0, tag_a(MODE_ZERO, 2'd0, 1'b0, SKIP_ZERO_LO));
      8'd91:  code = load(AT_SCRATCH, 4'd4, tag_a(MODE_TRANS, 2'd1, 1'b0, HI_HI));
      8'd92:  code = load(AT_SCRATCH, 4'd5, tag_a(MODE_TRANS, 2'd2, 1'b0, HI_HI));
      8'd93:  code = run(1'b0, C_ZERO, every(quad(SLOT0, FORM_N, 1'b0)), ALL);
      8'd94:  code = write(2'd0, AT_SCRATCH, 4'd2, ALWAYS);
      8'd95:  code = write(2'd1, AT_SCRATCH, 4'd3, ALWAYS);
      8'd96:  code = write(2'd2, AT_SCRATCH, 4'd9, ALWAYS);

      // b_i -= RV W_i^T
      8'd97:  code = open(3'd1, ALWAYS, 8'd0);
      8'd98:  code = load(AT_RHS_I, 4'd0, tag_c(MODE_NORMAL, 2'd0));
      8'd99:  code = load(AT_SCRATCH, 4'd10, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd100: code = load(AT_SCRATCH, 4'd6, tag_b(2'd1, 2'd0));
      8'd101: code = load(AT_SCRATCH, 4'd7, tag_b(2'd1, 2'd1));
      8'd102: code = load(AT_SCRATCH, 4'd8, tag_b(2'd1, 2'd2));
      8'd103: code = run(1'b1, C_NEXT, every(quad(SLOT1, FORM_T, 1'b0)), ALL);
      8'd104: code = write(2'd0, AT_RHS_I, 4'd0, ALWAYS);

      // b_j -= RV W_j^T
      8'd105: code = open(3'd1, ALWAYS, 8'd0);
      8'd106: code = load(AT_RHS_J, 4'd0, tag_c(MODE_NORMAL, 2'd0));
      8'd107: code = load(AT_SCRATCH, 4'd10, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd108: code = load(AT_SCRATCH, 4'd2, tag_b(2'd1, 2'd0));
      8'd109: code = load(AT_SCRATCH, 4'd3, tag_b(2'd1, 2'd1));
      8'd110: code = load(AT_SCRATCH, 4'd9, tag_b(2'd1, 2'd2));
      8'd111: code = run(1'b1, C_NEXT, every(quad(SLOT1, FORM_T, 1'b0)), ALL);
      8'd112: code = write(2'd0, AT_RHS_J, 4'd0, ALWAYS);

      // H_ii += W_i J_i, with Q6 rows 0..2 in slot 0 and KM|M rows 2..5 in slot 1 for what follows
      8'd113: code = open(3'd6, ALWAYS, 8'd0);
      8'd114: code = load(AT_H_II, 4'd0, tag_c(MODE_NORMAL, 2'd0));
      8'd115: code = load(AT_H_II, 4'd1, tag_c(MODE_NORMAL, 2'd1));
      8'd116: code = load(AT_H_II, 4'd2, tag_c(MODE_NORMAL, 2'd2));
      8'd117: code = load(AT_SCRATCH, 4'd6, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd118: code = load(AT_SCRATCH, 4'd7, tag_a(MODE_NORMAL, 2'd1, 1'b0, ALL));
      8'd119: code = load(AT_SCRATCH, 4'd8, tag_a(MODE_NORMAL, 2'd2, 1'b0, ALL));
      8'd120: code = load(AT_SCRATCH, 4'd0, tag_b(2'd0, 2'd0));
      8'd121: code = load(AT_SCRATCH, 4'd1, tag_b(2'd0, 2'd1));
      8'd122: code = load(AT_SCRATCH, 4'd4, tag_b(2'd1, 2'd1));
      8'd123: code = load(AT_SCRATCH, 4'd5, tag_b(2'd1, 2'd2));
      8'd124: code = run(1'b0, C_NEXT, B_JI, ALL);
      8'd125: code = write(2'd0, AT_H_II, 4'd0, ALWAYS);
      8'd126: code = write(2'd1, AT_H_II, 4'd1, ALWAYS);
      8'd127: code = write(2'd2, AT_H_II, 4'd2, ALWAYS);

      // H_ij += W_i J_j when i > j
      8'd128: code = open(3'd6, I_ABOVE, 8'd11);
      8'd129: code = load(AT_H_OFF, 4'd0, tag_c(MODE_NORMAL, 2'd0));
      8'd130: code = load(AT_H_OFF, 4'd1, tag_c(MODE_NORMAL, 2'd1));
      8'd131: code = load(AT_H_OFF, 4'd2, tag_c(MODE_NORMAL, 2'd2));
      8'd132: code = load(AT_SCRATCH, 4'd6, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd133: code = load(AT_SCRATCH, 4'd7, tag_a(MODE_NORMAL, 2'd1, 1'b0, ALL));
      8'd134: code = load(AT_SCRATCH, 4'd8, tag_a(MODE_NORMAL, 2'd2, 1'b0, ALL));
      8'd135: code = run(1'b0, C_NEXT, B_JJ, ALL);
      8'd136: code = write(2'd0, AT_H_OFF, 4'd0, ALWAYS);
      8'd137: code = write(2'd1, AT_H_OFF, 4'd1, ALWAYS);
      8'd138: code = write(2'd2, AT_H_OFF, 4'd2, ALWAYS);

      // H_jj += W_j J_j
      8'd139: code = open(3'd6, ALWAYS, 8'd0);
      8'd140: code = load(AT_H_JJ, 4'd0, tag_c(MODE_NORMAL, 2'd0));
      8'd141: code = load(AT_H_JJ, 4'd1, tag_c(MODE_NORMAL, 2'd1));
      8'd142: code = load(AT_H_JJ, 4'd2, tag_c(MODE_NORMAL, 2'd2));
      8'd143: code = load(AT_SCRATCH, 4'd2, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd144: code = load(AT_SCRATCH, 4'd3, tag_a(MODE_NORMAL, 2'd1, 1'b0, ALL));
      8'd145: code = load(AT_SCRATCH, 4'd9, tag_a(MODE_NORMAL, 2'd2, 1'b0, ALL));
      8'd146: code = run(1'b0, C_NEXT, B_JJ, ALL);
      8'd147: code = write(2'd0, AT_H_JJ, 4'd0, ALWAYS);
      8'd148: code = write(2'd1, AT_H_JJ, 4'd1, ALWAYS);
      8'd149: code = write(2'd2, AT_H_JJ, 4'd2, ALWAYS);

      // H_ji += W_j J_i when i < j
      8'd150: code = open(3'd6, I_BELOW, 8'd11);
      8'd151: code = load(AT_H_OFF, 4'd0, tag_c(MODE_NORMAL, 2'd0));
      8'd152: code = load(AT_H_OFF, 4'd1, tag_c(MODE_NORMAL, 2'd1));
      8'd153: code = load(AT_H_OFF, 4'd2, tag_c(MODE_NORMAL, 2'd2));
      8'd154: code = load(AT_SCRATCH, 4'd2, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd155: code = load(AT_SCRATCH, 4'd3, tag_a(MODE_NORMAL, 2'd1, 1'b0, ALL));
      8'd156: code = load(AT_SCRATCH, 4'd9, tag_a(MODE_NORMAL, 2'd2, 1'b0, ALL));
      8'd157: code = run(1'b0, C_NEXT, B_JI, ALL);
      8'd158: code = write(2'd0, AT_H_OFF, 4'd0, ALWAYS);
      8'd159: code = write(2'd1, AT_H_OFF, 4'd1, ALWAYS);
      8'd160: code = write(2'd2, AT_H_OFF, 4'd2, ALWAYS);

      // Prior edge: measurement word to scratch 9
      8'd168: code = load(AT_FIFO, 4'd0, tag_stash(2'd0));
      8'd169: code = load(AT_FIFO, 4'd0, tag_stash(2'd1));
      8'd170: code = load(AT_FIFO, 4'd0, tag_stash(2'd2));
      8'd171: code = stash(4'd9);

      // E6 = PRm^T PRi
      8'd172: code = open(3'd6, ALWAYS, 8'd0);
      8'd173: code = load(AT_SCRATCH, 4'd9, tag_a(MODE_PRT, 2'd0, 1'b0, ALL));
      8'd174: code = load(AT_POSE_I, 4'd0, tag_b(2'd0, 2'd0));
      8'd175: code = run(1'b0, C_ZERO, paired(FORM_P), ALL);
      8'd176: code = write(2'd0, AT_SCRATCH, 4'd6, ALWAYS);
      8'd177: code = write(2'd1, AT_SCRATCH, 4'd7, ALWAYS);
      8'd178: code = write(2'd2, AT_SCRATCH, 4'd8, ALWAYS);

      // S6 = E6 - I6 E6^T
      8'd179: code = open(3'd6, ALWAYS, 8'd0);
      8'd180: code = load(AT_SCRATCH, 4'd6, tag_c(MODE_NORMAL, 2'd0));
      8'd181: code = load(AT_SCRATCH, 4'd7, tag_c(MODE_NORMAL, 2'd1));
      8'd182: code = load(AT_SCRATCH, 4'd8, tag_c(MODE_NORMAL, 2'd2));
      8'd183: code = load(AT_SCRATCH, 4'd6, tag_b(2'd1, 2'd0));
      8'd184: code = load(AT_SCRATCH, 4'd7, tag_b(2'd1, 2'd1));
      8'd185: code = load(AT_SCRATCH, 4'd8, tag_b(2'd1, 2'd2));
      8'd186: code = load(AT_ZERO, 4'd0, tag_a(MODE_IDENT, 2'd0, 1'b0, ALL));
      8'd187: code = run(1'b1, C_NEXT, every(quad(SLOT1, FORM_T, 1'b0)), ALL);
      8'd188: code = write(2'd0, AT_SCRATCH, 4'd3, ALWAYS);
      8'd189: code = write(2'd1, AT_SCRATCH, 4'd4, ALWAYS);

      // DV = ROWT(ti) - ROWT(tm) I6
      8'd190: code = open(3'd1, ALWAYS, 8'd0);
      8'd191: code = load(AT_POSE_I, 4'd0, tag_c(MODE_ROWT, 2'd0));
      8'd192: code = load(AT_SCRATCH, 4'd9, tag_a(MODE_ROWT, 2'd0, 1'b0, ALL));
      8'd193: code = run(1'b1, C_NEXT, every(quad(IDENT, FORM_N, 1'b0)), ALL);
      8'd194: code = write(2'd0, AT_SCRATCH, 4'd10, ALWAYS);

      // RV = [vee(S6), DV] HALF3
      8'd195: code = open(3'd1, ALWAYS, 8'd0);
      8'd196: code = load(AT_SCRATCH, 4'd3, tag_a(MODE_VEE, 2'd0, 1'b0, ALL));
      8'd197: code = load(AT_SCRATCH, 4'd4, tag_a(MODE_VEE, 2'd1, 1'b0, ALL));
      8'd198: code = load(AT_SCRATCH, 4'd10, tag_a(MODE_NORMAL, 2'd0, 1'b0, LO_HI));
      8'd199: code = run(1'b0, C_ZERO, every(quad(HALF, FORM_N, 1'b0)), ALL);
      8'd200: code = write(2'd0, AT_SCRATCH, 4'd10, ALWAYS);

      // Omega to scratch 6..8, three beats a word through the result register
      8'd201: code = load(AT_FIFO, 4'd0, tag_stash(2'd0));
      8'd202: code = load(AT_FIFO, 4'd0, tag_stash(2'd1));
      8'd203: code = load(AT_FIFO, 4'd0, tag_stash(2'd2));
      8'd204: code = stash(4'd6);
      8'd205: code = load(AT_FIFO, 4'd0, tag_stash(2'd0));
      8'd206: code = load(AT_FIFO, 4'd0, tag_stash(2'd1));
      8'd207: code = load(AT_FIFO, 4'd0, tag_stash(2'd2));
      8'd208: code = stash(4'd7);
      8'd209: code = load(AT_FIFO, 4'd0, tag_stash(2'd0));
      8'd210: code = load(AT_FIFO, 4'd0, tag_stash(2'd1));
      8'd211: code = load(AT_FIFO, 4'd0, tag_stash(2'd2));
      8'd212: code = stash(4'd8);

      // H_ii += Omega I6
      8'd213: code = open(3'd6, ALWAYS, 8'd0);
      8'd214: code = load(AT_H_II, 4'd0, tag_c(MODE_NORMAL, 2'd0));
      8'd215: code = load(AT_H_II, 4'd1, tag_c(MODE_NORMAL, 2'd1));
      8'd216: code = load(AT_H_II, 4'd2, tag_c(MODE_NORMAL, 2'd2));
      8'd217: code = load(AT_SCRATCH, 4'd6, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd218: code = load(AT_SCRATCH, 4'd7, tag_a(MODE_NORMAL, 2'd1, 1'b0, ALL));
      8'd219: code = load(AT_SCRATCH, 4'd8, tag_a(MODE_NORMAL, 2'd2, 1'b0, ALL));
      8'd220: code = run(1'b0, C_NEXT, every(quad(IDENT, FORM_N, 1'b0)), ALL);
      8'd221: code = write(2'd0, AT_H_II, 4'd0, ALWAYS);
      8'd222: code = write(2'd1, AT_H_II, 4'd1, ALWAYS);
      8'd223: code = write(2'd2, AT_H_II, 4'd2, ALWAYS);

      // b_i -= RV Omega^T
      8'd224: code = open(3'd1, ALWAYS, 8'd0);
      8'd225: code = load(AT_RHS_I, 4'd0, tag_c(MODE_NORMAL, 2'd0));
      8'd226: code = load(AT_SCRATCH, 4'd10, tag_a(MODE_NORMAL, 2'd0, 1'b0, ALL));
      8'd227: code = load(AT_SCRATCH, 4'd6, tag_b(2'd1, 2'd0));
      8'd228: code = load(AT_SCRATCH, 4'd7, tag_b(2'd1, 2'd1));
      8'd229: code = load(AT_SCRATCH, 4'd8, tag_b(2'd1, 2'd2));
      8'd230: code = run(1'b1, C_NEXT, every(quad(SLOT1, FORM_T, 1'b0)), ALL);
      8'd231: code = write(2'd0, AT_RHS_I, 4'd0, ALWAYS);

      default: code = FINISH;
    endcase
  end

  wire [2:0]  code_op = code[47:45];
  wire [1:0]  code_cond = code[44:43];
  wire [3:0]  code_at = code[42:39];
  wire [3:0]  code_index = code[38:35];
  wire [15:0] code_tag = code[15:0];
  wire [2:0]  code_items = code[2:0];
  wire [7:0]  code_skip = code[10:3];
  wire [3:0]  code_keep = code[34:31];
  wire        code_a_neg = code[30];
  wire [1:0]  code_c_mode = code[29:28];
  wire [23:0] code_quad = code[23:0];
  wire [1:0]  code_word = code[1:0];

  // ---------------------------------------------------------------------------
  // Edge state and block places
  // ---------------------------------------------------------------------------

  localparam [7:0] ERR_MAP_MISS = 8'd4;
  localparam [7:0] ERR_CONFIG = 8'd5;

  localparam [2:0] SRC_BANK = 3'd0;
  localparam [2:0] SRC_POSE = 3'd1;
  localparam [2:0] SRC_RHS  = 3'd2;
  localparam [2:0] SRC_FIFO = 3'd3;
  localparam [2:0] SRC_ZERO = 3'd4;

  localparam [1:0] TARGET_BANK = 2'd0;
  localparam [1:0] TARGET_RHS = 2'd2;

  localparam [3:0] IDLE   = 4'd0;
  localparam [3:0] EDGE   = 4'd1;
  localparam [3:0] HEADER = 4'd2;
  localparam [3:0] POP    = 4'd3;
  localparam [3:0] MAP_I  = 4'd4;
  localparam [3:0] MAP_J  = 4'd5;
  localparam [3:0] WALK   = 4'd6;
  localparam [3:0] EXEC   = 4'd7;
  localparam [3:0] ROUND  = 4'd8;
  localparam [3:0] CLOSE  = 4'd9;
  localparam [3:0] MAP_WAIT = 4'd10;
  localparam [3:0] SETTLE = 4'd11;

  reg  [3:0]  state;
  reg  [3:0]  map_return;
  reg  [15:0] edge_index;
  reg  [15:0] cmd_index;
  reg  [15:0] head_i;
  reg  [15:0] head_j;
  reg  [7:0]  head_type;
  reg  [7:0]  pose_i;
  reg  [7:0]  pose_j;
  reg         prior;
  reg  [3:0]  bank_ii;
  reg  [6:0]  slot_ii;
  reg  [3:0]  bank_jj;
  reg  [6:0]  slot_jj;
  reg  [3:0]  bank_off;
  reg  [6:0]  slot_off;
  reg         found_off;
  reg  [9:0]  walk_index;
  reg  [9:0]  walk_left;
  reg  [7:0]  open_pc;
  reg  [2:0]  group_base;
  reg  [2:0]  group_items;
  reg  [2:0]  op_items;
  reg  [5:0]  wait_count;
  reg  [3:0]  load_age;
  reg  [3:0]  fifo_age;
  reg  [2:0]  check_age;

  wire above = (pose_i > pose_j);
  wire cond_ok = (code_cond == ALWAYS) | ((code_cond == I_ABOVE) & above) | ((code_cond == I_BELOW) & ~above);
  wire [7:0] pose_lo = above ? pose_j : pose_i;
  wire [7:0] pose_hi = above ? pose_i : pose_j;

  // Edge commands run ahead; the AXI manager holds them back to the FIFO room

  always @(posedge clk) begin
    if (rst | kill) begin
      cmd_valid <= 1'b0;
      cmd_index <= 16'd0;
    end
    else if (go) begin
      cmd_index <= 16'd0;
      cmd_addr <= edge_base;
      cmd_valid <= (num_edges != 16'd0);
    end
    else if (cmd_valid & cmd_ready) begin
      cmd_index <= cmd_index + 16'd1;
      cmd_addr <= cmd_addr + 40'd256;
      cmd_valid <= (cmd_index + 16'd1 != num_edges);
    end
  end

  // Read request from the table
  reg  [2:0] read_src;
  reg  [3:0] read_bank;
  reg  [7:0] read_addr;
  wire [7:0] slot_word_ii = {slot_ii, 1'b0} + {1'b0, slot_ii} + {4'd0, code_index};
  wire [7:0] slot_word_jj = {slot_jj, 1'b0} + {1'b0, slot_jj} + {4'd0, code_index};
  wire [7:0] slot_word_off = {slot_off, 1'b0} + {1'b0, slot_off} + {4'd0, code_index};

  always @(*) begin
    read_src = SRC_BANK;
    read_bank = code_index;
    read_addr = 8'd255;
    case (code_at)
      AT_POSE_I: begin
        read_src = SRC_POSE;
        read_addr = pose_i;
      end
      AT_POSE_J: begin
        read_src = SRC_POSE;
        read_addr = pose_j;
      end
      AT_RHS_I: begin
        read_src = SRC_RHS;
        read_addr = pose_i;
      end
      AT_RHS_J: begin
        read_src = SRC_RHS;
        read_addr = pose_j;
      end
      AT_H_II: begin
        read_bank = bank_ii;
        read_addr = slot_word_ii;
      end
      AT_H_JJ: begin
        read_bank = bank_jj;
        read_addr = slot_word_jj;
      end
      AT_H_OFF: begin
        read_src = found_off ? SRC_BANK : SRC_ZERO;
        read_bank = bank_off;
        read_addr = slot_word_off;
      end
      AT_FIFO: read_src = SRC_FIFO;
      AT_ZERO: read_src = SRC_ZERO;
      default: read_src = SRC_BANK;
    endcase
  end

  reg        read_valid;
  reg [31:0] read_word;

  assign read_bus = {32{read_valid}} & read_word;

  // Array commands
  reg        deal_valid;
  reg        round_start;
  reg        round_neg;
  reg [1:0]  round_c;
  reg [23:0] round_quad;
  reg [3:0]  round_keep;
  reg        result_load;
  reg [1:0]  result_src;
  reg [1:0]  result_word;
  reg        result_write;
  reg [1:0]  result_target;
  reg [3:0]  result_bank;
  reg [7:0]  result_addr;

  assign deal_bus = {deal_valid, 1'b0, group_base, 2'd0, group_items} & {10{deal_valid}};
  assign round_bus = {round_start, 3'd6, 1'b1, round_neg, round_c, round_quad, round_keep} & {36{round_start}};
  assign result_bus = {result_load, result_src, result_word, 1'b0, result_write, result_target, result_bank, result_addr}
                    & {21{result_load}};

  reg        map_valid_reg;
  reg [9:0]  map_addr_reg;

  assign map_bus = {map_valid_reg, map_addr_reg} & {11{map_valid_reg}};

  wire [3:0] lanes_count = LANES;
  wire [3:0] next_base = {1'b0, group_base} + lanes_count;
  wire [3:0] rows_left = 4'd6 - next_base;

  always @(posedge clk) begin
    if (rst | kill) begin
      state <= IDLE;
      finished <= 1'b0;
      fail <= 1'b0;
      fail_code <= 8'd0;
      fail_info <= 16'd0;
      read_valid <= 1'b0;
      deal_valid <= 1'b0;
      round_start <= 1'b0;
      result_load <= 1'b0;
      map_valid_reg <= 1'b0;
      check_age <= 3'd0;
      load_age <= 4'd15;
      fifo_age <= 4'd15;
    end
    else begin
      finished <= 1'b0;
      fail <= 1'b0;
      deal_valid <= 1'b0;
      round_start <= 1'b0;
      result_load <= 1'b0;
      map_valid_reg <= 1'b0;
      check_age <= {check_age[1:0], 1'b0};
      if (load_age != 4'd15)
        load_age <= load_age + 4'd1;
      if (fifo_age != 4'd15)
        fifo_age <= fifo_age + 4'd1;

      // A dropped write of a block the map lacks must be all zero
      if (check_age[2] & result_nonzero) begin
        fail <= 1'b1;
        fail_code <= ERR_MAP_MISS;
        fail_info <= {8'd0, pose_lo};
        state <= IDLE;
      end
      else begin
        case (state)
          IDLE: begin
            if (go) begin
              edge_index <= 16'd0;
              state <= EDGE;
            end
          end

          EDGE: begin
            if (edge_index == num_edges) begin
              finished <= 1'b1;
              state <= IDLE;
            end
            else if (fifo_valid && fifo_age >= 4'd3) begin
              head_i <= fifo_head[15:0];
              head_j <= fifo_head[31:16];
              head_type <= fifo_type;
              state <= HEADER;
            end
          end

          // Edge checks, then pop the header beat
          HEADER: begin
            pose_i <= head_i[7:0];
            pose_j <= head_j[7:0];
            prior <= (head_type == 8'd1);
            if ((head_i >= {7'd0, num_poses}) || (head_type > 8'd1) ||
                ((head_type == 8'd0) && ((head_j >= {7'd0, num_poses}) || (head_i == head_j)))) begin
              fail <= 1'b1;
              fail_code <= ERR_CONFIG;
              fail_info <= edge_index;
              state <= IDLE;
            end
            else begin
              read_valid <= 1'b1;
              read_word <= {1'b1, SRC_FIFO, 4'd0, 8'd0, 3'd7, 13'd0};
              state <= POP;
            end
          end

          POP: begin
            if (read_ready) begin
              read_valid <= 1'b0;
              fifo_age <= 4'd0;
              map_valid_reg <= 1'b1;
              map_addr_reg <= {2'd0, pose_i};
              map_return <= MAP_I;
              state <= MAP_WAIT;
            end
          end

          MAP_WAIT: begin
            if (map_valid)
              state <= map_return;
          end

          // Diagonal words, then the walk of the lower column for the off-diagonal block
          MAP_I: begin
            bank_ii <= map_data[3:0];
            slot_ii <= map_data[10:4];
            if (prior) begin
              pc <= PRIOR_START;
              state <= EXEC;
            end
            else begin
              map_valid_reg <= 1'b1;
              map_addr_reg <= {2'd0, pose_j};
              map_return <= MAP_J;
              state <= MAP_WAIT;
              if (!above) begin
                walk_index <= map_data[20:11];
                walk_left <= map_data[30:21];
              end
            end
          end

          MAP_J: begin
            bank_jj <= map_data[3:0];
            slot_jj <= map_data[10:4];
            found_off <= 1'b0;
            if (above) begin
              walk_index <= map_data[20:11];
              walk_left <= map_data[30:21];
            end
            state <= WALK;
          end

          WALK: begin
            if (walk_left == 10'd0) begin
              pc <= 8'd0;
              state <= EXEC;
            end
            else if (!map_valid_reg && !map_valid) begin
              map_valid_reg <= 1'b1;
              map_addr_reg <= walk_index;
              walk_index <= walk_index + 10'd1;
              walk_left <= walk_left - 10'd1;
              map_return <= CLOSE;
              state <= MAP_WAIT;
            end
          end

          CLOSE: begin
            if (map_data[18:11] == pose_hi) begin
              found_off <= 1'b1;
              bank_off <= map_data[3:0];
              slot_off <= map_data[10:4];
              pc <= 8'd0;
              state <= EXEC;
            end
            else if (map_data[18:11] > pose_hi) begin
              pc <= 8'd0;
              state <= EXEC;
            end
            else begin
              state <= WALK;
            end
          end

          // One table entry at a time
          EXEC: begin
            case (code_op)
              OP_LOAD: begin
                if (!read_valid) begin
                  read_valid <= 1'b1;
                  read_word <= {1'b1, read_src, read_bank, read_addr, code_tag};
                end
                else if (read_ready) begin
                  read_valid <= 1'b0;
                  load_age <= 4'd0;
                  if (read_src == SRC_FIFO)
                    fifo_age <= 4'd0;
                  pc <= pc + 8'd1;
                end
              end

              OP_OPEN: begin
                if (!cond_ok) begin
                  pc <= pc + code_skip;
                end
                else begin
                  open_pc <= pc;
                  op_items <= code_items;
                  group_base <= 3'd0;
                  group_items <= ({1'b0, code_items} < lanes_count) ? code_items : lanes_count[2:0];
                  deal_valid <= 1'b1;
                  pc <= pc + 8'd1;
                end
              end

              OP_RUN: begin
                if (load_age >= 4'd5) begin
                  round_start <= 1'b1;
                  round_neg <= code_a_neg;
                  round_c <= code_c_mode;
                  round_quad <= code_quad;
                  round_keep <= code_keep;
                  wait_count <= 6'd44;
                  state <= ROUND;
                end
              end

              OP_WRITE: begin
                if (!cond_ok) begin
                  pc <= pc + 8'd1;
                end
                else begin
                  result_load <= 1'b1;
                  result_src <= 2'd0;
                  result_word <= code_word;
                  result_write <= (code_at != AT_H_OFF) | found_off;
                  result_target <= ((code_at == AT_RHS_I) || (code_at == AT_RHS_J)) ? TARGET_RHS : TARGET_BANK;
                  result_bank <= read_bank;
                  result_addr <= read_addr;
                  if ((code_at == AT_H_OFF) && !found_off)
                    check_age <= {check_age[1:0], 1'b1};
                  pc <= pc + 8'd1;
                end
              end

              OP_STASH: begin
                if (load_age >= 4'd7) begin
                  result_load <= 1'b1;
                  result_src <= 2'd2;
                  result_write <= 1'b1;
                  result_target <= TARGET_BANK;
                  result_bank <= code_index;
                  result_addr <= 8'd255;
                  pc <= pc + 8'd1;
                end
              end

              default: begin
                wait_count <= 6'd4;
                state <= SETTLE;
              end
            endcase
          end

          // Round in flight; more row groups run the same loads again
          ROUND: begin
            if (wait_count != 6'd0) begin
              wait_count <= wait_count - 6'd1;
            end
            else if (op_items == 3'd6 && next_base < 4'd6) begin
              group_base <= next_base[2:0];
              group_items <= (rows_left < lanes_count) ? rows_left[2:0] : lanes_count[2:0];
              deal_valid <= 1'b1;
              pc <= open_pc + 8'd1;
              state <= EXEC;
            end
            else begin
              pc <= pc + 8'd1;
              state <= EXEC;
            end
          end

          // Edge done once any miss check has settled
          SETTLE: begin
            if (wait_count != 6'd0) begin
              wait_count <= wait_count - 6'd1;
            end
            else begin
              edge_index <= edge_index + 16'd1;
              state <= EDGE;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule
