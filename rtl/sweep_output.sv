// Output register of one list, placing each measurement in its frame.
module sweep_output
  import wgc_pkg::*;
#(
  parameter logic [1:0] CLASS_CODE = 2'd0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FROM THE LIST
  input  logic                    pair_valid,
  input  logic [PAIR_BITS-1:0]    pair_data,
  output logic                    pair_pop,

  // BAND DESCRIPTOR
  input  logic [15:0]             base_line,
  input  logic [7:0]              base_frame,
  input  logic                    change_valid,
  input  logic [3:0]              change_line,
  input  logic [15:0]             change_origin,  // frame line of band line 0 in the new frame
  input  logic [7:0]              change_frame,

  // TO THE RULE CHECK
  output logic                    measure_valid,
  input  logic                    measure_ready,
  output logic [MEASURE_BITS-1:0] measure_data
);

  logic [4:0]  line;
  logic        in_change;
  logic [15:0] origin;
  logic [15:0] frame_line;
  logic [7:0]  frame;

  // FRAME
  // Lines of carried edges are negative and always belong to the base frame.
  assign line = pair_data[PAIR_LINE_MSB:PAIR_LINE_LSB];
  assign in_change = change_valid & ~line[4] & (line[3:0] >= change_line);
  assign origin = in_change ? change_origin : base_line;
  assign frame_line = origin + {{11{line[4]}}, line};
  assign frame = in_change ? change_frame : base_frame;

  // REGISTER
  assign pair_pop = pair_valid & (~measure_valid | measure_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else if (pair_pop) begin
      measure_valid <= 1'b1;
    end else if (measure_ready) begin
      measure_valid <= 1'b0;
    end
  end

  logic data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pair_pop),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    measure_data <= {CLASS_CODE, pair_data[PAIR_KIND], pair_data[PAIR_VALUE_MSB:PAIR_VALUE_LSB],
                     pair_data[PAIR_X_MSB:PAIR_X_LSB], frame_line, frame};
  end

endmodule
