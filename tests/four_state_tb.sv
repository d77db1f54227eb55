`timescale 1ns/1ps

module four_state_tb;

  localparam real PIX_PERIOD_NS = 8.333;
  localparam real RPT_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int MESSAGE_LIMIT = 8;

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_rpt = 1'b0;

  always #(PIX_PERIOD_NS / 2.0) clk_pix = ~clk_pix;

  // The report clock starts at an unrelated phase.
  initial begin
    #3.7;
    forever #(RPT_PERIOD_NS / 2.0) clk_rpt = ~clk_rpt;
  end

  // DESIGN UNDER TEST
  // Inputs are idle in functional mode, with data unknown while its valid is low. rpt_tready
  // stays low, so that a record that is presented, or a valid bit that was never reset, is held.
  logic         pix_rst_n = 1'b0;
  logic         rpt_rst_n = 1'b0;
  wire  [8:0]   scan_out;
  wire          pix_tready;
  wire  [127:0] pt_out_data;
  wire          pt_out_valid;
  wire  [63:0]  rpt_tdata;
  wire          rpt_tlast;
  wire          rpt_tvalid;

  width_gap_checker dut (
    .clk_pix      (clk_pix),
    .clk_rpt      (clk_rpt),
    .pix_rst_n    (pix_rst_n),
    .rpt_rst_n    (rpt_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out),
    .pix_tdata    ('x),
    .pix_tuser    ('x),
    .pix_tlast    (1'bx),
    .pix_tvalid   (1'b0),
    .pix_tready   (pix_tready),
    .pt_in_data   ('x),
    .pt_in_valid  (1'b0),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .rpt_tdata    (rpt_tdata),
    .rpt_tlast    (rpt_tlast),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tready   (1'b0)
  );

  // CHECKS
  // Outputs are checked from the assertion of the resets on, on each falling edge of their clock.
  logic checking = 1'b0;
  logic in_reset = 1'b1;
  int   failures = 0;
  int   pix_samples = 0;
  int   rpt_samples = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MESSAGE_LIMIT) $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check_pixel_side();
    pix_samples++;
    if ($isunknown({pix_tready, pt_out_valid}))
      fail($sformatf("pix_tready is %b and pt_out_valid %b", pix_tready, pt_out_valid));
    else if (in_reset && (pix_tready || pt_out_valid))
      fail($sformatf("pix_tready is %b and pt_out_valid %b in reset", pix_tready, pt_out_valid));
    if (pt_out_valid === 1'b1 && $isunknown(pt_out_data)) fail($sformatf("pt_out_data is %h while valid", pt_out_data));
  endfunction

  function automatic void check_report_side();
    rpt_samples++;
    if ($isunknown({rpt_tvalid, rpt_tlast}))
      fail($sformatf("rpt_tvalid is %b and rpt_tlast %b", rpt_tvalid, rpt_tlast));
    else if (in_reset && rpt_tvalid)
      fail("rpt_tvalid is 1 in reset");
    if (rpt_tvalid === 1'b1 && $isunknown(rpt_tdata)) fail($sformatf("rpt_tdata is %h while valid", rpt_tdata));
  endfunction

  always @(negedge clk_pix) if (checking) check_pixel_side();
  always @(negedge clk_rpt) if (checking) check_report_side();

  // SEQUENCE
  // Every flop and memory starts unknown. Both resets are asserted from the start and must
  // act before the first clock edge, since no flop has been clocked out of X by then.
  initial begin
    #0.5;
    checking = 1'b1;
    check_pixel_side();
    check_report_side();

    repeat (RESET_CYCLES) @(negedge clk_pix);
    #0.5;
    pix_rst_n = 1'b1;
    rpt_rst_n = 1'b1;
    in_reset = 1'b0;

    repeat (RUN_CYCLES) @(negedge clk_pix);
    if (pix_tready !== 1'b1) fail($sformatf("pix_tready is %b after the reset", pix_tready));
    $display("%0d pixel-side and %0d report-side samples, pix_tready %b, pt_out_valid %b, rpt_tvalid %b",
             pix_samples, rpt_samples, pix_tready, pt_out_valid, rpt_tvalid);
    if (failures > 0) $fatal(1, "FOUR-STATE RESET FAILED: %0d errors", failures);
    $display("FOUR-STATE RESET PASSED");
    $finish;
  end

  initial begin
    #((RESET_CYCLES + RUN_CYCLES + 100) * PIX_PERIOD_NS);
    $fatal(1, "FOUR-STATE RESET FAILED: time limit reached");
  end

endmodule
