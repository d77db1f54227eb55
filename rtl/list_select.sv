// Four-way select in front of each list entry bit, one kit multiplexer a bit.
module list_select #(
  parameter int WIDTH = 1
) (
  input  logic [1:0]       select,    // 0 hold, 1 shift up, 2 shift down, 3 load
  input  logic [WIDTH-1:0] hold,
  input  logic [WIDTH-1:0] up,
  input  logic [WIDTH-1:0] down,
  input  logic [WIDTH-1:0] load,
  output logic [WIDTH-1:0] data
);

  // The kit multiplexer is placed by hand because the synthesizer builds this select from three or
  // four smaller cells a bit, which nearly doubles a list's cell count for 4% less area.
  for (genvar index = 0; index < WIDTH; index++) begin : bits
    sg13g2_mux4_1 u_mux (
      .A0 (hold[index]),
      .A1 (up[index]),
      .A2 (down[index]),
      .A3 (load[index]),
      .S0 (select[0]),
      .S1 (select[1]),
      .X  (data[index])
    );
  end

endmodule
