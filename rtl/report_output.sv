// Report stream output that presents each record until it is taken.
module report_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FIFO READ SIDE
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_read,

  // REPORT STREAM
  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,
  output logic        rpt_tvalid,
  input  logic        rpt_tready
);

  import wgc_pkg::*;

  logic capture;

  // The FIFO's read register is the second buffer stage, so the read strobe
  // comes straight from tready. A registered strobe would need a further
  // record register here, which a pixel reset could not discard.
  assign fifo_read = !rpt_tvalid || rpt_tready;
  assign capture = fifo_read && fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_tvalid <= 1'b0;
      rpt_tlast <= 1'b0;
    end else if (fifo_read) begin
      rpt_tvalid <= fifo_valid;
      rpt_tlast <= fifo_valid && (fifo_data[63:62] == RECORD_SUMMARY);
    end
  end

  logic data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    rpt_tdata <= fifo_data;
  end

endmodule
