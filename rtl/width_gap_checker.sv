// Conductor width-and-gap checker for one 4,096-pixel swath.
module width_gap_checker #(
  parameter int LIST_ENTRIES = 32
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_pix,
  input  logic         clk_rpt,
  input  logic         pix_rst_n,
  input  logic         rpt_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // PIXEL INPUT
  input  logic [31:0]  pix_tdata,
  input  logic [2:0]   pix_tuser,     // [0] start of frame, [1] start of line, [2] configuration
  input  logic         pix_tlast,
  input  logic         pix_tvalid,
  output logic         pix_tready,

  // PASS-THROUGH BUS
  input  logic [127:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [127:0] pt_out_data,
  output logic         pt_out_valid,

  // DEFECT OUTPUT
  output logic [63:0]  rpt_tdata,
  output logic         rpt_tlast,
  output logic         rpt_tvalid,
  input  logic         rpt_tready
);

endmodule
