// ---------------------------------------------------------------------------
// pgo_fma_lane.v : FP32 fused multiply-add lane, five stages
// ---------------------------------------------------------------------------

module pgo_fma_lane (
  input         clk,
  input         scan_en,
  input         enable,
  input         in_valid,
  input  [31:0] a,
  input  [31:0] b,
  input  [31:0] c,
  output        out_valid,
  output [31:0] result
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  wire gclk;

  pgo_clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: decode, exponents, partial products, three CSA levels
  // ---------------------------------------------------------------------------

  wire [7:0] exp_a = a[30:23];
  wire [7:0] exp_b = b[30:23];
  wire [7:0] exp_c = c[30:23];

  wire zero_a = (exp_a == 8'd0);
  wire zero_b = (exp_b == 8'd0);
  wire zero_c = (exp_c == 8'd0);
  wire max_a  = (exp_a == 8'hFF);
  wire max_b  = (exp_b == 8'hFF);
  wire max_c  = (exp_c == 8'hFF);
  wire inf_a  = max_a & (a[22:0] == 23'd0);
  wire inf_b  = max_b & (b[22:0] == 23'd0);
  wire inf_c  = max_c & (c[22:0] == 23'd0);
  wire nan_a  = max_a & ~inf_a;
  wire nan_b  = max_b & ~inf_b;
  wire nan_c  = max_c & ~inf_c;

  wire sign_p = a[31] ^ b[31];
  wire sign_c = c[31];
  wire inf_p  = inf_a | inf_b;
  wire zero_p = zero_a | zero_b;

  // special results
  wire nan_1 = nan_a | nan_b | nan_c | (inf_p & zero_p) | (inf_p & inf_c & (sign_p ^ sign_c));
  wire inf_1 = inf_p | inf_c;
  wire inf_sign_1 = inf_p ? sign_p : sign_c;

  // Significands keep their fraction bits for a zero operand; the product
  // rows are cleared in stage 2 instead, to keep the zero flags off the tree.
  wire [23:0] sig_a = {~zero_a, a[22:0]};
  wire [23:0] sig_b = {~zero_b, b[22:0]};
  wire [23:0] sig_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // addend shift: the addend LSB sits at window bit 50 - shift
  wire [8:0] exp_sum = {1'b0, exp_a} + {1'b0, exp_b};
  wire signed [10:0] shift_raw = $signed({2'd0, exp_sum}) - $signed({3'd0, exp_c}) - 11'sd100;

  // partial products
  wire [47:0] level0 [0:23];
  wire [47:0] level1 [0:15];
  wire [47:0] level2 [0:10];
  wire [47:0] level3 [0:7];

  genvar i;
  generate
    for (i = 0; i < 24; i = i + 1) begin : g_pp
      assign level0[i] = {24'd0, sig_a & {24{sig_b[i]}}} << i;
    end

    // 24 rows to 16
    for (i = 0; i < 8; i = i + 1) begin : g_l1
      assign level1[2*i]   = level0[3*i] ^ level0[3*i+1] ^ level0[3*i+2];
      assign level1[2*i+1] = ((level0[3*i] & level0[3*i+1]) | (level0[3*i] & level0[3*i+2]) | (level0[3*i+1] & level0[3*i+2])) << 1;
    end

    // 16 rows to 11
    for (i = 0; i < 5; i = i + 1) begin : g_l2
      assign level2[2*i]   = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      assign level2[2*i+1] = ((level1[3*i] & level1[3*i+1]) | (level1[3*i] & level1[3*i+2]) | (level1[3*i+1] & level1[3*i+2])) << 1;
    end
    assign level2[10] = level1[15];

    // 11 rows to 8
    for (i = 0; i < 3; i = i + 1) begin : g_l3
      assign level3[2*i]   = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      assign level3[2*i+1] = ((level2[3*i] & level2[3*i+1]) | (level2[3*i] & level2[3*i+2]) | (level2[3*i+1] & level2[3*i+2])) << 1;
    end
    assign level3[6] = level2[9];
    assign level3[7] = level2[10];
  endgenerate

  // rows registered over the bits they can reach
  reg [32:0] s1_row0;
  reg [33:1] s1_row1;
  reg [38:5] s1_row2;
  reg [39:6] s1_row3;
  reg [46:13] s1_row4;
  reg [47:14] s1_row5;
  reg [47:19] s1_row6;
  reg [47:22] s1_row7;
  reg [23:0] s1_sig_c;
  reg signed [10:0] s1_shift_raw;
  reg [7:0]  s1_exp_c;
  reg        s1_zero_p;
  reg        s1_zero_c;
  reg        s1_sub;
  reg        s1_sign_p;
  reg        s1_sign_c;
  reg        s1_both_zero;
  reg        s1_nan;
  reg        s1_inf;
  reg        s1_inf_sign;
  reg        s1_valid;

  always @(posedge gclk) begin
    s1_row0      <= level3[0][32:0];
    s1_row1      <= level3[1][33:1];
    s1_row2      <= level3[2][38:5];
    s1_row3      <= level3[3][39:6];
    s1_row4      <= level3[4][46:13];
    s1_row5      <= level3[5][47:14];
    s1_row6      <= level3[6][47:19];
    s1_row7      <= level3[7][47:22];
    s1_sig_c     <= sig_c;
    s1_shift_raw <= shift_raw;
    s1_exp_c     <= exp_c;
    s1_zero_p    <= zero_p;
    s1_zero_c    <= zero_c;
    s1_sub       <= sign_p ^ sign_c;
    s1_sign_p    <= sign_p;
    s1_sign_c    <= sign_c;
    s1_both_zero <= zero_p & zero_c;
    s1_nan       <= nan_1;
    s1_inf       <= inf_1;
    s1_inf_sign  <= inf_sign_1;
    s1_valid     <= in_valid;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: finish the product tree, align the addend, merge it
  // ---------------------------------------------------------------------------

  wire [47:0] level4 [0:7];
  wire [47:0] level5 [0:5];
  wire [47:0] level6 [0:3];
  wire [47:0] level7 [0:2];
  wire [47:0] level8 [0:1];

  assign level4[0] = {15'd0, s1_row0};
  assign level4[1] = {14'd0, s1_row1, 1'd0};
  assign level4[2] = {9'd0, s1_row2, 5'd0};
  assign level4[3] = {8'd0, s1_row3, 6'd0};
  assign level4[4] = {1'd0, s1_row4, 13'd0};
  assign level4[5] = {s1_row5, 14'd0};
  assign level4[6] = {s1_row6, 19'd0};
  assign level4[7] = {s1_row7, 22'd0};

  generate
    // 8 rows to 6
    for (i = 0; i < 2; i = i + 1) begin : g_l5
      assign level5[2*i]   = level4[3*i] ^ level4[3*i+1] ^ level4[3*i+2];
      assign level5[2*i+1] = ((level4[3*i] & level4[3*i+1]) | (level4[3*i] & level4[3*i+2]) | (level4[3*i+1] & level4[3*i+2])) << 1;
    end
    assign level5[4] = level4[6];
    assign level5[5] = level4[7];

    // 6 rows to 4
    for (i = 0; i < 2; i = i + 1) begin : g_l6
      assign level6[2*i]   = level5[3*i] ^ level5[3*i+1] ^ level5[3*i+2];
      assign level6[2*i+1] = ((level5[3*i] & level5[3*i+1]) | (level5[3*i] & level5[3*i+2]) | (level5[3*i+1] & level5[3*i+2])) << 1;
    end
  endgenerate

  // 4 rows to 3, then 2
  assign level7[0] = level6[0] ^ level6[1] ^ level6[2];
  assign level7[1] = ((level6[0] & level6[1]) | (level6[0] & level6[2]) | (level6[1] & level6[2])) << 1;
  assign level7[2] = level6[3];
  assign level8[0] = level7[0] ^ level7[1] ^ level7[2];
  assign level8[1] = ((level7[0] & level7[1]) | (level7[0] & level7[2]) | (level7[1] & level7[2])) << 1;

  // A product far below the addend leaves the addend at shift 0, two bits
  // above the product, which rounds the same as the true alignment.
  wire shift_low  = s1_shift_raw[10];
  wire shift_high = ~shift_low & (s1_shift_raw > 11'sd74);
  wire use_c_base = s1_zero_p | (~s1_zero_c & shift_low);
  wire [6:0] shift_2 = (use_c_base | shift_low) ? 7'd0 : (shift_high ? 7'd74 : s1_shift_raw[6:0]);

  // biased result exponent when the sum MSB is window bit 74
  wire signed [10:0] base_2 = (use_c_base ? 11'sd0 : s1_shift_raw) + $signed({3'd0, s1_exp_c}) + 11'sd1;

  // addend over 74 window bits and 24 discarded bits
  wire [97:0] addend_field = {s1_sig_c, 74'd0} >> shift_2;
  wire [75:0] addend       = {2'd0, addend_field[97:24]};
  wire        addend_lost  = |addend_field[23:0];

  // Above bit 47 only the addend remains, so the carry row ends at bit 48
  // and the upper part of the stage 3 adder is an incrementer.
  wire [75:0] row_x = {28'd0, level8[0] & {48{~s1_zero_p}}};
  wire [75:0] row_y = {28'd0, level8[1] & {48{~s1_zero_p}}};

  // Subtraction adds the ones' complement and a carry-in of one, less one when
  // addend bits were discarded, so the window holds the truncated difference.
  wire [75:0] row_z = s1_sub ? ~addend : addend;
  wire [75:0] merge_sum   = row_x ^ row_y ^ row_z;
  wire [48:1] merge_carry = (row_x[47:0] & row_y[47:0]) | (row_x[47:0] & row_z[47:0]) | (row_y[47:0] & row_z[47:0]);

  reg [75:0] s2_sum;
  reg [48:1] s2_carry;
  reg        s2_carry_in;
  reg        s2_lost;
  reg signed [10:0] s2_base;
  reg        s2_sub;
  reg        s2_sign_p;
  reg        s2_sign_c;
  reg        s2_both_zero;
  reg        s2_nan;
  reg        s2_inf;
  reg        s2_inf_sign;
  reg        s2_valid;

  always @(posedge gclk) begin
    s2_sum       <= merge_sum;
    s2_carry     <= merge_carry;
    s2_carry_in  <= s1_sub & ~addend_lost;
    s2_lost      <= addend_lost;
    s2_base      <= base_2;
    s2_sub       <= s1_sub;
    s2_sign_p    <= s1_sign_p;
    s2_sign_c    <= s1_sign_c;
    s2_both_zero <= s1_both_zero;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_inf_sign  <= s1_inf_sign;
    s2_valid     <= s1_valid;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry-propagate add, magnitude and sign
  // ---------------------------------------------------------------------------

  // A negative difference only occurs with carry-in one, and then its
  // magnitude is the complement of the sum without carry-in.
  wire [75:0] carry_row = {27'd0, s2_carry, 1'b0};
  wire [75:0] sum_plain = s2_sum + carry_row;
  wire [75:0] sum_plus  = s2_sum + carry_row + 76'd1;
  wire [75:0] total     = s2_carry_in ? sum_plus : sum_plain;
  wire        negative  = s2_sub & total[75];
  wire [74:0] magnitude = negative ? ~sum_plain[74:0] : total[74:0];

  reg [74:0] s3_magnitude;
  reg        s3_lost;
  reg signed [10:0] s3_base;
  reg        s3_sign;
  reg        s3_zero_sign;
  reg        s3_nan;
  reg        s3_inf;
  reg        s3_inf_sign;
  reg        s3_valid;

  always @(posedge gclk) begin
    s3_magnitude <= magnitude;
    s3_lost      <= s2_lost;
    s3_base      <= s2_base;
    s3_sign      <= negative ? s2_sign_c : s2_sign_p;
    s3_zero_sign <= s2_both_zero & s2_sign_p & s2_sign_c;
    s3_nan       <= s2_nan;
    s3_inf       <= s2_inf;
    s3_inf_sign  <= s2_inf_sign;
    s3_valid     <= s2_valid;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: leading zero count and normalization
  // ---------------------------------------------------------------------------

  reg [6:0] lead_zeros;
  integer k;

  always @(*) begin
    lead_zeros = 7'd75;
    for (k = 0; k < 75; k = k + 1) begin
      if (s3_magnitude[k]) begin
        lead_zeros = 7'd74 - k[6:0];
      end
    end
  end

  wire [74:0] normalized = s3_magnitude << lead_zeros;
  wire signed [10:0] exponent_4 = s3_base - $signed({4'd0, lead_zeros});
  wire        zero_4 = (s3_magnitude == 75'd0);

  reg [74:0] s4_normalized;
  reg signed [10:0] s4_exponent;
  reg        s4_lost;
  reg        s4_zero;
  reg        s4_sign;
  reg        s4_zero_sign;
  reg        s4_nan;
  reg        s4_inf;
  reg        s4_inf_sign;
  reg        s4_valid;

  always @(posedge gclk) begin
    s4_normalized <= normalized;
    s4_exponent   <= exponent_4;
    s4_lost       <= s3_lost;
    s4_zero       <= zero_4;
    s4_sign       <= s3_sign;
    s4_zero_sign  <= s3_zero_sign;
    s4_nan        <= s3_nan;
    s4_inf        <= s3_inf;
    s4_inf_sign   <= s3_inf_sign;
    s4_valid      <= s3_valid;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: round to nearest even, flush, overflow, special values
  // ---------------------------------------------------------------------------

  wire        round_bit = s4_normalized[50];
  wire        sticky    = (|s4_normalized[49:0]) | s4_lost;
  wire        increment = round_bit & (sticky | s4_normalized[51]);
  wire [24:0] rounded   = {1'b0, s4_normalized[74:51]} + {24'd0, increment};
  wire        carry_out = rounded[24];
  wire [22:0] fraction  = carry_out ? 23'd0 : rounded[22:0];

  // Tininess is judged after rounding with an unbounded exponent.
  wire flush     = (s4_exponent < 11'sd0) | ((s4_exponent == 11'sd0) & ~carry_out);
  wire overflow  = (s4_exponent > 11'sd254) | ((s4_exponent == 11'sd254) & carry_out);
  wire [7:0] exponent_out = s4_exponent[7:0] + {7'd0, carry_out};

  reg [31:0] final_value;

  always @(*) begin
    if (s4_nan) begin
      final_value = 32'h7FC00000;
    end else if (s4_inf) begin
      final_value = {s4_inf_sign, 31'h7F800000};
    end else if (s4_zero) begin
      final_value = {s4_zero_sign, 31'd0};
    end else if (flush) begin
      final_value = {s4_sign, 31'd0};
    end else if (overflow) begin
      final_value = {s4_sign, 31'h7F800000};
    end else begin
      final_value = {s4_sign, exponent_out, fraction};
    end
  end

  reg [31:0] s5_result;
  reg        s5_valid;

  always @(posedge gclk) begin
    s5_result <= final_value;
    s5_valid  <= s4_valid;
  end

  assign result    = s5_result;
  assign out_valid = s5_valid;

endmodule
