// Source select in front of each list entry bit, behind the entry's own clock gate.
module list_select #(
  parameter int WIDTH = 1
) (
  input  logic             up_select,
  input  logic             down_select,
  input  logic             load_select,
  input  logic [WIDTH-1:0] up,
  input  logic [WIDTH-1:0] down,
  input  logic [WIDTH-1:0] load,
  output logic [WIDTH-1:0] data
);

  // The selects are one-hot whenever the entry's clock runs, and the gate holds the entry, so an
  // and-or takes the place of the kit multiplexer. The synthesizer builds it from about two cells a bit.
  assign data = (up & {WIDTH{up_select}}) | (down & {WIDTH{down_select}}) | (load & {WIDTH{load_select}});

endmodule
