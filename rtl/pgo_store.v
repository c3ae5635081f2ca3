// ---------------------------------------------------------------------------
// pgo_store.v : twelve-bank block store
// ---------------------------------------------------------------------------

module pgo_store (
  input               clk,
  input               scan_en,
  input               rst,

  input               rd_valid,
  input  [3:0]        rd_bank,
  input  [7:0]        rd_addr,

  input               wr_n_valid,
  input               wr_n_all,
  input  [3:0]        wr_n_bank,
  input  [7:0]        wr_n_addr,
  input  [383:0]      wr_n_data,

  input               wr_s_valid,
  input               wr_s_all,
  input  [3:0]        wr_s_bank,
  input  [7:0]        wr_s_addr,
  input  [383:0]      wr_s_data,

  output [12*384-1:0] bank_rd_data,
  output [11:0]       bank_rd_valid
);

  // North row banks 0 to 5
  genvar b;
  generate
    for (b = 0; b < 6; b = b + 1) begin : g_north
      pgo_bank #(
        .BANK (b)
      ) u_bank (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst           (rst),
        .rd_valid      (rd_valid),
        .rd_bank       (rd_bank),
        .rd_addr       (rd_addr),
        .wr_valid      (wr_n_valid),
        .wr_all        (wr_n_all),
        .wr_bank       (wr_n_bank),
        .wr_addr       (wr_n_addr),
        .wr_data       (wr_n_data),
        .rd_data       (bank_rd_data[384*b+383:384*b]),
        .rd_data_valid (bank_rd_valid[b])
      );
    end
  endgenerate

  // South row banks 6 to 11
  generate
    for (b = 6; b < 12; b = b + 1) begin : g_south
      pgo_bank #(
        .BANK (b)
      ) u_bank (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst           (rst),
        .rd_valid      (rd_valid),
        .rd_bank       (rd_bank),
        .rd_addr       (rd_addr),
        .wr_valid      (wr_s_valid),
        .wr_all        (wr_s_all),
        .wr_bank       (wr_s_bank),
        .wr_addr       (wr_s_addr),
        .wr_data       (wr_s_data),
        .rd_data       (bank_rd_data[384*b+383:384*b]),
        .rd_data_valid (bank_rd_valid[b])
      );
    end
  endgenerate

endmodule
