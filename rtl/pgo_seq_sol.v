// ---------------------------------------------------------------------------
// pgo_seq_sol.v : forward and backward substitution control
// ---------------------------------------------------------------------------

module pgo_seq_sol (
  input             clk,
  input             rst,
  input             kill,

  input             go,
  input      [8:0]  num_poses,
  output reg        finished,

  output reg        tri_go,
  output     [1:0]  tri_mode,
  output     [2:0]  tri_src,
  output     [7:0]  tri_addr,
  input             tri_finished,

  output     [10:0] map_bus,
  input             map_valid,
  input      [31:0] map_data,

  output     [31:0] read_bus,
  input             read_ready,
  output     [9:0]  deal_bus,
  output     [35:0] round_bus,
  output     [20:0] result_bus
);

  localparam [1:0] TRI_FORWARD = 2'd2;
  localparam [1:0] TRI_BACKWARD = 2'd3;

  localparam [2:0] SRC_BANK = 3'd0;
  localparam [2:0] SRC_RHS = 3'd2;

  // Row op B: L_ik^T going forward, L_ik going backward, from slot 1
  localparam [23:0] B_FORWARD = {4{6'b001001}};
  localparam [23:0] B_BACKWARD = {4{6'b000001}};

  localparam [3:0] IDLE      = 4'd0;
  localparam [3:0] COLUMN    = 4'd1;
  localparam [3:0] DIAGONAL  = 4'd2;
  localparam [3:0] LKK       = 4'd3;
  localparam [3:0] TRIANGLE  = 4'd4;
  localparam [3:0] TRI_STORE = 4'd5;
  localparam [3:0] ENTRY     = 4'd6;
  localparam [3:0] ENTRY_GET = 4'd7;
  localparam [3:0] LOADS     = 4'd8;
  localparam [3:0] ROUND     = 4'd9;
  localparam [3:0] NEXT      = 4'd11;
  localparam [3:0] MAP_WAIT  = 4'd12;

  reg  [3:0] state;
  reg  [3:0] map_return;
  reg        backward;
  reg  [7:0] column;
  reg  [3:0] diag_bank;
  reg  [6:0] diag_slot;
  reg  [9:0] list_pointer;
  reg  [9:0] list_count;
  reg  [9:0] entry;
  reg  [7:0] entry_row;
  reg  [3:0] entry_bank;
  reg  [6:0] entry_slot;
  reg  [2:0] load_step;
  reg  [3:0] load_age;
  reg  [5:0] wait_count;

  reg        map_request;
  reg  [9:0] map_address;

  assign map_bus = {map_request, map_address} & {11{map_request}};

  assign tri_mode = backward ? TRI_BACKWARD : TRI_FORWARD;
  assign tri_src = SRC_RHS;
  assign tri_addr = column;

  // Loads: L_kk to slot 0, or L_ik to slot 1 with the RHS rows of the row op
  reg         read_valid;
  reg  [31:0] read_word;
  wire [7:0]  diag_base = {diag_slot, 1'b0} + {1'b0, diag_slot};
  wire [7:0]  entry_base = {entry_slot, 1'b0} + {1'b0, entry_slot};

  always @(*) begin
    case (load_step)
      3'd0: read_word = {1'b1, SRC_BANK, entry_bank, entry_base, 3'd2, 2'd0, 2'd1, 1'b0, 3'd0, 1'b0, 4'd0};
      3'd1: read_word = {1'b1, SRC_BANK, entry_bank, entry_base + 8'd1, 3'd2, 2'd1, 2'd1, 1'b0, 3'd0, 1'b0, 4'd0};
      3'd2: read_word = {1'b1, SRC_BANK, entry_bank, entry_base + 8'd2, 3'd2, 2'd2, 2'd1, 1'b0, 3'd0, 1'b0, 4'd0};
      3'd3: read_word = {1'b1, SRC_RHS, 4'd0, backward ? column : entry_row, 3'd1, 2'd0, 2'd0, 1'b0, 3'd0, 1'b0, 4'b1111};
      3'd4: read_word = {1'b1, SRC_RHS, 4'd0, backward ? entry_row : column, 3'd0, 2'd0, 2'd0, 1'b0, 3'd0, 1'b0, 4'b1111};
      3'd5: read_word = {1'b1, SRC_BANK, diag_bank, diag_base, 3'd2, 2'd0, 2'd0, 1'b0, 3'd0, 1'b0, 4'd0};
      3'd6: read_word = {1'b1, SRC_BANK, diag_bank, diag_base + 8'd1, 3'd2, 2'd1, 2'd0, 1'b0, 3'd0, 1'b0, 4'd0};
      default: read_word = {1'b1, SRC_BANK, diag_bank, diag_base + 8'd2, 3'd2, 2'd2, 2'd0, 1'b0, 3'd0, 1'b0, 4'd0};
    endcase
  end

  assign read_bus = {32{read_valid}} & read_word;

  // Array commands
  reg        deal_valid;
  reg        round_start;
  reg        result_load;
  reg  [7:0] result_addr;

  assign deal_bus = {10{deal_valid}} & {1'b1, 1'b0, 3'd0, 2'd0, 3'd1};
  assign round_bus = {36{round_start}} & {1'b1, 3'd6, 1'b1, 1'b1, 2'd1, backward ? B_BACKWARD : B_FORWARD, 4'b1111};
  assign result_bus = {21{result_load}} & {1'b1, 2'd0, 2'd0, 1'b0, 1'b1, 2'd2, 4'd0, result_addr};

  always @(posedge clk) begin
    if (rst | kill) begin
      state <= IDLE;
      finished <= 1'b0;
      tri_go <= 1'b0;
      map_request <= 1'b0;
      read_valid <= 1'b0;
      deal_valid <= 1'b0;
      round_start <= 1'b0;
      result_load <= 1'b0;
      load_age <= 4'd15;
    end
    else begin
      finished <= 1'b0;
      tri_go <= 1'b0;
      map_request <= 1'b0;
      deal_valid <= 1'b0;
      round_start <= 1'b0;
      result_load <= 1'b0;
      if (load_age != 4'd15)
        load_age <= load_age + 4'd1;

      case (state)
        IDLE: begin
          if (go) begin
            backward <= 1'b0;
            column <= 8'd0;
            state <= COLUMN;
          end
        end

        COLUMN: begin
          map_request <= 1'b1;
          map_address <= {2'd0, column};
          map_return <= DIAGONAL;
          state <= MAP_WAIT;
        end

        DIAGONAL: begin
          diag_bank <= map_data[3:0];
          diag_slot <= map_data[10:4];
          list_pointer <= map_data[20:11];
          list_count <= map_data[30:21];
          entry <= 10'd0;
          load_step <= 3'd5;
          state <= LKK;
        end

        // L_kk into slot 0 for the triangle
        LKK: begin
          if (!read_valid) begin
            read_valid <= 1'b1;
          end
          else if (read_ready) begin
            load_age <= 4'd0;
            if (load_step == 3'd7) begin
              read_valid <= 1'b0;
              state <= backward ? ENTRY : TRIANGLE;
            end
            load_step <= load_step + 3'd1;
          end
        end

        TRIANGLE: begin
          if (load_age >= 4'd6) begin
            tri_go <= 1'b1;
            state <= TRI_STORE;
          end
        end

        TRI_STORE: begin
          if (tri_finished) begin
            result_load <= 1'b1;
            result_addr <= column;
            state <= backward ? NEXT : ENTRY;
          end
        end

        ENTRY: begin
          if (entry == list_count) begin
            state <= backward ? TRIANGLE : NEXT;
          end
          else begin
            map_request <= 1'b1;
            map_address <= list_pointer + entry;
            map_return <= ENTRY_GET;
            state <= MAP_WAIT;
          end
        end

        ENTRY_GET: begin
          entry_row <= map_data[18:11];
          entry_bank <= map_data[3:0];
          entry_slot <= map_data[10:4];
          load_step <= 3'd0;
          deal_valid <= 1'b1;
          state <= LOADS;
        end

        // b_i -= y L_ik^T going forward; z -= x_i L_ik going backward
        LOADS: begin
          if (!read_valid) begin
            read_valid <= 1'b1;
          end
          else if (read_ready) begin
            load_age <= 4'd0;
            if (load_step == 3'd4) begin
              read_valid <= 1'b0;
              state <= ROUND;
              wait_count <= 6'd0;
            end
            load_step <= load_step + 3'd1;
          end
        end

        ROUND: begin
          if (wait_count == 6'd0) begin
            if (load_age >= 4'd5) begin
              round_start <= 1'b1;
              wait_count <= 6'd44;
            end
          end
          else if (wait_count == 6'd1) begin
            result_load <= 1'b1;
            result_addr <= backward ? column : entry_row;
            entry <= entry + 10'd1;
            wait_count <= 6'd0;
            state <= ENTRY;
          end
          else begin
            wait_count <= wait_count - 6'd1;
          end
        end

        NEXT: begin
          if (!backward) begin
            if ({1'b0, column} + 9'd1 == num_poses) begin
              backward <= 1'b1;
              state <= COLUMN;
            end
            else begin
              column <= column + 8'd1;
              state <= COLUMN;
            end
          end
          else if (column == 8'd0) begin
            finished <= 1'b1;
            state <= IDLE;
          end
          else begin
            column <= column - 8'd1;
            state <= COLUMN;
          end
        end

        MAP_WAIT: begin
          if (map_valid)
            state <= map_return;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
