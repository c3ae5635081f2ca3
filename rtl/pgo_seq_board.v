// ---------------------------------------------------------------------------
// pgo_seq_board.v : per-column dependency scoreboard
// ---------------------------------------------------------------------------

module pgo_seq_board (
  input        clk,
  input        scan_en,
  input        rst,
  input        clear,

  input        raise_valid,
  input  [7:0] raise_column,
  input  [9:0] raise_amount,
  input        lower_valid,
  input  [7:0] lower_column,

  input  [7:0] query_column,
  output       query_zero,
  input        start_valid
);

  // Read stage, then add and write; changes to one column come at least two cycles apart
  reg        change_valid;
  reg  [7:0] change_column;
  reg  [9:0] change_delta;
  reg        write_valid;
  reg  [7:0] write_column;
  reg  [9:0] write_delta;
  reg  [9:0] write_base;

  // The query shares the read port while nothing changes
  wire [9:0] count [0:255];
  wire [7:0] read_column = change_valid ? change_column : query_column;
  wire [9:0] count_read = count[read_column];

  always @(posedge clk) begin
    if (rst) begin
      change_valid <= 1'b0;
      write_valid <= 1'b0;
    end
    else begin
      change_valid <= raise_valid | lower_valid;
      write_valid <= change_valid;
    end
  end

  always @(posedge clk) begin
    change_column <= raise_valid ? raise_column : lower_column;
    change_delta <= raise_valid ? raise_amount : 10'h3FF;
    write_column <= change_column;
    write_delta <= change_delta;
    write_base <= count_read;
  end

  // Counts, cleared as FACTOR starts, since an aborted job can leave some raised
  wire [9:0] count_next = write_base + write_delta;

  genvar c;

  generate
    for (c = 0; c < 256; c = c + 1) begin : g_count
      reg  [9:0] count_reg;
      wire       count_clk;

      pgo_clock_gate u_gate (
        .clk     (clk),
        .en      (rst | clear | (write_valid & (write_column == c))),
        .scan_en (scan_en),
        .gclk    (count_clk)
      );

      always @(posedge count_clk) begin
        if (rst | clear)
          count_reg <= 10'd0;
        else
          count_reg <= count_next;
      end

      assign count[c] = count_reg;
    end
  endgenerate

  // Query, compared a cycle after the read port served it
  reg zero_reg;
  reg query_read;

  always @(posedge clk) begin
    if (rst) begin
      query_read <= 1'b0;
      zero_reg <= 1'b0;
    end
    else begin
      query_read <= ~change_valid;
      if (query_read && !write_valid)
        zero_reg <= (write_base == 10'd0);
    end
  end

  assign query_zero = zero_reg;

  // A column starts only at count zero
  always @(posedge clk) begin
    if (!rst && start_valid)
      assert (count[query_column] == 10'd0);
  end

  // Raise and lower never meet: a column raises only with no update in flight
  always @(posedge clk) begin
    if (!rst)
      assert (!(raise_valid && lower_valid));
  end

endmodule
