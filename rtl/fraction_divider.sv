// Four-bit restoring divider for crossing fractions, two quotient bits a stage.
module fraction_divider (
  input  logic       clk,
  input  logic [7:0] numerator,       // never above the denominator
  input  logic [7:0] denominator,
  output logic [3:0] quotient         // one clock after the operands
);

  // FIRST TWO STEPS
  logic [8:0] trial3;
  logic [7:0] remainder3;
  logic [8:0] trial2;
  logic [7:0] remainder2;
  logic [1:0] upper_bits;

  always_comb begin
    trial3 = {numerator, 1'b0} - {1'b0, denominator};
    upper_bits[1] = ~trial3[8] | numerator[7];
    remainder3 = upper_bits[1] ? trial3[7:0] : {numerator[6:0], 1'b0};
    trial2 = {remainder3, 1'b0} - {1'b0, denominator};
    upper_bits[0] = ~trial2[8] | remainder3[7];
    remainder2 = upper_bits[0] ? trial2[7:0] : {remainder3[6:0], 1'b0};
  end

  // STAGE REGISTER
  logic [7:0] stage_remainder;
  logic [7:0] stage_denominator;
  logic [1:0] stage_upper;

  always_ff @(posedge clk) begin
    stage_remainder <= remainder2;
    stage_denominator <= denominator;
    stage_upper <= upper_bits;
  end

  // LAST TWO STEPS
  logic [8:0] trial1;
  logic [7:0] remainder1;
  logic [1:0] lower_bits;

  always_comb begin
    trial1 = {stage_remainder, 1'b0} - {1'b0, stage_denominator};
    lower_bits[1] = ~trial1[8] | stage_remainder[7];
    remainder1 = lower_bits[1] ? trial1[7:0] : {stage_remainder[6:0], 1'b0};
    lower_bits[0] = remainder1[7] | ({remainder1[6:0], 1'b0} >= stage_denominator);
  end

  assign quotient = {stage_upper, lower_bits};

endmodule
