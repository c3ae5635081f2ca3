// ---------------------------------------------------------------------------
// pgo_clock_gate.v : integrated clock gate with scan enable
// ---------------------------------------------------------------------------

module pgo_clock_gate (
  input  clk,
  input  en,
  input  scan_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
