// Integrated clock gate with a scan enable that forces the clock on.
module clock_gate (
  input  logic clk,
  input  logic enable,        // sampled while clk is low
  input  logic test_enable,   // scan_en
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
