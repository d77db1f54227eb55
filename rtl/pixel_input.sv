// Pixel stream input with the configuration shadow set and the two frame sets.
module pixel_input (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PIXEL STREAM
  input  logic [31:0]            pix_tdata,
  input  logic [2:0]             pix_tuser,     // [0] start of frame, [1] start of line, [2] configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   pix_tlast,     // lines are counted in beats
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   pix_tvalid,
  output logic                   pix_tready,

  // BEATS
  output logic                   beat_valid,
  output logic [31:0]            beat_data,
  output logic                   beat_start_of_line,
  output logic                   beat_start_of_frame,
  output logic [7:0]             frame_number,

  // FRAME SETS
  output logic [1:0][7:0]        set_threshold,
  output logic [1:0][15:0]       set_origin,
  output logic [1:0][15:0][14:0] set_rules
);

  import wgc_pkg::*;

  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDRESS_ORIGIN = 8'h01;
  localparam logic [3:0] ADDRESS_RULE_PAGE = 4'h1;
  localparam logic [7:0] THRESHOLD_RESET = 8'd128;
  localparam logic [9:0] LAST_BEAT = 10'd1023;

  logic accept;
  logic configuration;
  logic pixel_beat;
  logic line_start;
  logic frame_start;
  logic beat_pass;
  logic new_parity;
  logic [7:0] address;
  logic [8:0] minimum;
  logic [RULE_BITS-1:0] rule_word;

  logic line_open;
  logic [9:0] beat_index;           // next beat of the open line

  logic [7:0] shadow_threshold;
  logic [15:0] shadow_origin;
  logic [15:0][14:0] shadow_rules;

  // HANDSHAKE
  // The synchronized reset is itself a register output, so tready rises on
  // the second edge after release without a further flop.
  assign pix_tready = rst_n;
  assign accept = pix_tvalid && rst_n;

  // DECODE
  assign configuration = pix_tuser[2];
  assign pixel_beat = accept && !configuration;
  assign line_start = pix_tuser[1];
  assign frame_start = pix_tuser[0];
  assign beat_pass = line_start || line_open;
  assign new_parity = ~frame_number[0];

  assign address = pix_tdata[31:24];

  // Minimums above 256 are stored as 256.
  assign minimum = (pix_tdata[8] && (pix_tdata[7:0] != 8'd0)) ? 9'd256 : pix_tdata[8:0];
  assign rule_word = {pix_tdata[23], pix_tdata[22], pix_tdata[21:18], minimum};

  // SHADOW SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_threshold <= THRESHOLD_RESET;
      shadow_origin <= '0;
      shadow_rules <= '0;
    end else if (accept && configuration) begin
      if (address == ADDRESS_THRESHOLD) begin
        shadow_threshold <= pix_tdata[7:0];
      end
      if (address == ADDRESS_ORIGIN) begin
        shadow_origin <= pix_tdata[15:0];
      end
      if (address[7:4] == ADDRESS_RULE_PAGE) begin
        shadow_rules[address[3:0]] <= rule_word;
      end
    end
  end

  // FRAME SETS
  logic [1:0] set_load;
  logic [1:0] set_clock;

  for (genvar p = 0; p < 2; p++) begin : g_set
    assign set_load[p] = pixel_beat && frame_start && (new_parity == 1'(p));

    // open while rst_n is low, so that the reset acts without a reset edge
    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_load[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (set_clock[p])
    );

    always_ff @(posedge set_clock[p] or negedge rst_n) begin
      if (!rst_n) begin
        set_threshold[p] <= THRESHOLD_RESET;
        set_origin[p] <= '0;
        set_rules[p] <= '0;
      end else begin
        set_threshold[p] <= shadow_threshold;
        set_origin[p] <= shadow_origin;
        set_rules[p] <= shadow_rules;
      end
    end
  end

  // FRAME NUMBER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= 8'hFF;
    end else if (pixel_beat && frame_start) begin
      frame_number <= frame_number + 8'd1;
    end
  end

  // LINE LENGTH
  // Beats beyond the 1,024th of a line and beats before the first start of
  // line are not passed on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      beat_index <= '0;
    end else if (pixel_beat) begin
      if (line_start) begin
        line_open <= 1'b1;
        beat_index <= 10'd1;
      end else if (line_open) begin
        line_open <= (beat_index != LAST_BEAT);
        beat_index <= beat_index + 10'd1;
      end
    end
  end

  // BEATS OUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start_of_line <= 1'b0;
      beat_start_of_frame <= 1'b0;
    end else begin
      beat_valid <= pixel_beat && beat_pass;
      beat_start_of_line <= pixel_beat && line_start;
      beat_start_of_frame <= pixel_beat && frame_start && beat_pass;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pix_tdata;
  end

endmodule
