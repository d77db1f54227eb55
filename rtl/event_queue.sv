// Event queue of the contour chainer: two writes and one read a clock.
module event_queue #(
  parameter int WIDTH = 31
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            write_valid,    // lane 1 only with lane 0
  input  logic                  replace,        // lane 1 rewrites the last entry, without a write
  input  logic [1:0][WIDTH-1:0] write_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [5:0]            count
);

  logic [31:0][WIDTH-1:0] entry;
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic [4:0]       second_pointer;
  logic [WIDTH-1:0] even_data;
  logic [WIDTH-1:0] odd_data;

  // Consecutive entries alternate between even and odd places, so each place takes one
  // of the two lanes in a clock and needs a single load select. The last entry lies in the
  // place of the other parity from the write pointer, where lane 1 goes.
  assign second_pointer = write_pointer + 5'd1;
  assign even_data = write_pointer[0] ? write_data[1] : write_data[0];
  assign odd_data = write_pointer[0] ? write_data[0] : write_data[1];

  // ENTRIES
  logic [31:0] entry_load;
  logic [31:0] entry_clock;

  for (genvar i = 0; i < 32; i++) begin : g_entry
    assign entry_load[i] = (write_valid[0] && write_pointer == 5'(i)) || (write_valid[1] && second_pointer == 5'(i))
                         || (replace && write_pointer == 5'(i + 1));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry[i] <= (i % 2 == 1) ? odd_data : even_data;
    end
  end

  // POINTERS
  logic [5:0] written;

  assign written = {5'd0, write_valid[0]} + {5'd0, write_valid[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
    end else begin
      write_pointer <= write_pointer + written[4:0];
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + written - {5'd0, pop};
    end
  end

  assign head_valid = count != 6'd0;
  assign head_data = entry[read_pointer];

endmodule
