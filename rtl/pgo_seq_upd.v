// ---------------------------------------------------------------------------
// pgo_seq_upd.v : pose update program on the scalar file
// ---------------------------------------------------------------------------

module pgo_seq_upd (
  input             clk,
  input             rst,
  input             kill,

  input             go,
  input      [8:0]  num_poses,
  output reg        finished,
  output reg        fail,
  output reg [15:0] fail_info,

  output     [31:0] read_bus,
  input             read_ready,
  output     [43:0] step_bus,
  output     [16:0] pivot_bus,
  output     [20:0] result_bus,

  input             pivot_done,
  input             pivot_ok
);

  localparam [2:0] KIND_STEP  = 3'd0;
  localparam [2:0] KIND_CHECK = 3'd1;
  localparam [2:0] KIND_RSQRT = 3'd2;
  localparam [2:0] KIND_DIV   = 3'd3;
  localparam [2:0] KIND_END   = 3'd4;

  localparam [2:0] B_ONE  = 3'd3;
  localparam [2:0] B_FILE = 3'd4;
  localparam [2:0] B_ZERO = 3'd5;
  localparam [2:0] C_PZERO = 3'd2;
  localparam [2:0] C_NZERO = 3'd3;
  localparam [2:0] C_FILE  = 3'd4;

  // Scalar file: R 0..8, t 9..11, dtheta 12..14, dt 15..17, R1 rows 18..23. Later values reuse dead
  // entries: s1, g, p at 12..14, u at 15..17, s2, n1, n2 at 6..8 (R row 2 is never read), e0 and e1 at
  // 0..5, the cross-product terms at 12..14 and e2 at 6..8
  function [35:0] step;
    input [4:0] a;
    input       a_neg;
    input [2:0] b_src;
    input [4:0] b;
    input       b_neg;
    input [2:0] c_src;
    input [4:0] c;
    input       c_neg;
    input [4:0] dest;
    input [3:0] gap;
    step = {KIND_STEP, a, a_neg, b_src, b, b_neg, c_src, c, c_neg, dest, gap};
  endfunction

  function [35:0] pivot;
    input [2:0] kind;
    input [4:0] a;
    input [4:0] b;
    input [4:0] dest;
    pivot = {kind, a, 1'b0, 3'd0, b, 1'b0, 3'd0, 5'd0, 1'b0, dest, 4'd0};
  endfunction

  reg  [5:0]  pc;
  reg  [35:0] code;

  always @(*) begin
    case (pc)
      // t += dt
      6'd0:  code = step(5'd15, 1'b0, B_ONE, 5'd0, 1'b0, C_FILE, 5'd9, 1'b0, 5'd9, 4'd0);
      6'd1:  code = step(5'd16, 1'b0, B_ONE, 5'd0, 1'b0, C_FILE, 5'd10, 1'b0, 5'd10, 4'd0);
      6'd2:  code = step(5'd17, 1'b0, B_ONE, 5'd0, 1'b0, C_FILE, 5'd11, 1'b0, 5'd11, 4'd0);

      // R1 rows 0 and 1, pass k = 0
      6'd3:  code = step(5'd0, 1'b0, B_ZERO, 5'd0, 1'b0, C_FILE, 5'd0, 1'b0, 5'd18, 4'd0);
      6'd4:  code = step(5'd0, 1'b0, B_FILE, 5'd14, 1'b1, C_FILE, 5'd1, 1'b0, 5'd19, 4'd0);
      6'd5:  code = step(5'd0, 1'b0, B_FILE, 5'd13, 1'b0, C_FILE, 5'd2, 1'b0, 5'd20, 4'd0);
      6'd6:  code = step(5'd3, 1'b0, B_ZERO, 5'd0, 1'b0, C_FILE, 5'd3, 1'b0, 5'd21, 4'd0);
      6'd7:  code = step(5'd3, 1'b0, B_FILE, 5'd14, 1'b1, C_FILE, 5'd4, 1'b0, 5'd22, 4'd0);
      6'd8:  code = step(5'd3, 1'b0, B_FILE, 5'd13, 1'b0, C_FILE, 5'd5, 1'b0, 5'd23, 4'd0);

      // Pass k = 1
      6'd9:  code = step(5'd1, 1'b0, B_FILE, 5'd14, 1'b0, C_FILE, 5'd18, 1'b0, 5'd18, 4'd0);
      6'd10: code = step(5'd1, 1'b0, B_ZERO, 5'd0, 1'b0, C_FILE, 5'd19, 1'b0, 5'd19, 4'd0);
      6'd11: code = step(5'd1, 1'b0, B_FILE, 5'd12, 1'b1, C_FILE, 5'd20, 1'b0, 5'd20, 4'd0);
      6'd12: code = step(5'd4, 1'b0, B_FILE, 5'd14, 1'b0, C_FILE, 5'd21, 1'b0, 5'd21, 4'd0);
      6'd13: code = step(5'd4, 1'b0, B_ZERO, 5'd0, 1'b0, C_FILE, 5'd22, 1'b0, 5'd22, 4'd0);
      6'd14: code = step(5'd4, 1'b0, B_FILE, 5'd12, 1'b1, C_FILE, 5'd23, 1'b0, 5'd23, 4'd0);

      // Pass k = 2
      6'd15: code = step(5'd2, 1'b0, B_FILE, 5'd13, 1'b1, C_FILE, 5'd18, 1'b0, 5'd18, 4'd0);
      6'd16: code = step(5'd2, 1'b0, B_FILE, 5'd12, 1'b0, C_FILE, 5'd19, 1'b0, 5'd19, 4'd0);
      6'd17: code = step(5'd2, 1'b0, B_ZERO, 5'd0, 1'b0, C_FILE, 5'd20, 1'b0, 5'd20, 4'd0);
      6'd18: code = step(5'd5, 1'b0, B_FILE, 5'd13, 1'b1, C_FILE, 5'd21, 1'b0, 5'd21, 4'd0);
      6'd19: code = step(5'd5, 1'b0, B_FILE, 5'd12, 1'b0, C_FILE, 5'd22, 1'b0, 5'd22, 4'd0);
      6'd20: code = step(5'd5, 1'b0, B_ZERO, 5'd0, 1'b0, C_FILE, 5'd23, 1'b0, 5'd23, 4'd5);

      // s1 = |a|^2 and g = a.b, interleaved
      6'd21: code = step(5'd18, 1'b0, B_FILE, 5'd18, 1'b0, C_PZERO, 5'd0, 1'b0, 5'd12, 4'd0);
      6'd22: code = step(5'd18, 1'b0, B_FILE, 5'd21, 1'b0, C_PZERO, 5'd0, 1'b0, 5'd13, 4'd4);
      6'd23: code = step(5'd19, 1'b0, B_FILE, 5'd19, 1'b0, C_FILE, 5'd12, 1'b0, 5'd12, 4'd0);
      6'd24: code = step(5'd19, 1'b0, B_FILE, 5'd22, 1'b0, C_FILE, 5'd13, 1'b0, 5'd13, 4'd4);
      6'd25: code = step(5'd20, 1'b0, B_FILE, 5'd20, 1'b0, C_FILE, 5'd12, 1'b0, 5'd12, 4'd0);
      6'd26: code = step(5'd20, 1'b0, B_FILE, 5'd23, 1'b0, C_FILE, 5'd13, 1'b0, 5'd13, 4'd6);
      6'd27: code = pivot(KIND_CHECK, 5'd12, 5'd0, 5'd0);
      6'd28: code = pivot(KIND_DIV, 5'd13, 5'd12, 5'd14);

      // u = b - p a, s2 = |u|^2
      6'd29: code = step(5'd14, 1'b1, B_FILE, 5'd18, 1'b0, C_FILE, 5'd21, 1'b0, 5'd15, 4'd0);
      6'd30: code = step(5'd14, 1'b1, B_FILE, 5'd19, 1'b0, C_FILE, 5'd22, 1'b0, 5'd16, 4'd0);
      6'd31: code = step(5'd14, 1'b1, B_FILE, 5'd20, 1'b0, C_FILE, 5'd23, 1'b0, 5'd17, 4'd3);
      6'd32: code = step(5'd15, 1'b0, B_FILE, 5'd15, 1'b0, C_PZERO, 5'd0, 1'b0, 5'd6, 4'd5);
      6'd33: code = step(5'd16, 1'b0, B_FILE, 5'd16, 1'b0, C_FILE, 5'd6, 1'b0, 5'd6, 4'd5);
      6'd34: code = step(5'd17, 1'b0, B_FILE, 5'd17, 1'b0, C_FILE, 5'd6, 1'b0, 5'd6, 4'd6);
      6'd35: code = pivot(KIND_CHECK, 5'd6, 5'd0, 5'd0);
      6'd36: code = pivot(KIND_RSQRT, 5'd12, 5'd0, 5'd7);
      6'd37: code = pivot(KIND_RSQRT, 5'd6, 5'd0, 5'd8);

      // e0 = a n1, e1 = u n2
      6'd38: code = step(5'd18, 1'b0, B_FILE, 5'd7, 1'b0, C_NZERO, 5'd0, 1'b0, 5'd0, 4'd0);
      6'd39: code = step(5'd19, 1'b0, B_FILE, 5'd7, 1'b0, C_NZERO, 5'd0, 1'b0, 5'd1, 4'd0);
      6'd40: code = step(5'd20, 1'b0, B_FILE, 5'd7, 1'b0, C_NZERO, 5'd0, 1'b0, 5'd2, 4'd0);
      6'd41: code = step(5'd15, 1'b0, B_FILE, 5'd8, 1'b0, C_NZERO, 5'd0, 1'b0, 5'd3, 4'd0);
      6'd42: code = step(5'd16, 1'b0, B_FILE, 5'd8, 1'b0, C_NZERO, 5'd0, 1'b0, 5'd4, 4'd0);
      6'd43: code = step(5'd17, 1'b0, B_FILE, 5'd8, 1'b0, C_NZERO, 5'd0, 1'b0, 5'd5, 4'd4);

      // e2 = e0 x e1
      6'd44: code = step(5'd2, 1'b0, B_FILE, 5'd4, 1'b0, C_NZERO, 5'd0, 1'b0, 5'd12, 4'd0);
      6'd45: code = step(5'd0, 1'b0, B_FILE, 5'd5, 1'b0, C_NZERO, 5'd0, 1'b0, 5'd13, 4'd0);
      6'd46: code = step(5'd1, 1'b0, B_FILE, 5'd3, 1'b0, C_NZERO, 5'd0, 1'b0, 5'd14, 4'd3);
      6'd47: code = step(5'd1, 1'b0, B_FILE, 5'd5, 1'b0, C_FILE, 5'd12, 1'b1, 5'd6, 4'd0);
      6'd48: code = step(5'd2, 1'b0, B_FILE, 5'd3, 1'b0, C_FILE, 5'd13, 1'b1, 5'd7, 4'd0);
      6'd49: code = step(5'd0, 1'b0, B_FILE, 5'd4, 1'b0, C_FILE, 5'd14, 1'b1, 5'd8, 4'd7);

      default: code = {KIND_END, 33'd0};
    endcase
  end

  wire [2:0] code_kind = code[35:33];
  wire [4:0] code_a = code[32:28];
  wire       code_a_neg = code[27];
  wire [2:0] code_b_src = code[26:24];
  wire [4:0] code_b = code[23:19];
  wire       code_b_neg = code[18];
  wire [2:0] code_c_src = code[17:15];
  wire [4:0] code_c = code[14:10];
  wire       code_c_neg = code[9];
  wire [4:0] code_dest = code[8:4];
  wire [3:0] code_gap = code[3:0];

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] POSE  = 3'd1;
  localparam [2:0] EXEC  = 3'd2;
  localparam [2:0] GAP   = 3'd3;
  localparam [2:0] CHECK = 3'd4;
  localparam [2:0] ROOT  = 3'd5;
  localparam [2:0] STORE = 3'd6;
  localparam [2:0] SETUP = 3'd7;

  reg  [2:0] state;
  reg  [7:0] pose;
  reg        second;
  reg  [3:0] gap_count;
  reg  [3:0] load_age;

  // Pose word to 0..11 and x to 12..17
  reg        read_valid;

  assign read_bus = {32{read_valid}} & {1'b1, second ? 3'd2 : 3'd1, 4'd0, pose, 3'd3, second ? 2'd1 : 2'd0, 11'd0};

  reg        step_valid;
  reg        pivot_drive;
  reg        pivot_start;
  reg        pivot_to_file;
  reg        result_load;

  // A pivot op also drives the step's file indices, which feed the pivot operands
  assign step_bus = {44{step_valid | pivot_drive}} & {step_valid, 6'b000001, 3'd3, code_a, code_a_neg, code_b_src, 2'd0,
                                                       {1'b0, code_b}, code_b_neg, code_c_src, code_c, code_c_neg, 2'b10, code_dest};
  assign pivot_bus = {17{pivot_drive}} & {1'b0, 3'd0, pivot_start, code_kind == KIND_DIV, 1'b1,
                                           1'b0, 3'd0, pivot_to_file, code_dest};
  assign result_bus = {21{result_load}} & {1'b1, 2'd1, 2'd0, 1'b0, 1'b1, 2'd1, 4'd0, pose};

  always @(posedge clk) begin
    if (rst | kill) begin
      state <= IDLE;
      finished <= 1'b0;
      fail <= 1'b0;
      fail_info <= 16'd0;
      read_valid <= 1'b0;
      step_valid <= 1'b0;
      pivot_drive <= 1'b0;
      pivot_start <= 1'b0;
      pivot_to_file <= 1'b0;
      result_load <= 1'b0;
      load_age <= 4'd15;
    end
    else begin
      finished <= 1'b0;
      fail <= 1'b0;
      step_valid <= 1'b0;
      pivot_start <= 1'b0;
      pivot_to_file <= 1'b0;
      result_load <= 1'b0;
      if (load_age != 4'd15)
        load_age <= load_age + 4'd1;

      case (state)
        IDLE: begin
          if (go) begin
            pose <= 8'd0;
            second <= 1'b0;
            state <= POSE;
          end
        end

        POSE: begin
          if (!read_valid) begin
            read_valid <= 1'b1;
          end
          else if (read_ready) begin
            load_age <= 4'd0;
            if (second) begin
              read_valid <= 1'b0;
              second <= 1'b0;
              pc <= 6'd0;
              state <= EXEC;
            end
            else begin
              second <= 1'b1;
            end
          end
        end

        EXEC: begin
          if (load_age >= 4'd6) begin
            case (code_kind)
              KIND_STEP: begin
                step_valid <= 1'b1;
                gap_count <= code_gap;
                state <= GAP;
              end
              KIND_CHECK, KIND_RSQRT, KIND_DIV: begin
                pivot_drive <= 1'b1;
                state <= SETUP;
              end
              default: begin
                result_load <= 1'b1;
                state <= STORE;
              end
            endcase
          end
        end

        GAP: begin
          if (gap_count == 4'd0) begin
            pc <= pc + 6'd1;
            state <= EXEC;
          end
          else begin
            gap_count <= gap_count - 4'd1;
          end
        end

        // The file entry reaches the pivot operand two cycles after the drive
        SETUP: begin
          if (code_kind == KIND_CHECK) begin
            state <= CHECK;
          end
          else begin
            pivot_start <= 1'b1;
            state <= ROOT;
          end
        end

        CHECK: begin
          pivot_drive <= 1'b0;
          if (!pivot_ok) begin
            fail <= 1'b1;
            fail_info <= {8'd0, pose};
            state <= IDLE;
          end
          else begin
            pc <= pc + 6'd1;
            state <= EXEC;
          end
        end

        ROOT: begin
          if (pivot_done) begin
            pivot_to_file <= 1'b1;
          end
          if (pivot_to_file) begin
            pivot_drive <= 1'b0;
            pc <= pc + 6'd1;
            state <= EXEC;
          end
        end

        STORE: begin
          if ({1'b0, pose} + 9'd1 == num_poses) begin
            finished <= 1'b1;
            state <= IDLE;
          end
          else begin
            pose <= pose + 8'd1;
            state <= POSE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
