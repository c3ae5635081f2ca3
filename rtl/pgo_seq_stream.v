// ---------------------------------------------------------------------------
// pgo_seq_stream.v : scattered update stream of one column
// ---------------------------------------------------------------------------

module pgo_seq_stream #(
  parameter LANES = 6
) (
  input             clk,
  input             rst,
  input             kill,

  input             walk_go,
  input             go,
  input      [9:0]  list_pointer,
  input      [9:0]  list_count,
  input      [19:0] update_total,
  output            in_flight,
  output reg        fail,
  output reg [15:0] fail_info,

  output reg        update_issued,
  output reg        update_cycle,
  output reg        landed,
  output reg [7:0]  landed_column,

  output     [10:0] map_bus,
  input             map_hold,
  input      [31:0] map_data,

  output     [31:0] read_bus,
  input             read_ready,
  output     [9:0]  deal_bus,
  output     [35:0] round_bus,
  output     [20:0] result_bus,
  input             result_nonzero
);

  // Lane op ids and B slots cycle over the array's slots; the op table over three entries
  localparam B_SLOTS = (LANES == 6) ? 2 : 3;

  localparam [2:0] SRC_BANK = 3'd0;
  localparam [2:0] SRC_ZERO = 3'd4;

  // T -= L_a L_b^T: B is L_b transposed from the op's own slot
  localparam [23:0] B_UPDATE = {4{6'b001011}};

  // ---------------------------------------------------------------------------
  // Descriptor walk: L_a = entry p, L_b = entry q, target (e_p, e_q)
  // ---------------------------------------------------------------------------

  // The queue's lead covers the longest run of seek words against the rounds
  localparam QUEUE_DEPTH = (LANES <= 3) ? 4 : 32;
  localparam QUEUE_BITS  = (LANES <= 3) ? 2 : 5;
  localparam SEEK_DEPTH  = 8;
  localparam [QUEUE_BITS:0] QUEUE_FULL = QUEUE_DEPTH;

  localparam [3:0] WALK_IDLE   = 4'd0;
  localparam [3:0] WALK_Q      = 4'd1;
  localparam [3:0] WALK_QDATA  = 4'd2;
  localparam [3:0] WALK_DIAG   = 4'd3;
  localparam [3:0] WALK_P      = 4'd4;
  localparam [3:0] WALK_PDATA  = 4'd5;
  localparam [3:0] WALK_SEEK   = 4'd6;
  localparam [3:0] WALK_EMIT   = 4'd8;
  localparam [3:0] WALK_WAIT   = 4'd9;

  reg  [3:0]  walk_state;
  reg  [3:0]  walk_return;
  reg  [30:0] walk_word;
  reg  [9:0]  q_index;
  reg  [9:0]  p_index;
  reg  [7:0]  row_q;
  reg  [3:0]  lb_bank;
  reg  [6:0]  lb_slot;
  reg  [7:0]  row_p;
  reg  [3:0]  la_bank;
  reg  [6:0]  la_slot;
  reg         target_found;
  reg  [3:0]  target_bank;
  reg  [6:0]  target_slot;
  reg         map_request;
  reg  [9:0]  map_address;
  reg  [2:0]  tag_walk;

  assign map_bus = {map_request, map_address} & {11{map_request}};

  // Seek stream: column e_q's entry words, one read a cycle into a FIFO
  reg         seek_open;
  reg  [9:0]  seek_pointer;
  reg  [9:0]  seek_left;
  reg         seek_epoch;
  reg  [3:0]  seek_pending;
  reg         request_seek;
  reg         request_epoch;
  reg  [2:0]  tag_seek;
  reg  [2:0]  tag_epoch;
  reg  [2:0]  seek_head;
  reg  [3:0]  seek_fill;
  reg  [18:0] seek_entry [0:SEEK_DEPTH-1];
  reg         seek_pop;

  // The map answers three cycles after the request is on the bus
  wire        seek_answer = tag_seek[2];
  wire        seek_fresh = seek_answer & (tag_epoch[2] == seek_epoch);
  wire [18:0] seek_head_entry = seek_entry[seek_head];
  wire [7:0]  seek_row = seek_head_entry[18:11];
  wire        walk_reads = (walk_state == WALK_Q) | (walk_state == WALK_QDATA) | (walk_state == WALK_P);
  wire        walk_answer = tag_walk[2];
  wire        seek_issue = seek_open & (seek_left != 10'd0) & ~walk_reads & ~map_hold &
                           ({1'b0, seek_fill} + {1'b0, seek_pending} < SEEK_DEPTH);
  wire [2:0]  seek_tail = seek_head + seek_fill[2:0];

  // Descriptor queue
  reg  [QUEUE_BITS:0]   queue_fill;
  reg  [QUEUE_BITS-1:0] queue_head;
  reg  [41:0]           queue_entry [0:QUEUE_DEPTH-1];
  wire                  queue_pop;
  wire [41:0]           queue_out = queue_entry[queue_head];
  wire                  queue_full = (queue_fill == QUEUE_FULL);
  wire                  queue_push = (walk_state == WALK_EMIT) & ~queue_full;
  wire [QUEUE_BITS-1:0] queue_tail = queue_head + queue_fill[QUEUE_BITS-1:0];
  wire [41:0]           descriptor = {row_q, target_found, target_bank, target_slot, la_bank, la_slot, lb_bank, lb_slot};

  always @(posedge clk) begin
    if (rst | kill) begin
      walk_state <= WALK_IDLE;
      map_request <= 1'b0;
      request_seek <= 1'b0;
      seek_open <= 1'b0;
      seek_epoch <= 1'b0;
    end
    // The walk of a column starts with its factor phase, while the last column's is over
    else if (walk_go) begin
      map_request <= 1'b0;
      request_seek <= 1'b0;
      seek_open <= 1'b0;
      q_index <= 10'd0;
      walk_state <= (list_count != 10'd0) ? WALK_Q : WALK_IDLE;
    end
    else begin
      map_request <= 1'b0;
      request_seek <= 1'b0;
      case (walk_state)
        // Waits for the next column's walk_go
        WALK_IDLE: begin
        end

        // A new q drops the seek words of the last one. The walk reads the map only in
        // cycles that the factor sequencer leaves free (map_hold low).
        WALK_Q: begin
          if (!map_hold) begin
            map_request <= 1'b1;
            map_address <= list_pointer + q_index;
            seek_open <= 1'b0;
            seek_epoch <= ~seek_epoch;
            walk_return <= WALK_QDATA;
            walk_state <= WALK_WAIT;
          end
        end

        // Entry q is also entry p of the diagonal target
        WALK_QDATA: begin
          row_q <= walk_word[18:11];
          lb_bank <= walk_word[3:0];
          lb_slot <= walk_word[10:4];
          row_p <= walk_word[18:11];
          la_bank <= walk_word[3:0];
          la_slot <= walk_word[10:4];
          if (!map_hold) begin
            map_request <= 1'b1;
            map_address <= {2'd0, walk_word[18:11]};
            walk_return <= WALK_DIAG;
            walk_state <= WALK_WAIT;
          end
        end

        // Column e_q: diagonal place and the list to seek targets in
        WALK_DIAG: begin
          target_found <= 1'b1;
          target_bank <= walk_word[3:0];
          target_slot <= walk_word[10:4];
          seek_pointer <= walk_word[20:11];
          seek_left <= walk_word[30:21];
          seek_open <= 1'b1;
          p_index <= q_index;
          walk_state <= WALK_EMIT;
        end

        WALK_P: begin
          if (!map_hold) begin
            map_request <= 1'b1;
            map_address <= list_pointer + p_index;
            walk_return <= WALK_PDATA;
            walk_state <= WALK_WAIT;
          end
        end

        WALK_PDATA: begin
          row_p <= walk_word[18:11];
          la_bank <= walk_word[3:0];
          la_slot <= walk_word[10:4];
          walk_state <= WALK_SEEK;
        end

        // Both lists are sorted, so the seek only moves forward; a row past e_p is kept
        WALK_SEEK: begin
          if (seek_fill != 4'd0) begin
            if (seek_row >= row_p) begin
              target_found <= (seek_row == row_p);
              target_bank <= seek_head_entry[3:0];
              target_slot <= seek_head_entry[10:4];
              walk_state <= WALK_EMIT;
            end
          end
          else if (seek_left == 10'd0 && seek_pending == 4'd0) begin
            target_found <= 1'b0;
            walk_state <= WALK_EMIT;
          end
        end

        WALK_EMIT: begin
          if (!queue_full) begin
            if (p_index + 10'd1 != list_count) begin
              p_index <= p_index + 10'd1;
              walk_state <= WALK_P;
            end
            else if (q_index + 10'd1 != list_count) begin
              q_index <= q_index + 10'd1;
              walk_state <= WALK_Q;
            end
            else begin
              seek_open <= 1'b0;
              walk_state <= WALK_IDLE;
            end
          end
        end

        WALK_WAIT: begin
          if (walk_answer) begin
            walk_word <= map_data[30:0];
            walk_state <= walk_return;
          end
        end

        default: walk_state <= WALK_IDLE;
      endcase

      if (seek_issue) begin
        map_request <= 1'b1;
        map_address <= seek_pointer;
        request_seek <= 1'b1;
        seek_pointer <= seek_pointer + 10'd1;
        seek_left <= seek_left - 10'd1;
      end
    end
  end

  // Words below e_p are passed, one a cycle
  always @(*) begin
    seek_pop = (walk_state == WALK_SEEK) & (seek_fill != 4'd0) & (seek_row <= row_p);
  end

  always @(posedge clk) begin
    request_epoch <= seek_epoch;
    tag_epoch <= {tag_epoch[1:0], request_epoch};
    if (rst | kill) begin
      tag_seek <= 3'd0;
      tag_walk <= 3'd0;
      seek_pending <= 4'd0;
      seek_fill <= 4'd0;
      seek_head <= 3'd0;
    end
    else begin
      tag_seek <= {tag_seek[1:0], map_request & request_seek};
      tag_walk <= {tag_walk[1:0], map_request & ~request_seek};
      seek_pending <= seek_pending + {3'd0, seek_issue} - {3'd0, seek_answer};
      if (seek_fresh)
        seek_entry[seek_tail] <= map_data[18:0];
      if (walk_state == WALK_Q) begin
        seek_fill <= 4'd0;
      end
      else begin
        if (seek_pop)
          seek_head <= seek_head + 3'd1;
        seek_fill <= seek_fill + {3'd0, seek_fresh} - {3'd0, seek_pop};
      end
    end
  end

  always @(posedge clk) begin
    if (rst | kill) begin
      queue_fill <= {(QUEUE_BITS + 1){1'b0}};
      queue_head <= {QUEUE_BITS{1'b0}};
    end
    else begin
      if (queue_push)
        queue_entry[queue_tail] <= descriptor;
      if (queue_pop)
        queue_head <= queue_head + {{(QUEUE_BITS - 1){1'b0}}, 1'b1};
      queue_fill <= queue_fill + {{QUEUE_BITS{1'b0}}, queue_push} - {{QUEUE_BITS{1'b0}}, queue_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Round preparation: deal the next round and read its rows
  // ---------------------------------------------------------------------------

  // Op table, one entry an op id
  reg  [7:0]  op_column [0:2];
  reg         op_found [0:2];
  reg  [3:0]  op_t_bank [0:2];
  reg  [6:0]  op_t_slot [0:2];
  reg  [3:0]  op_a_bank [0:2];
  reg  [6:0]  op_a_slot [0:2];

  localparam [3:0] PREP_IDLE = 4'd0;
  localparam [3:0] PREP_DEAL = 4'd1;
  localparam [3:0] PREP_OP   = 4'd2;
  localparam [3:0] PREP_B    = 4'd3;
  localparam [3:0] PREP_A    = 4'd4;
  localparam [3:0] PREP_C    = 4'd5;
  localparam [3:0] PREP_NEXT = 4'd6;
  localparam [3:0] PREP_DONE = 4'd7;
  localparam [3:0] PREP_HOLD = 4'd8;

  reg  [3:0]  prep_state;
  reg  [19:0] total_ops;
  reg  [19:0] popped;
  reg  [19:0] next_op;
  reg  [2:0]  next_row;
  reg  [1:0]  next_id;
  reg  [1:0]  next_slot;
  reg  [1:0]  prep_slot;
  reg  [2:0]  next_items;
  reg  [19:0] prep_op;
  reg  [1:0]  prep_id;
  reg  [2:0]  row_lo;
  reg  [2:0]  row_hi;
  reg  [1:0]  word;
  reg  [1:0]  word_last;
  reg  [3:0]  load_age;
  reg         prep_ready;
  reg         second_op;
  reg         stream_active;
  reg         finished;

  // Items not yet dealt, six an update
  reg  [22:0] items_left;
  wire [3:0]  lanes_count = LANES;
  wire [2:0]  round_items = (items_left < {19'd0, lanes_count}) ? items_left[2:0] : lanes_count[2:0];
  wire [3:0]  round_end_row = {1'b0, next_row} + {1'b0, round_items} - 4'd1;
  wire        spans_two = (round_end_row >= 4'd6);

  reg         read_valid;
  reg  [31:0] read_word;
  reg         deal_valid;

  assign read_bus = {32{read_valid}} & read_word;
  assign deal_bus = {deal_valid, 1'b0, next_row, next_slot, next_items} & {10{deal_valid}};

  wire [7:0]  a_word = {op_a_slot[prep_id], 1'b0} + {1'b0, op_a_slot[prep_id]} + {6'd0, word};
  wire [7:0]  t_word = {op_t_slot[prep_id], 1'b0} + {1'b0, op_t_slot[prep_id]} + {6'd0, word};
  wire [7:0]  b_word = {queue_out[6:0], 1'b0} + {1'b0, queue_out[6:0]} + {6'd0, word};
  wire [1:0]  id_next = (prep_id == 2'd2) ? 2'd0 : prep_id + 2'd1;
  wire [1:0]  slot_next = (prep_slot == B_SLOTS - 1) ? 2'd0 : prep_slot + 2'd1;

  reg         round_go;
  reg  [5:0]  round_cycle;
  reg         round_running;
  reg         round_take;

  assign queue_pop = (prep_state == PREP_HOLD);

  always @(posedge clk) begin
    if (rst | kill) begin
      prep_state <= PREP_IDLE;
      read_valid <= 1'b0;
      deal_valid <= 1'b0;
      prep_ready <= 1'b0;
      update_issued <= 1'b0;
      load_age <= 4'd15;
      stream_active <= 1'b0;
    end
    else begin
      deal_valid <= 1'b0;
      update_issued <= 1'b0;
      if (load_age != 4'd15)
        load_age <= load_age + 4'd1;
      if (round_take)
        prep_ready <= 1'b0;

      case (prep_state)
        PREP_IDLE: begin
          if (go && list_count != 10'd0) begin
            total_ops <= update_total;
            items_left <= {1'b0, update_total, 2'd0} + {2'd0, update_total, 1'b0};
            popped <= 20'd0;
            next_op <= 20'd0;
            next_row <= 3'd0;
            next_id <= 2'd0;
            next_slot <= 2'd0;
            stream_active <= 1'b1;
            prep_state <= PREP_DEAL;
          end
        end

        // C rows of the running round are read in its first pass, so loads wait for cycle 3
        PREP_DEAL: begin
          if (!prep_ready && (!round_running || round_cycle >= 6'd2)) begin
            next_items <= round_items;
            deal_valid <= 1'b1;
            prep_op <= next_op;
            prep_id <= next_id;
            prep_slot <= next_slot;
            row_lo <= next_row;
            row_hi <= spans_two ? 3'd5 : round_end_row[2:0];
            second_op <= 1'b0;
            prep_state <= PREP_OP;
          end
        end

        PREP_OP: begin
          word <= row_lo[2:1];
          word_last <= row_hi[2:1];
          if (prep_op != popped) begin
            prep_state <= PREP_A;
          end
          else if (queue_fill != {(QUEUE_BITS + 1){1'b0}}) begin
            op_column[prep_id] <= queue_out[41:34];
            op_found[prep_id] <= queue_out[33];
            op_t_bank[prep_id] <= queue_out[32:29];
            op_t_slot[prep_id] <= queue_out[28:22];
            op_a_bank[prep_id] <= queue_out[21:18];
            op_a_slot[prep_id] <= queue_out[17:11];
            popped <= popped + 20'd1;
            update_issued <= 1'b1;
            word <= 2'd0;
            prep_state <= PREP_B;
          end
        end

        // L_b into the op's slot
        PREP_B: begin
          if (!read_valid) begin
            read_valid <= 1'b1;
            read_word <= {1'b1, SRC_BANK, queue_out[10:7], b_word, 3'd2, word, prep_slot, 1'b0, 3'd0, 1'b0, 4'd0};
          end
          else if (read_ready) begin
            read_valid <= 1'b0;
            load_age <= 4'd0;
            if (word == 2'd2) begin
              word <= row_lo[2:1];
              prep_state <= PREP_HOLD;
            end
            else begin
              word <= word + 2'd1;
            end
          end
        end

        // Queue head moves only after its L_b reads are out
        PREP_HOLD: begin
          prep_state <= PREP_A;
        end

        PREP_A: begin
          if (!read_valid) begin
            read_valid <= 1'b1;
            read_word <= {1'b1, SRC_BANK, op_a_bank[prep_id], a_word, 3'd0, word, prep_slot, 1'b0, 3'd0, 1'b0, 4'b1111};
          end
          else if (read_ready) begin
            read_valid <= 1'b0;
            load_age <= 4'd0;
            if (word == word_last) begin
              word <= row_lo[2:1];
              prep_state <= PREP_C;
            end
            else begin
              word <= word + 2'd1;
            end
          end
        end

        // Target rows; a target the map lacks reads as zero
        PREP_C: begin
          if (!read_valid) begin
            read_valid <= 1'b1;
            read_word <= {1'b1, op_found[prep_id] ? SRC_BANK : SRC_ZERO, op_t_bank[prep_id], t_word,
                          3'd1, word, prep_slot, 1'b0, 3'd0, 1'b0, 4'b1111};
          end
          else if (read_ready) begin
            read_valid <= 1'b0;
            load_age <= 4'd0;
            if (word == word_last)
              prep_state <= PREP_NEXT;
            else
              word <= word + 2'd1;
          end
        end

        PREP_NEXT: begin
          if (spans_two && !second_op) begin
            second_op <= 1'b1;
            prep_op <= prep_op + 20'd1;
            prep_id <= id_next;
            prep_slot <= slot_next;
            row_lo <= 3'd0;
            row_hi <= round_end_row[2:0] - 3'd6;
            prep_state <= PREP_OP;
          end
          else begin
            prep_state <= PREP_DONE;
          end
        end

        PREP_DONE: begin
          if (load_age >= 4'd4) begin
            prep_ready <= 1'b1;
            if (spans_two || round_end_row == 4'd5) begin
              next_op <= next_op + 20'd1;
              next_id <= (next_id == 2'd2) ? 2'd0 : next_id + 2'd1;
              next_slot <= (next_slot == B_SLOTS - 1) ? 2'd0 : next_slot + 2'd1;
            end
            next_row <= spans_two ? round_end_row[2:0] - 3'd5 : ((round_end_row == 4'd5) ? 3'd0 : round_end_row[2:0] + 3'd1);
            items_left <= items_left - {20'd0, round_items};
            if (items_left == {20'd0, round_items})
              prep_state <= PREP_IDLE;
            else
              prep_state <= PREP_DEAL;
          end
        end

        default: prep_state <= PREP_IDLE;
      endcase

      if (finished)
        stream_active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Rounds, back to back while the next one is ready
  // ---------------------------------------------------------------------------

  reg  [2:0]  run_row;
  reg  [1:0]  run_id;
  reg  [2:0]  run_items;
  reg  [2:0]  ready_row;
  reg  [1:0]  ready_id;
  reg  [2:0]  ready_items;

  // Snapshot of what the ready round holds, taken as preparation finishes
  always @(posedge clk) begin
    if (prep_state == PREP_DONE && load_age >= 4'd4) begin
      ready_row <= next_row;
      ready_id <= next_id;
      ready_items <= next_items;
    end
  end

  always @(*) begin
    round_take = prep_ready & (!round_running | (round_cycle == 6'd34)) & ~round_go;
  end

  assign round_bus = {round_go, 3'd6, 1'b1, 1'b1, 2'd1, B_UPDATE, 4'b1111} & {36{round_go}};

  reg  [1:0]  record_fill;
  reg         record_head;
  reg  [2:0]  record_row [0:1];
  reg  [1:0]  record_id [0:1];
  reg  [2:0]  record_items [0:1];
  reg  [5:0]  record_wait [0:1];

  reg rounds_started;

  // Update cycles run from the first round start to the end of the last round, bubbles included
  always @(*) begin
    update_cycle = round_go | round_running | (rounds_started & (prep_ready | (prep_state != PREP_IDLE)));
  end

  always @(posedge clk) begin
    if (rst | kill) begin
      round_go <= 1'b0;
      round_running <= 1'b0;
      round_cycle <= 6'd0;
      rounds_started <= 1'b0;
    end
    else begin
      round_go <= round_take;
      if (go)
        rounds_started <= 1'b0;
      else if (round_go)
        rounds_started <= 1'b1;
      if (round_go) begin
        round_running <= 1'b1;
        round_cycle <= 6'd0;
      end
      else if (round_running) begin
        if (round_cycle == 6'd34)
          round_running <= 1'b0;
        else
          round_cycle <= round_cycle + 6'd1;
      end
      if (round_take) begin
        run_row <= ready_row;
        run_id <= ready_id;
        run_items <= ready_items;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back: words whose second row finished in the round
  // ---------------------------------------------------------------------------

  reg         wb_busy;
  reg  [2:0]  wb_row;
  reg  [1:0]  wb_id;
  reg  [2:0]  wb_left;
  reg         result_load;
  reg         result_write;
  reg  [1:0]  result_word;
  reg  [3:0]  result_bank;
  reg  [7:0]  result_addr;
  reg  [2:0]  check_age;
  reg  [7:0]  check_column [0:2];
  reg  [4:0]  land_age;
  reg  [7:0]  land_column [0:4];
  reg  [19:0] written;
  integer     s;

  assign result_bus = {result_load, 2'd0, result_word, 1'b0, result_write, 2'd0, result_bank, result_addr}
                    & {21{result_load}};

  wire        record_fire = (record_fill != 2'd0) & (record_wait[record_head] == 6'd0) & ~wb_busy;
  wire [7:0]  wb_t_word = {op_t_slot[wb_id], 1'b0} + {1'b0, op_t_slot[wb_id]} + {6'd0, wb_row[2:1]};

  always @(posedge clk) begin
    if (rst | kill) begin
      record_fill <= 2'd0;
      record_head <= 1'b0;
      wb_busy <= 1'b0;
      result_load <= 1'b0;
      check_age <= 3'd0;
      land_age <= 5'd0;
      landed <= 1'b0;
      fail <= 1'b0;
      finished <= 1'b0;
    end
    else begin
      result_load <= 1'b0;
      landed <= 1'b0;
      fail <= 1'b0;
      finished <= 1'b0;
      check_age <= {check_age[1:0], 1'b0};
      check_column[1] <= check_column[0];
      check_column[2] <= check_column[1];
      land_age <= {land_age[3:0], 1'b0};
      for (s = 1; s < 5; s = s + 1)
        land_column[s] <= land_column[s-1];

      // Records of started rounds; a round's results are complete 44 cycles after its start
      for (s = 0; s < 2; s = s + 1) begin
        if (record_wait[s] != 6'd0)
          record_wait[s] <= record_wait[s] - 6'd1;
      end
      if (round_go) begin
        record_row[record_head ^ record_fill[0]] <= run_row;
        record_id[record_head ^ record_fill[0]] <= run_id;
        record_items[record_head ^ record_fill[0]] <= run_items;
        record_wait[record_head ^ record_fill[0]] <= 6'd43;
      end
      record_fill <= record_fill + {1'b0, round_go} - {1'b0, record_fire};
      if (record_fire) begin
        record_head <= ~record_head;
        wb_busy <= 1'b1;
        wb_row <= record_row[record_head];
        wb_id <= record_id[record_head];
        wb_left <= record_items[record_head];
      end

      // One item a cycle; odd rows close a word
      if (wb_busy) begin
        if (wb_row[0]) begin
          result_load <= 1'b1;
          result_write <= op_found[wb_id];
          result_word <= wb_row[2:1];
          result_bank <= op_t_bank[wb_id];
          result_addr <= wb_t_word;
          if (!op_found[wb_id]) begin
            check_age[0] <= 1'b1;
            check_column[0] <= op_column[wb_id];
          end
          if (wb_row == 3'd5) begin
            land_age[0] <= 1'b1;
            land_column[0] <= op_column[wb_id];
          end
        end
        if (wb_left == 3'd1)
          wb_busy <= 1'b0;
        wb_left <= wb_left - 3'd1;
        if (wb_row == 3'd5) begin
          wb_row <= 3'd0;
          wb_id <= (wb_id == 2'd2) ? 2'd0 : wb_id + 2'd1;
        end
        else begin
          wb_row <= wb_row + 3'd1;
        end
      end

      // Landing lowers the target column's count
      if (land_age[4]) begin
        landed <= 1'b1;
        landed_column <= land_column[4];
        written <= written + 20'd1;
      end

      if (check_age[2] & result_nonzero) begin
        fail <= 1'b1;
        fail_info <= {8'd0, check_column[2]};
      end

      if (go)
        written <= 20'd0;
      else if (stream_active && !finished && written == total_ops && land_age == 5'd0 && !landed && !wb_busy)
        finished <= 1'b1;
    end
  end

  assign in_flight = stream_active;

endmodule
