// Two register stages for the pass-through bus.
module passthrough_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid
);

  logic [127:0] first_data;
  logic first_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      out_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_data <= in_data;
    out_data <= first_data;
  end

endmodule
