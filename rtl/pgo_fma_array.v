// ---------------------------------------------------------------------------
// pgo_fma_array.v : FMA lanes, operand registers and result register
// ---------------------------------------------------------------------------

module pgo_fma_array #(
  parameter LANES = 6
) (
  input          clk,
  input          scan_en,
  input          rst,

  input          opnd_valid,
  input  [383:0] opnd_data,
  input  [15:0]  opnd_tag,

  input          deal_valid,
  input          deal_apply,
  input  [2:0]   deal_row,
  input  [1:0]   deal_op,
  input  [2:0]   deal_items,

  input          round_start,
  input  [2:0]   round_passes,
  input          round_swap,
  input          round_a_neg,
  input  [1:0]   round_c_mode,
  input  [23:0]  round_b_quad,
  input  [3:0]   round_keep,

  input          step_valid,
  input  [5:0]   step_lanes,
  input  [2:0]   step_a_src,
  input  [4:0]   step_a_idx,
  input          step_a_neg,
  input  [2:0]   step_b_src,
  input  [1:0]   step_b_slot,
  input  [5:0]   step_b_idx,
  input          step_b_neg,
  input  [2:0]   step_c_src,
  input  [4:0]   step_c_idx,
  input          step_c_neg,
  input  [1:0]   step_dest,
  input  [4:0]   step_d_idx,

  input          pivot_capture,
  input  [2:0]   pivot_lane,
  input          pivot_start,
  input          pivot_op,
  input          pivot_from_file,
  output         pivot_done,
  output         pivot_operand_ok,
  input          pivot_to_diag,
  input  [2:0]   pivot_diag_idx,
  input          pivot_to_file,
  input  [4:0]   pivot_file_idx,

  input          result_load,
  input  [1:0]   result_src,
  input  [1:0]   result_word,
  input          result_lower,
  input          result_write,
  input  [1:0]   result_target,
  input  [3:0]   result_bank,
  input  [7:0]   result_addr,
  output         result_nonzero,
  output [383:0] result_data,

  output         wb_valid,
  output [1:0]   wb_target,
  output [3:0]   wb_bank,
  output [7:0]   wb_addr,
  output [383:0] wb_data
);

  // Encodings shared with the sequencer
  localparam [2:0] GROUP_A      = 3'd0;
  localparam [2:0] GROUP_C      = 3'd1;
  localparam [2:0] GROUP_B      = 3'd2;
  localparam [2:0] GROUP_FILE   = 3'd3;
  localparam [2:0] GROUP_RESULT = 3'd4;

  localparam [2:0] MODE_NORMAL = 3'd0;
  localparam [2:0] MODE_TRANS  = 3'd1;
  localparam [2:0] MODE_PR     = 3'd2;
  localparam [2:0] MODE_PRT    = 3'd3;
  localparam [2:0] MODE_ROWT   = 3'd4;
  localparam [2:0] MODE_VEE    = 3'd5;
  localparam [2:0] MODE_IDENT  = 3'd6;
  localparam [2:0] MODE_ZERO   = 3'd7;

  localparam [2:0] A_CUR  = 3'd0;
  localparam [2:0] A_LOOP = 3'd1;
  localparam [2:0] A_NEXT = 3'd2;
  localparam [2:0] A_FILE = 3'd3;
  localparam [2:0] A_OWN  = 3'd4;

  localparam [2:0] B_SLOT  = 3'd0;
  localparam [2:0] B_BCAST = 3'd1;
  localparam [2:0] B_PIVOT = 3'd2;
  localparam [2:0] B_ONE   = 3'd3;
  localparam [2:0] B_FILE  = 3'd4;
  localparam [2:0] B_ZERO  = 3'd5;
  localparam [2:0] B_HALF  = 3'd6;

  localparam [2:0] C_NEXT  = 3'd0;
  localparam [2:0] C_LOOP  = 3'd1;
  localparam [2:0] C_PZERO = 3'd2;
  localparam [2:0] C_NZERO = 3'd3;
  localparam [2:0] C_FILE  = 3'd4;

  localparam [2:0] QUAD_LANE  = 3'd3;
  localparam [2:0] QUAD_ZERO  = 3'd4;
  localparam [2:0] QUAD_IDENT = 3'd5;
  localparam [2:0] QUAD_HALF  = 3'd6;
  localparam [2:0] QUAD_SKEW  = 3'd7;

  localparam [1:0] DEST_COLLECT = 2'b01;

  localparam [1:0] CMODE_ZERO = 2'd0;
  localparam [1:0] CMODE_NEXT = 2'd1;

  localparam [1:0] RESULT_FILE    = 2'd1;
  localparam [1:0] RESULT_HOLD    = 2'd2;

  localparam FILE_WORDS = 24;

  localparam [31:0] ONE  = 32'h3F800000;
  localparam [31:0] HALF = 32'h3F000000;
  localparam [31:0] NEG_ZERO = 32'h80000000;

  // Two B slots cover the update stream at six lanes; fewer lanes hold two updates in a round
  localparam B_SLOTS = (LANES == 6) ? 2 : 3;

  genvar l;
  genvar e;

  // ---------------------------------------------------------------------------
  // Operand bus decode
  // ---------------------------------------------------------------------------

  wire [2:0] tag_group = opnd_tag[15:13];
  wire [1:0] tag_word  = opnd_tag[12:11];
  wire [1:0] tag_op    = opnd_tag[10:9];
  wire       tag_fifo  = opnd_tag[8];
  wire [2:0] tag_mode  = opnd_tag[7:5];
  wire [1:0] tag_part  = opnd_tag[7:6];
  wire       tag_neg   = opnd_tag[4];
  wire [3:0] tag_quad  = opnd_tag[3:0];

  // A FIFO beat is repeated into all three parts; the part enables pick one
  wire [383:0] load_word = tag_fifo ? {opnd_data[127:0], opnd_data[127:0], opnd_data[127:0]} : opnd_data;

  wire [31:0] load_elem [0:11];

  generate
    for (e = 0; e < 12; e = e + 1) begin : g_load_elem
      assign load_elem[e] = load_word[32*e+31:32*e];
    end
  endgenerate

  wire load_a      = opnd_valid & (tag_group == GROUP_A);
  wire load_c      = opnd_valid & (tag_group == GROUP_C);
  wire load_b      = opnd_valid & (tag_group == GROUP_B);
  wire load_file   = opnd_valid & (tag_group == GROUP_FILE);
  wire load_result = opnd_valid & (tag_group == GROUP_RESULT);

  // ---------------------------------------------------------------------------
  // Dealing
  // ---------------------------------------------------------------------------

  wire [2:0] next_row [0:LANES-1];
  reg [1:0] next_op [0:LANES-1];
  reg       next_active [0:LANES-1];
  wire [2:0] cur_row [0:LANES-1];
  reg [1:0] cur_op [0:LANES-1];
  reg       cur_active [0:LANES-1];

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_deal

      always @(posedge clk) begin
        if (rst) begin
          next_active[l] <= 1'b0;
          cur_active[l] <= 1'b0;
        end
        else begin
          if (deal_valid)
            next_active[l] <= (l < deal_items);
          if (round_start | deal_apply)
            cur_active[l] <= next_active[l];
        end
      end

      // Lane l always works on row l at six lanes
      if (LANES == 6) begin : g_fixed
        always @(posedge clk) begin
          if (deal_valid)
            next_op[l] <= deal_op;
          if (round_start | deal_apply)
            cur_op[l] <= next_op[l];
        end

        assign next_row[l] = l;
        assign cur_row[l] = l;
      end
      else begin : g_dealt
        wire [3:0] row_sum = {1'b0, deal_row} + l;
        wire       row_wrap = (row_sum >= 4'd6);
        wire [1:0] op_step = (deal_op == B_SLOTS - 1) ? 2'd0 : deal_op + 2'd1;
        reg  [2:0] next_row_reg;
        reg [2:0] cur_row_reg;

        always @(posedge clk) begin
          if (deal_valid) begin
            next_row_reg <= row_wrap ? row_sum[2:0] - 3'd6 : row_sum[2:0];
            next_op[l] <= row_wrap ? op_step : deal_op;
          end
          if (round_start | deal_apply) begin
            cur_row_reg <= next_row_reg;
            cur_op[l] <= next_op[l];
          end
        end

        assign next_row[l] = next_row_reg;
        assign cur_row[l] = cur_row_reg;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // A and C row registers
  // ---------------------------------------------------------------------------

  wire [31:0] a_next [0:LANES-1][0:5];
  wire [31:0] a_cur [0:LANES-1][0:5];
  wire [31:0] c_next [0:LANES-1][0:5];
  wire [31:0] lane_result [0:LANES-1];
  wire        lane_out_valid [0:LANES-1];

  wire        swap_now;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_rows
      wire [2:0] r = next_row[l];
      wire       row_high = (r >= 3'd3);
      wire       lane_hit_a = load_a & next_active[l] & (tag_op == next_op[l]);
      wire       lane_hit_c = load_c & next_active[l] & (tag_op == next_op[l]);

      for (e = 0; e < 6; e = e + 1) begin : g_elem
        localparam [0:0] K_HIGH = (e >= 3);
        localparam K_MOD3 = e % 3;

        // Mode data
        wire [2:0] row_mod3 = row_high ? r - 3'd3 : r;
        wire       same_half = (row_high == K_HIGH);
        wire [31:0] data_normal = load_elem[6 * r[0] + e];
        wire [31:0] data_trans = load_elem[6 * (e % 2) + r];
        wire [31:0] data_pr = same_half ? load_elem[3 * row_mod3 + K_MOD3] : 32'd0;
        wire [31:0] data_prt = same_half ? load_elem[3 * K_MOD3 + row_mod3] : 32'd0;
        wire [31:0] data_rowt = K_HIGH ? load_elem[9 + K_MOD3] : 32'd0;
        wire [31:0] data_vee = (e == 0) ? load_elem[1] : ((e == 1) ? load_elem[2] : load_elem[6]);
        wire [31:0] data_ident = (r == e) ? ONE : 32'd0;

        reg  [31:0] data_mode;
        reg         elem_hit;

        always @(*) begin
          case (tag_mode)
            MODE_NORMAL: begin
              data_mode = data_normal;
              elem_hit = (r[2:1] == tag_word);
            end
            MODE_TRANS: begin
              data_mode = data_trans;
              elem_hit = (e / 2 == {30'd0, tag_word});
            end
            MODE_PR: begin
              data_mode = data_pr;
              elem_hit = 1'b1;
            end
            MODE_PRT: begin
              data_mode = data_prt;
              elem_hit = 1'b1;
            end
            MODE_ROWT: begin
              data_mode = data_rowt;
              elem_hit = 1'b1;
            end
            MODE_VEE: begin
              data_mode = data_vee;
              elem_hit = ((tag_word == 2'd1) && (e == 0)) || ((tag_word == 2'd0) && (e == 1 || e == 2));
            end
            MODE_IDENT: begin
              data_mode = data_ident;
              elem_hit = 1'b1;
            end
            MODE_ZERO: begin
              data_mode = 32'd0;
              elem_hit = 1'b1;
            end
            default: begin
              data_mode = 32'd0;
              elem_hit = 1'b0;
            end
          endcase
        end

        wire        quad_hit = tag_quad[{row_high, K_HIGH}];
        wire [31:0] data_signed = {data_mode[31] ^ tag_neg, data_mode[30:0]};

        // A next
        wire a_next_en = lane_hit_a & quad_hit & elem_hit;
        wire a_next_clk;

        pgo_clock_gate u_a_next_gate (
          .clk     (clk),
          .en      (a_next_en),
          .scan_en (scan_en),
          .gclk    (a_next_clk)
        );

        reg [31:0] a_next_reg;

        always @(posedge a_next_clk) begin
          a_next_reg <= data_signed;
        end

        assign a_next[l][e] = a_next_reg;

        // C next
        wire c_next_en = lane_hit_c & quad_hit & elem_hit;
        wire c_next_clk;

        pgo_clock_gate u_c_next_gate (
          .clk     (clk),
          .en      (c_next_en),
          .scan_en (scan_en),
          .gclk    (c_next_clk)
        );

        reg [31:0] c_next_reg;

        always @(posedge c_next_clk) begin
          c_next_reg <= data_signed;
        end

        assign c_next[l][e] = c_next_reg;

        // A current, copied at a round start
        wire a_cur_clk;

        pgo_clock_gate u_a_cur_gate (
          .clk     (clk),
          .en      (swap_now),
          .scan_en (scan_en),
          .gclk    (a_cur_clk)
        );

        reg [31:0] a_cur_reg;

        always @(posedge a_cur_clk) begin
          a_cur_reg <= a_next[l][e];
        end

        assign a_cur[l][e] = a_cur_reg;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // B slots
  // ---------------------------------------------------------------------------

  wire [31:0] b_slot [0:B_SLOTS-1][0:35];

  genvar s;
  genvar w;
  genvar p;

  generate
    for (s = 0; s < B_SLOTS; s = s + 1) begin : g_slot
      for (w = 0; w < 3; w = w + 1) begin : g_word
        for (p = 0; p < 3; p = p + 1) begin : g_part
          wire part_en = load_b & (tag_op == s) & (tag_word == w) & (~tag_fifo | (tag_part == p));
          wire part_clk;

          pgo_clock_gate u_part_gate (
            .clk     (clk),
            .en      (part_en),
            .scan_en (scan_en),
            .gclk    (part_clk)
          );

          for (e = 0; e < 4; e = e + 1) begin : g_elem
            reg [31:0] slot_reg;

            always @(posedge part_clk) begin
              slot_reg <= load_elem[4 * p + e];
            end

            assign b_slot[s][12 * w + 4 * p + e] = slot_reg;
          end
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Collector and scalar file
  // ---------------------------------------------------------------------------

  wire [31:0] collect [0:35];
  wire [31:0] file [0:FILE_WORDS-1];
  wire [31:0] pivot_result;

  // ---------------------------------------------------------------------------
  // Round counter
  // ---------------------------------------------------------------------------

  reg        round_active;
  reg  [2:0] round_k;
  reg  [2:0] round_j;
  reg  [2:0] round_last_k;
  reg        round_neg;
  reg  [1:0] round_c;
  reg [23:0] round_quad;
  reg  [3:0] round_mask;
  reg        round_swap_pending;

  // The copy lands after the last issue of the previous round
  assign swap_now = round_swap_pending;

  wire round_end = round_active & (round_j == 3'd5) & (round_k == round_last_k);

  always @(posedge clk) begin
    if (rst) begin
      round_active <= 1'b0;
      round_swap_pending <= 1'b0;
    end
    else begin
      if (round_start)
        round_active <= 1'b1;
      else if (round_end)
        round_active <= 1'b0;
      round_swap_pending <= round_start & round_swap;
    end
  end

  always @(posedge clk) begin
    if (round_start) begin
      round_k <= 3'd0;
      round_j <= 3'd0;
      round_last_k <= round_passes - 3'd1;
      round_neg <= round_a_neg;
      round_c <= round_c_mode;
      round_quad <= round_b_quad;
      round_mask <= round_keep;
    end
    else if (round_active) begin
      if (round_j == 3'd5) begin
        round_j <= 3'd0;
        round_k <= round_k + 3'd1;
      end
      else begin
        round_j <= round_j + 3'd1;
      end
    end
  end

  // B quadrant of the current pass and element
  wire       k_high = (round_k >= 3'd3);
  wire       j_high = (round_j >= 3'd3);
  wire [2:0] k_mod3 = k_high ? round_k - 3'd3 : round_k;
  wire [2:0] j_mod3 = j_high ? round_j - 3'd3 : round_j;
  wire [5:0] quad_cfg = round_quad[6 * {k_high, j_high} +: 6];
  wire [2:0] quad_src = quad_cfg[2:0];
  wire [1:0] quad_form = quad_cfg[4:3];
  wire       quad_neg = quad_cfg[5];
  wire       diagonal = (round_k == round_j);

  reg  [5:0] form_idx;

  always @(*) begin
    case (quad_form)
      2'd0: form_idx = 6'd6 * {3'd0, round_k} + {3'd0, round_j};
      2'd1: form_idx = 6'd6 * {3'd0, round_j} + {3'd0, round_k};
      2'd2: form_idx = 6'd3 * {3'd0, k_mod3} + {3'd0, j_mod3};
      default: form_idx = 6'd3 * {3'd0, j_mod3} + {3'd0, k_mod3};
    endcase
  end

  // Skew of u held at elements 3..5: row k - 3, column j
  reg  [5:0] skew_idx;
  reg        skew_neg;
  reg        skew_zero;

  always @(*) begin
    skew_idx = 6'd3;
    skew_neg = 1'b0;
    skew_zero = 1'b0;
    case ({k_mod3[1:0], j_mod3[1:0]})
      4'b0001: begin
        skew_idx = 6'd5;
        skew_neg = 1'b1;
      end
      4'b0010: skew_idx = 6'd4;
      4'b0100: skew_idx = 6'd5;
      4'b0110: begin
        skew_idx = 6'd3;
        skew_neg = 1'b1;
      end
      4'b1000: begin
        skew_idx = 6'd4;
        skew_neg = 1'b1;
      end
      4'b1001: skew_idx = 6'd3;
      default: skew_zero = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Issue stage P: one control set a cycle from the round or a step
  // ---------------------------------------------------------------------------

  reg        p_valid [0:LANES-1];
  reg  [1:0] p_lane_slot [0:LANES-1];
  reg  [2:0] p_lane_row [0:LANES-1];
  reg  [2:0] p_a_src;
  reg  [4:0] p_a_idx;
  reg        p_a_neg;
  reg  [2:0] p_b_src;
  reg  [1:0] p_b_slot;
  reg  [5:0] p_b_idx;
  reg        p_b_neg;
  reg  [2:0] p_c_src;
  reg  [4:0] p_c_idx;
  reg        p_c_neg;
  reg  [1:0] p_dest;
  reg  [4:0] p_d_idx;
  reg  [3:0] p_keep;

  reg  [2:0] b_src_round;
  reg  [1:0] b_slot_round;
  reg  [5:0] b_idx_round;
  reg        b_neg_round;

  always @(*) begin
    b_slot_round = 2'd3;
    b_idx_round = form_idx;
    b_neg_round = quad_neg;
    case (quad_src)
      QUAD_ZERO: b_src_round = B_ZERO;
      QUAD_IDENT: b_src_round = diagonal ? B_ONE : B_ZERO;
      QUAD_HALF: b_src_round = diagonal ? (k_high ? B_ONE : B_HALF) : B_ZERO;
      QUAD_SKEW: begin
        b_src_round = skew_zero ? B_ZERO : B_SLOT;
        b_idx_round = skew_idx;
        b_neg_round = quad_neg ^ skew_neg;
      end
      QUAD_LANE: b_src_round = B_SLOT;
      default: begin
        b_src_round = B_SLOT;
        b_slot_round = quad_src[1:0];
      end
    endcase
  end

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_p_lane
      always @(posedge clk) begin
        if (rst)
          p_valid[l] <= 1'b0;
        else if (round_active)
          p_valid[l] <= cur_active[l];
        else
          p_valid[l] <= step_valid & step_lanes[l];
      end

      always @(posedge clk) begin
        p_lane_slot[l] <= cur_op[l];
        p_lane_row[l] <= cur_row[l];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (round_active) begin
      p_a_src <= A_CUR;
      p_a_idx <= {2'd0, round_k};
      p_a_neg <= round_neg;
      p_b_src <= b_src_round;
      p_b_slot <= b_slot_round;
      p_b_idx <= b_idx_round;
      p_b_neg <= b_neg_round;
      p_c_src <= (round_k != 3'd0) ? C_LOOP : ((round_c == CMODE_ZERO) ? C_PZERO : ((round_c == CMODE_NEXT) ? C_NEXT : C_LOOP));
      p_c_idx <= {2'd0, round_j};
      p_c_neg <= 1'b0;
      p_dest <= (round_k == round_last_k) ? DEST_COLLECT : 2'b00;
      p_d_idx <= {2'd0, round_j};
      p_keep <= round_mask;
    end
    else begin
      p_a_src <= step_a_src;
      p_a_idx <= step_a_idx;
      p_a_neg <= step_a_neg;
      p_b_src <= step_b_src;
      p_b_slot <= step_b_slot;
      p_b_idx <= step_b_idx;
      p_b_neg <= step_b_neg;
      p_c_src <= step_c_src;
      p_c_idx <= step_c_idx;
      p_c_neg <= step_c_neg;
      p_dest <= step_valid ? step_dest : 2'b00;
      p_d_idx <= step_d_idx;
      p_keep <= 4'b1111;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue stage Q: operand selects into the lanes
  // ---------------------------------------------------------------------------

  // Shared element selects
  wire [31:0] slot_value [0:B_SLOTS-1];

  generate
    for (s = 0; s < B_SLOTS; s = s + 1) begin : g_slot_read
      assign slot_value[s] = b_slot[s][p_b_idx];
    end
  endgenerate

  wire [31:0] bcast_value = collect[p_b_idx];
  wire [31:0] file_a = file[p_a_idx];
  wire [31:0] file_b = file[p_b_idx[4:0]];
  wire [31:0] file_c = file[p_c_idx];

  wire [31:0] loop_value [0:LANES-1];
  wire [31:0] own_row [0:LANES-1][0:5];

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      wire [1:0] slot_pick = (p_b_slot == 2'd3) ? p_lane_slot[l] : p_b_slot;

      reg  [31:0] a_pick;
      reg  [31:0] b_pick;
      reg  [31:0] c_pick;

      always @(*) begin
        case (p_a_src)
          A_CUR: a_pick = a_cur[l][p_a_idx[2:0]];
          A_LOOP: a_pick = lane_result[l];
          A_NEXT: a_pick = c_next[l][p_a_idx[2:0]];
          A_OWN: a_pick = own_row[l][p_a_idx[2:0]];
          A_FILE: a_pick = file_a;
          default: a_pick = 32'd0;
        endcase
      end

      always @(*) begin
        case (p_b_src)
          B_SLOT: b_pick = slot_value[slot_pick];
          B_BCAST: b_pick = bcast_value;
          B_PIVOT: b_pick = pivot_result;
          B_ONE: b_pick = ONE;
          B_FILE: b_pick = file_b;
          B_HALF: b_pick = HALF;
          default: b_pick = 32'd0;
        endcase
      end

      always @(*) begin
        case (p_c_src)
          C_NEXT: c_pick = c_next[l][p_c_idx[2:0]];
          C_LOOP: c_pick = lane_result[l];
          C_PZERO: c_pick = 32'd0;
          C_NZERO: c_pick = NEG_ZERO;
          C_FILE: c_pick = file_c;
          default: c_pick = 32'd0;
        endcase
      end

      // Operand registers; the lane's first stage has no room for the selects
      reg        op_valid;
      reg [31:0] op_a;
      reg [31:0] op_b;
      reg [31:0] op_c;
      wire       op_clk;

      always @(posedge clk) begin
        if (rst)
          op_valid <= 1'b0;
        else
          op_valid <= p_valid[l];
      end

      pgo_clock_gate u_op_gate (
        .clk     (clk),
        .en      (p_valid[l]),
        .scan_en (scan_en),
        .gclk    (op_clk)
      );

      always @(posedge op_clk) begin
        op_a <= {a_pick[31] ^ p_a_neg, a_pick[30:0]};
        op_b <= {b_pick[31] ^ p_b_neg, b_pick[30:0]};
        op_c <= {c_pick[31] ^ p_c_neg, c_pick[30:0]};
      end

      // Lane clock runs while anything is in its pipeline, and through reset to flush the valids
      reg [4:0] in_flight;

      always @(posedge clk) begin
        if (rst)
          in_flight <= 5'd0;
        else
          in_flight <= {in_flight[3:0], op_valid};
      end

      pgo_fma_lane u_lane (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (rst | op_valid | (|in_flight)),
        .in_valid  (op_valid),
        .a         (op_a),
        .b         (op_b),
        .c         (op_c),
        .out_valid (lane_out_valid[l]),
        .result    (lane_result[l])
      );

      // Loop register
      reg  [31:0] loop_reg;
      wire        loop_clk;

      pgo_clock_gate u_loop_gate (
        .clk     (clk),
        .en      (lane_out_valid[l]),
        .scan_en (scan_en),
        .gclk    (loop_clk)
      );

      always @(posedge loop_clk) begin
        loop_reg <= lane_result[l];
      end

      assign loop_value[l] = loop_reg;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Result write delay line, aligned with the lane outputs
  // ---------------------------------------------------------------------------

  reg [LANES-1:0] delay_valid [0:5];
  reg [3*LANES-1:0] delay_row [0:5];
  reg [1:0]       delay_dest [0:5];
  reg [4:0]       delay_idx [0:5];
  reg [3:0]       delay_keep [0:5];

  wire [LANES-1:0] p_valid_bus;
  wire [3*LANES-1:0] p_row_bus;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_bus
      assign p_valid_bus[l] = p_valid[l];
      assign p_row_bus[3*l+2:3*l] = p_lane_row[l];
    end
  endgenerate

  integer d;

  always @(posedge clk) begin
    if (rst) begin
      for (d = 0; d < 6; d = d + 1)
        delay_valid[d] <= {LANES{1'b0}};
    end
    else begin
      delay_valid[0] <= p_valid_bus;
      for (d = 1; d < 6; d = d + 1)
        delay_valid[d] <= delay_valid[d-1];
    end
  end

  always @(posedge clk) begin
    delay_row[0] <= p_row_bus;
    delay_dest[0] <= p_dest;
    delay_idx[0] <= p_d_idx;
    delay_keep[0] <= p_keep;
    for (d = 1; d < 6; d = d + 1) begin
      delay_row[d] <= delay_row[d-1];
      delay_dest[d] <= delay_dest[d-1];
      delay_idx[d] <= delay_idx[d-1];
      delay_keep[d] <= delay_keep[d-1];
    end
  end

  wire [LANES-1:0] out_valid_bus = delay_valid[5];
  wire [1:0]       out_dest = delay_dest[5];
  wire [4:0]       out_idx = delay_idx[5];
  wire [3:0]       out_keep = delay_keep[5];

  // ---------------------------------------------------------------------------
  // Collector
  // ---------------------------------------------------------------------------

  wire out_high_j = (out_idx[2:0] >= 3'd3);

  genvar r;

  generate
    for (r = 0; r < 6; r = r + 1) begin : g_collect_row
      localparam R_HIGH = (r >= 3);

      // Lane holding row r; lane r itself at six lanes
      reg        row_hit;
      reg [31:0] row_value;

      if (LANES == 6) begin : g_fixed_row
        always @(*) begin
          row_hit = out_valid_bus[r];
          row_value = lane_result[r];
        end
      end
      else begin : g_dealt_row
        integer m;

        always @(*) begin
          row_hit = 1'b0;
          row_value = lane_result[0];
          for (m = 0; m < LANES; m = m + 1) begin
            if (out_valid_bus[m] && delay_row[5][3*m+2 -: 3] == r) begin
              row_hit = 1'b1;
              row_value = lane_result[m];
            end
          end
        end
      end

      wire row_write = row_hit & out_dest[0] & out_keep[{R_HIGH, out_high_j}];

      for (e = 0; e < 6; e = e + 1) begin : g_collect_elem
        wire diag_write = pivot_to_diag & (pivot_diag_idx == r) & (r == e);
        wire elem_write = row_write & (out_idx[2:0] == e);
        wire elem_clk;

        pgo_clock_gate u_collect_gate (
          .clk     (clk),
          .en      (elem_write | diag_write),
          .scan_en (scan_en),
          .gclk    (elem_clk)
        );

        reg [31:0] collect_reg;

        always @(posedge elem_clk) begin
          collect_reg <= diag_write ? pivot_result : row_value;
        end

        assign collect[6 * r + e] = collect_reg;
      end
    end
  endgenerate

  // Own row of each lane for the triangular steps
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_own
      for (e = 0; e < 6; e = e + 1) begin : g_elem
        assign own_row[l][e] = collect[6 * cur_row[l] + e];
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Scalar file
  // ---------------------------------------------------------------------------

  wire [31:0] file_result = pivot_to_file ? pivot_result : lane_result[0];

  generate
    for (e = 0; e < FILE_WORDS; e = e + 1) begin : g_file
      wire from_load = load_file & ({30'd0, tag_word} == e / 12);
      wire from_lane = out_valid_bus[0] & out_dest[1] & (out_idx == e);
      wire from_pivot = pivot_to_file & (pivot_file_idx == e);
      wire file_clk;

      pgo_clock_gate u_file_gate (
        .clk     (clk),
        .en      (from_load | from_lane | from_pivot),
        .scan_en (scan_en),
        .gclk    (file_clk)
      );

      reg [31:0] file_reg;

      always @(posedge file_clk) begin
        file_reg <= from_load ? load_elem[e % 12] : file_result;
      end

      assign file[e] = file_reg;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Pivot unit
  // ---------------------------------------------------------------------------

  reg  [31:0] pivot_operand;
  wire        pivot_operand_clk;

  // Captured from the loop register of the lane holding the pivot row
  pgo_clock_gate u_pivot_operand_gate (
    .clk     (clk),
    .en      (pivot_capture),
    .scan_en (scan_en),
    .gclk    (pivot_operand_clk)
  );

  always @(posedge pivot_operand_clk) begin
    pivot_operand <= loop_value[pivot_lane];
  end

  // File operands come through the step's a and b read ports
  wire [31:0] pivot_a = pivot_from_file ? file_a : pivot_operand;
  wire [31:0] pivot_b = file_b;

  assign pivot_operand_ok = ~pivot_a[31] & (pivot_a[30:23] != 8'd0) & (pivot_a[30:23] != 8'hFF);

  pgo_pivot u_pivot (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .start   (pivot_start),
    .op      (pivot_op),
    .a       (pivot_a),
    .b       (pivot_b),
    .busy    (),
    .done    (pivot_done),
    .result  (pivot_result)
  );

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  wire [383:0] result_reg;
  reg          result_valid;
  reg          result_check;
  reg  [1:0]   result_target_reg;
  reg  [3:0]   result_bank_reg;
  reg  [7:0]   result_addr_reg;

  // Collector word, with the part above the diagonal forced to +0 for a factored diagonal block
  wire [383:0] collect_word [0:2];
  wire [383:0] lower_mask [0:2];

  generate
    for (w = 0; w < 3; w = w + 1) begin : g_collect_word
      for (e = 0; e < 12; e = e + 1) begin : g_elem
        localparam ROW = 2 * w + e / 6;
        localparam COL = e % 6;

        assign collect_word[w][32*e+31:32*e] = collect[12 * w + e];
        assign lower_mask[w][32*e+31:32*e] = (COL > ROW) ? 32'd0 : 32'hFFFFFFFF;
      end
    end
  endgenerate

  wire [383:0] file_word;

  generate
    for (e = 0; e < 12; e = e + 1) begin : g_file_word
      assign file_word[32*e+31:32*e] = file[e];
    end
  endgenerate

  wire [383:0] picked_word = (result_src == RESULT_FILE) ? file_word : ((result_src == RESULT_HOLD) ? result_reg : collect_word[result_word]);
  wire [383:0] result_next = result_lower ? (picked_word & lower_mask[result_word]) : picked_word;

  generate
    for (p = 0; p < 3; p = p + 1) begin : g_result_part
      wire part_load = load_result & (~tag_fifo | (tag_word == p));
      wire part_clk;

      pgo_clock_gate u_result_gate (
        .clk     (clk),
        .en      (result_load | part_load),
        .scan_en (scan_en),
        .gclk    (part_clk)
      );

      reg [127:0] part_reg;

      always @(posedge part_clk) begin
        if (result_load)
          part_reg <= result_next[128*p+127:128*p];
        else
          part_reg <= load_word[128*p+127:128*p];
      end

      assign result_reg[128*p+127:128*p] = part_reg;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_check <= 1'b0;
    end
    else begin
      result_valid <= result_load & result_write;
      result_check <= result_load & ~result_write;
    end
  end

  always @(posedge clk) begin
    if (result_load) begin
      result_target_reg <= result_target;
      result_bank_reg <= result_bank;
      result_addr_reg <= result_addr;
    end
  end

  // Dropped write of a block the map lacks: any bit but a sign bit set is a miss
  reg  nonzero_reg;
  wire [11:0] elem_nonzero;

  generate
    for (e = 0; e < 12; e = e + 1) begin : g_nonzero
      assign elem_nonzero[e] = |result_reg[32*e+30:32*e];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      nonzero_reg <= 1'b0;
    else
      nonzero_reg <= result_check & (|elem_nonzero);
  end

  assign result_nonzero = nonzero_reg;
  assign result_data = result_reg;

  assign wb_valid = result_valid;
  assign wb_target = result_target_reg;
  assign wb_bank = result_bank_reg;
  assign wb_addr = result_addr_reg;
  assign wb_data = result_reg;

endmodule
