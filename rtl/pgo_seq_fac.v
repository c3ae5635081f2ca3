// ---------------------------------------------------------------------------
// pgo_seq_fac.v : column-by-column Cholesky factor control
// ---------------------------------------------------------------------------

module pgo_seq_fac #(
  parameter LANES = 6
) (
  input             clk,
  input             scan_en,
  input             rst,
  input             kill,

  input             go,
  input      [8:0]  num_poses,
  output reg        finished,
  output            fail,
  output     [7:0]  fail_code,
  output     [15:0] fail_info,
  output            update_issued,
  output            update_cycle,

  output reg        tri_go,
  output     [1:0]  tri_mode,
  output     [2:0]  tri_src,
  output     [3:0]  tri_bank,
  output     [7:0]  tri_addr,
  input             tri_finished,
  input             tri_pivot_fail,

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

  localparam [7:0] ERR_PIVOT = 8'd3;
  localparam [7:0] ERR_MAP_MISS = 8'd4;

  localparam [1:0] TRI_DIAG = 2'd0;
  localparam [1:0] TRI_PANEL = 2'd1;

  localparam [3:0] IDLE      = 4'd0;
  localparam [3:0] COLUMN    = 4'd1;
  localparam [3:0] DIAGONAL  = 4'd2;
  localparam [3:0] READY     = 4'd3;
  localparam [3:0] RAISE     = 4'd4;
  localparam [3:0] RAISE_GET = 4'd5;
  localparam [3:0] FACTOR    = 4'd6;
  localparam [3:0] STORE     = 4'd7;
  localparam [3:0] LKK       = 4'd8;
  localparam [3:0] ENTRY     = 4'd9;
  localparam [3:0] ENTRY_GET = 4'd10;
  localparam [3:0] NEXT      = 4'd12;
  localparam [3:0] MAP_WAIT  = 4'd13;
  localparam [3:0] DRAIN     = 4'd14;

  reg  [3:0] state;
  reg  [3:0] map_return;
  reg  [8:0] column;
  reg  [3:0] diag_bank;
  reg  [6:0] diag_slot;
  reg  [9:0] list_pointer;
  reg  [9:0] list_count;
  reg [19:0] update_total;
  reg  [9:0] entry;
  reg  [3:0] entry_bank;
  reg  [6:0] entry_slot;
  reg  [1:0] word;
  reg  [1:0] store_word;
  reg  [2:0] settle;
  reg        store_entry;
  reg        pivot_error;

  reg        map_request;
  reg  [9:0] map_address;
  reg  [2:0] map_tag;
  wire       map_answer = map_valid & map_tag[2];
  wire       map_take;

  // Update stream of the column
  wire        stream_busy;
  wire        stream_fail;
  wire [15:0] stream_info;
  wire        landed;
  wire [7:0]  landed_column;
  wire [10:0] stream_map;
  wire [31:0] stream_read;
  wire [20:0] stream_result;
  reg         stream_go;
  reg         walk_go;

  pgo_seq_stream #(
    .LANES (LANES)
  ) u_stream (
    .clk            (clk),
    .rst            (rst),
    .kill           (kill),
    .walk_go        (walk_go),
    .go             (stream_go),
    .list_pointer   (list_pointer),
    .list_count     (list_count),
    .update_total   (update_total),
    .in_flight      (stream_busy),
    .fail           (stream_fail),
    .fail_info      (stream_info),
    .update_issued  (update_issued),
    .update_cycle   (update_cycle),
    .landed         (landed),
    .landed_column  (landed_column),
    .map_bus        (stream_map),
    .map_hold       (map_take),
    .map_data       (map_data),
    .read_bus       (stream_read),
    .read_ready     (read_ready),
    .deal_bus       (deal_bus),
    .round_bus      (round_bus),
    .result_bus     (stream_result),
    .result_nonzero (result_nonzero)
  );


  // Scoreboard
  reg        raise_valid;
  reg        column_start;
  reg  [7:0] raise_column;
  reg  [9:0] raise_amount;
  wire       column_clear;

  pgo_seq_board u_board (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .clear        (go),
    .raise_valid  (raise_valid),
    .raise_column (raise_column),
    .raise_amount (raise_amount),
    .lower_valid  (landed),
    .lower_column (landed_column),
    .query_column (column[7:0]),
    .query_zero   (column_clear),
    .start_valid  (column_start)
  );

  assign map_bus = ({map_request, map_address} & {11{map_request}}) | stream_map;

  // The stream's descriptor walk shares the map port during the factor phase. The sequencer
  // takes the port in the cycle it decides to read and in the next, when its request is on the
  // bus, so no other answer lands in the cycle after its own, when its states read map_data.
  assign map_take = map_request |
                    ((state == COLUMN) & (column != num_poses)) |
                    ((state == RAISE) & (entry != list_count)) |
                    ((state == ENTRY) & (entry != list_count));

  // The map answers three cycles after the request is on the bus
  always @(posedge clk) begin
    if (rst | kill)
      map_tag <= 3'd0;
    else
      map_tag <= {map_tag[1:0], map_request};
  end

  // Diagonal and panel blocks through the triangular engine
  reg        tri_panel;

  assign tri_mode = tri_panel ? TRI_PANEL : TRI_DIAG;
  assign tri_src = 3'd0;
  assign tri_bank = tri_panel ? entry_bank : diag_bank;
  assign tri_addr = tri_panel ? ({entry_slot, 1'b0} + {1'b0, entry_slot}) : ({diag_slot, 1'b0} + {1'b0, diag_slot});

  // Reads of L_kk into slot 0
  reg        read_valid;
  wire [7:0] diag_word = {diag_slot, 1'b0} + {1'b0, diag_slot} + {6'd0, word};

  assign read_bus = ({32{read_valid}} & {1'b1, 3'd0, diag_bank, diag_word, 3'd2, word, 2'd0, 1'b0, 3'd0, 1'b0, 4'd0})
                  | stream_read;

  // Collector words back to the diagonal or entry slot
  reg        result_load;
  wire [7:0] store_base = store_entry ? ({entry_slot, 1'b0} + {1'b0, entry_slot}) : ({diag_slot, 1'b0} + {1'b0, diag_slot});

  assign result_bus = ({21{result_load}} & {1'b1, 2'd0, store_word, ~store_entry, 1'b1, 2'd0,
                                            store_entry ? entry_bank : diag_bank,
                                            store_base + {6'd0, store_word}})
                    | stream_result;

  assign fail = pivot_error | stream_fail;
  assign fail_code = pivot_error ? ERR_PIVOT : ERR_MAP_MISS;
  assign fail_info = pivot_error ? {7'd0, column} : stream_info;

  always @(posedge clk) begin
    if (rst | kill) begin
      state <= IDLE;
      finished <= 1'b0;
      pivot_error <= 1'b0;
      map_request <= 1'b0;
      raise_valid <= 1'b0;
      column_start <= 1'b0;
      tri_go <= 1'b0;
      read_valid <= 1'b0;
      result_load <= 1'b0;
      stream_go <= 1'b0;
      walk_go <= 1'b0;
    end
    else begin
      finished <= 1'b0;
      pivot_error <= 1'b0;
      map_request <= 1'b0;
      raise_valid <= 1'b0;
      column_start <= 1'b0;
      tri_go <= 1'b0;
      result_load <= 1'b0;
      stream_go <= 1'b0;
      walk_go <= 1'b0;

      case (state)
        IDLE: begin
          if (go) begin
            column <= 9'd0;
            state <= COLUMN;
          end
        end

        COLUMN: begin
          if (column == num_poses) begin
            state <= DRAIN;
          end
          else begin
            map_request <= 1'b1;
            map_address <= {1'b0, column};
            map_return <= DIAGONAL;
            state <= MAP_WAIT;
          end
        end

        DIAGONAL: begin
          diag_bank <= map_data[3:0];
          diag_slot <= map_data[10:4];
          list_pointer <= map_data[20:11];
          list_count <= map_data[30:21];
          walk_go <= 1'b1;
          settle <= 3'd3;
          state <= READY;
        end

        // Start only at count zero with the last column's updates landed
        READY: begin
          if (settle != 3'd0) begin
            settle <= settle - 3'd1;
          end
          else if (!stream_busy && column_clear) begin
            entry <= 10'd0;
            update_total <= 20'd0;
            column_start <= 1'b1;
            state <= RAISE;
          end
        end

        // Each target column gets count - q updates from entry q
        RAISE: begin
          if (entry == list_count) begin
            tri_panel <= 1'b0;
            tri_go <= 1'b1;
            state <= FACTOR;
          end
          else begin
            map_request <= 1'b1;
            map_address <= list_pointer + entry;
            map_return <= RAISE_GET;
            state <= MAP_WAIT;
          end
        end

        RAISE_GET: begin
          raise_valid <= 1'b1;
          raise_column <= map_data[18:11];
          raise_amount <= list_count - entry;
          update_total <= update_total + {10'd0, list_count - entry};
          entry <= entry + 10'd1;
          state <= RAISE;
        end

        FACTOR: begin
          if (tri_pivot_fail) begin
            pivot_error <= 1'b1;
            state <= IDLE;
          end
          else if (tri_finished) begin
            word <= 2'd0;
            store_entry <= tri_panel;
            state <= STORE;
          end
        end

        STORE: begin
          result_load <= 1'b1;
          store_word <= word;
          word <= word + 2'd1;
          if (word == 2'd2) begin
            word <= 2'd0;
            if (store_entry) begin
              entry <= entry + 10'd1;
              state <= ENTRY;
            end
            else begin
              state <= LKK;
            end
          end
        end

        // L_kk into slot 0; the reads wait for the writes above to land
        LKK: begin
          if (!read_valid) begin
            read_valid <= 1'b1;
          end
          else if (read_ready) begin
            word <= word + 2'd1;
            if (word == 2'd2) begin
              read_valid <= 1'b0;
              entry <= 10'd0;
              state <= ENTRY;
            end
          end
        end

        ENTRY: begin
          if (entry == list_count) begin
            stream_go <= (list_count != 10'd0);
            state <= NEXT;
          end
          else begin
            map_request <= 1'b1;
            map_address <= list_pointer + entry;
            map_return <= ENTRY_GET;
            state <= MAP_WAIT;
          end
        end

        ENTRY_GET: begin
          entry_bank <= map_data[3:0];
          entry_slot <= map_data[10:4];
          tri_panel <= 1'b1;
          tri_go <= 1'b1;
          state <= FACTOR;
        end

        // The walk owns the map port until the column's updates have landed
        NEXT: begin
          if (!stream_busy && !stream_go) begin
            column <= column + 9'd1;
            state <= COLUMN;
          end
        end

        DRAIN: begin
          if (!stream_busy) begin
            finished <= 1'b1;
            state <= IDLE;
          end
        end

        MAP_WAIT: begin
          if (map_answer)
            state <= map_return;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The states that read map_data find no other answer behind their own
  always @(posedge clk) begin
    if (!rst && !kill && (state == DIAGONAL || state == RAISE_GET || state == ENTRY_GET))
      assert (!map_valid);
  end

endmodule
