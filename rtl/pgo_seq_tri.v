// ---------------------------------------------------------------------------
// pgo_seq_tri.v : triangular step engine for factor and solves
// ---------------------------------------------------------------------------

module pgo_seq_tri #(
  parameter LANES = 6
) (
  input             clk,
  input             rst,
  input             kill,

  input             go,
  input      [1:0]  mode,
  input      [2:0]  x_src,
  input      [3:0]  x_bank,
  input      [7:0]  x_addr,
  input      [1:0]  lkk_slot,
  output reg        finished,
  output reg        pivot_fail,

  output     [31:0] read_bus,
  input             read_ready,
  output     [9:0]  deal_bus,
  output     [43:0] step_bus,
  output     [16:0] pivot_bus,

  input             pivot_done,
  input             pivot_ok
);

  localparam [1:0] MODE_DIAG = 2'd0;
  localparam [1:0] MODE_BACKWARD = 2'd3;

  localparam [2:0] A_LOOP = 3'd1;
  localparam [2:0] A_NEXT = 3'd2;
  localparam [2:0] A_OWN = 3'd4;
  localparam [2:0] B_SLOT = 3'd0;
  localparam [2:0] B_BCAST = 3'd1;
  localparam [2:0] B_PIVOT = 3'd2;
  localparam [2:0] B_ONE = 3'd3;
  localparam [2:0] C_NEXT = 3'd0;
  localparam [2:0] C_LOOP = 3'd1;
  localparam [2:0] C_NZERO = 3'd3;

  localparam [1:0] DEST_ROW = 2'b01;

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] GROUP = 4'd1;
  localparam [3:0] LOAD = 4'd2;
  localparam [3:0] SETTLE = 4'd3;
  localparam [3:0] COLUMN = 4'd4;
  localparam [3:0] CHAIN = 4'd5;
  localparam [3:0] HOLD = 4'd6;
  localparam [3:0] CAPTURE = 4'd7;
  localparam [3:0] CHECK = 4'd8;
  localparam [3:0] ROOT = 4'd9;
  localparam [3:0] MULTIPLY = 4'd10;
  localparam [3:0] NEXT = 4'd11;

  reg  [3:0] state;
  reg  [3:0] after_hold;
  reg  [2:0] hold_count;
  reg  [1:0] run_mode;
  reg  [2:0] run_src;
  reg  [3:0] run_bank;
  reg  [7:0] run_addr;
  reg  [1:0] run_slot;
  reg  [2:0] group_base;
  reg  [2:0] group_items;
  reg  [1:0] load_word;
  reg  [2:0] col;
  reg  [2:0] m;
  reg        chain_first;

  wire vector = run_mode[1];
  wire backward = (run_mode == MODE_BACKWARD);
  wire diag_mode = (run_mode == MODE_DIAG);

  // Group of rows for this pass over the lanes
  wire [3:0] group_end = {1'b0, group_base} + {1'b0, group_items};
  wire [3:0] col_wide = {1'b0, col};
  wire       pivot_here = diag_mode & ({1'b0, col} >= {1'b0, group_base}) & ({1'b0, col} < group_end);
  wire       column_empty = diag_mode & ({1'b0, col} >= group_end);

  // Chain range: m = 0..col-1, or col+1..5 going backward
  wire       chain_none = backward ? (col == 3'd5) : (col == 3'd0);
  wire [2:0] chain_first_m = backward ? col + 3'd1 : 3'd0;
  wire       chain_last = backward ? (m == 3'd5) : (m == col - 3'd1);
  wire [2:0] last_col = backward ? 3'd0 : 3'd5;

  // Lane masks
  reg  [5:0] chain_lanes;
  reg  [5:0] mul_lanes;
  integer    l;

  always @(*) begin
    for (l = 0; l < 6; l = l + 1) begin
      if (vector) begin
        chain_lanes[l] = (l == 0);
        mul_lanes[l] = (l == 0);
      end
      else if (diag_mode) begin
        chain_lanes[l] = (l < group_items) && ({1'b0, group_base} + l[3:0] >= col_wide);
        mul_lanes[l] = (l < group_items) && ({1'b0, group_base} + l[3:0] > col_wide);
      end
      else begin
        chain_lanes[l] = (l < group_items);
        mul_lanes[l] = (l < group_items);
      end
    end
  end

  // Read request
  reg        read_valid;
  reg  [2:0] read_src;
  reg  [7:0] read_addr;
  reg  [1:0] read_word;

  assign read_bus = {32{read_valid}} & {1'b1, read_src, run_bank, read_addr, 3'd1, read_word, 2'd0, 1'b0, 3'd0, 1'b0, 4'b1111};

  // Array commands
  reg        deal_valid;
  reg        deal_apply;
  reg        step_valid;
  reg  [5:0] step_lanes;
  reg  [2:0] step_a_src;
  reg  [2:0] step_a_idx;
  reg        step_a_neg;
  reg  [2:0] step_b_src;
  reg  [5:0] step_b_idx;
  reg  [2:0] step_c_src;
  reg  [2:0] step_c_idx;
  reg  [1:0] step_dest;
  reg        pivot_capture;
  reg        pivot_start;
  reg        pivot_to_diag;

  wire pivot_drive = pivot_capture | pivot_start | pivot_to_diag;

  assign deal_bus = {10{deal_valid | deal_apply}} & {deal_valid, deal_apply, group_base, 2'd0, group_items};
  assign step_bus = {44{step_valid}} & {1'b1, step_lanes, step_a_src, 2'd0, step_a_idx, step_a_neg, step_b_src, run_slot,
                                         step_b_idx, 1'b0, step_c_src, 2'd0, step_c_idx, 1'b0, step_dest, 2'd0, col};
  assign pivot_bus = {17{pivot_drive}} & {pivot_capture, col - group_base, pivot_start, 1'b0, 1'b0,
                                           pivot_to_diag, col, 1'b0, 5'd0};

  wire [5:0] idx_forward = 6'd6 * {3'd0, col} + {3'd0, m};
  wire [5:0] idx_backward = 6'd6 * {3'd0, m} + {3'd0, col};
  wire [5:0] idx_diagonal = 6'd7 * {3'd0, col};

  wire [2:0] rows_left = 3'd6 - group_base;
  wire [2:0] lanes_count = LANES;

  always @(posedge clk) begin
    if (rst | kill) begin
      state <= IDLE;
      finished <= 1'b0;
      pivot_fail <= 1'b0;
      read_valid <= 1'b0;
      deal_valid <= 1'b0;
      deal_apply <= 1'b0;
      step_valid <= 1'b0;
      pivot_capture <= 1'b0;
      pivot_start <= 1'b0;
      pivot_to_diag <= 1'b0;
    end
    else begin
      finished <= 1'b0;
      pivot_fail <= 1'b0;
      deal_valid <= 1'b0;
      deal_apply <= 1'b0;
      step_valid <= 1'b0;
      pivot_capture <= 1'b0;
      pivot_start <= 1'b0;
      pivot_to_diag <= 1'b0;

      case (state)
        IDLE: begin
          if (go) begin
            run_mode <= mode;
            run_src <= x_src;
            run_bank <= x_bank;
            run_addr <= x_addr;
            run_slot <= lkk_slot;
            group_base <= 3'd0;
            state <= GROUP;
          end
        end

        // Deal the rows of this group and read their C rows
        GROUP: begin
          group_items <= vector ? 3'd1 : ((rows_left < lanes_count) ? rows_left : lanes_count);
          deal_valid <= 1'b1;
          load_word <= 2'd0;
          state <= LOAD;
        end

        LOAD: begin
          if (!read_valid) begin
            read_valid <= 1'b1;
            read_src <= run_src;
            read_addr <= run_addr + {6'd0, load_word};
            read_word <= load_word;
          end
          else if (read_ready) begin
            if (vector || load_word == 2'd2) begin
              read_valid <= 1'b0;
              hold_count <= 3'd6;
              state <= SETTLE;
            end
            else begin
              read_addr <= run_addr + {6'd0, load_word} + 8'd1;
              read_word <= load_word + 2'd1;
              load_word <= load_word + 2'd1;
            end
          end
        end

        SETTLE: begin
          if (hold_count == 3'd0) begin
            deal_apply <= 1'b1;
            col <= backward ? 3'd5 : 3'd0;
            state <= COLUMN;
          end
          else begin
            hold_count <= hold_count - 3'd1;
          end
        end

        COLUMN: begin
          m <= chain_first_m;
          chain_first <= 1'b1;
          state <= column_empty ? NEXT : CHAIN;
        end

        // One chain step, or a copy of C when the chain is empty
        CHAIN: begin
          step_valid <= 1'b1;
          step_lanes <= chain_lanes;
          step_dest <= 2'b00;
          if (chain_none) begin
            step_a_src <= A_NEXT;
            step_a_idx <= col;
            step_a_neg <= 1'b0;
            step_b_src <= B_ONE;
            step_c_src <= C_NZERO;
          end
          else begin
            step_a_src <= A_OWN;
            step_a_idx <= m;
            step_a_neg <= 1'b1;
            step_b_src <= diag_mode ? B_BCAST : B_SLOT;
            step_b_idx <= backward ? idx_backward : idx_forward;
            step_c_src <= chain_first ? C_NEXT : C_LOOP;
            step_c_idx <= col;
          end
          chain_first <= 1'b0;
          m <= m + 3'd1;
          state <= HOLD;

          // A dependent step follows six cycles later; the pivot capture waits two more
          if (chain_none || chain_last) begin
            after_hold <= pivot_here ? CAPTURE : MULTIPLY;
            hold_count <= pivot_here ? 3'd6 : 3'd4;
          end
          else begin
            after_hold <= CHAIN;
            hold_count <= 3'd4;
          end
        end

        HOLD: begin
          if (hold_count == 3'd0)
            state <= after_hold;
          else
            hold_count <= hold_count - 3'd1;
        end

        CAPTURE: begin
          pivot_capture <= 1'b1;
          hold_count <= 3'd1;
          after_hold <= CHECK;
          state <= HOLD;
        end

        CHECK: begin
          if (pivot_ok) begin
            pivot_start <= 1'b1;
            state <= ROOT;
          end
          else begin
            pivot_fail <= 1'b1;
            state <= IDLE;
          end
        end

        ROOT: begin
          if (pivot_done) begin
            pivot_to_diag <= 1'b1;
            state <= MULTIPLY;
          end
        end

        MULTIPLY: begin
          step_valid <= |mul_lanes;
          step_lanes <= mul_lanes;
          step_a_src <= A_LOOP;
          step_a_neg <= 1'b0;
          step_b_src <= (diag_mode & pivot_here) ? B_PIVOT : (diag_mode ? B_BCAST : B_SLOT);
          step_b_idx <= idx_diagonal;
          step_c_src <= C_NZERO;
          step_dest <= DEST_ROW;
          hold_count <= 3'd7;
          after_hold <= NEXT;
          state <= HOLD;
        end

        NEXT: begin
          if (col == last_col) begin
            if (vector || group_end >= 4'd6) begin
              finished <= 1'b1;
              state <= IDLE;
            end
            else begin
              group_base <= group_end[2:0];
              state <= GROUP;
            end
          end
          else begin
            col <= backward ? col - 3'd1 : col + 3'd1;
            state <= COLUMN;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
