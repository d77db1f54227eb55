// The line-length flag as the spare cells build it, in four parts that each lie near the base logic they read.
module line_length_beats (
  input  logic clk,
  input  logic rst_n,
  input  logic pixel_beat,             // a pixel beat accepted on this edge
  input  logic pix_start_of_line,      // pix_tuser[1]
  input  logic line_open,
  input  logic line_seen,
  output logic short_beat,
  output logic stray_beat
);

  // Only these two registers see the pixel ports, and their logic is written as the cells of one
  // spare group, so that it fits in the group beside the pixel beat's net.
  logic start_refused;                 // no pixel beat with start of line
  logic line_closed;
  logic short_next;
  logic open_or_start;                 // a line open, or a start of line
  logic seen_refused;                  // no pixel beat after a start of line
  logic stray_next;

  sg13g2_nand2_1 u_start (.A(pixel_beat), .B(pix_start_of_line), .Y(start_refused));
  sg13g2_inv_1 u_closed (.A(line_open), .Y(line_closed));
  sg13g2_nor2_1 u_short (.A(start_refused), .B(line_closed), .Y(short_next));
  sg13g2_mux2_1 u_open_or_start (.A0(pix_start_of_line), .A1(line_open), .S(line_open), .X(open_or_start));
  sg13g2_nand2_1 u_seen (.A(pixel_beat), .B(line_seen), .Y(seen_refused));
  sg13g2_nor2_1 u_stray (.A(open_or_start), .B(seen_refused), .Y(stray_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_beat <= 1'b0;
      stray_beat <= 1'b0;
    end else begin
      short_beat <= short_next;
      stray_beat <= stray_next;
    end
  end

endmodule

module line_length_lines (
  input  logic clk,
  input  logic rst_n,
  input  logic beat_start_of_line,     // a start of line was accepted on the edge before
  input  logic short_beat,
  input  logic stray_beat,
  output logic line_seen,
  output logic line_mark
);

  logic line_long;
  logic [1:0] length_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_seen <= 1'b0;
      line_long <= 1'b0;
      length_count <= 2'd0;
    end else if (beat_start_of_line) begin
      line_seen <= 1'b1;
      line_long <= 1'b0;
      if (short_beat || line_long) begin
        length_count <= 2'd3;
      end else if (length_count != 2'd0) begin
        length_count <= length_count - 2'd1;
      end
    end else if (stray_beat) begin
      line_long <= 1'b1;
    end
  end

  assign line_mark = (length_count != 2'd0);

endmodule

module line_length_marks (
  input  logic clk,
  input  logic rst_n,
  input  logic line_mark,
  input  logic token_valid,
  input  logic token_idle_close,
  input  logic line_open,
  input  logic current_enable,         // enable of the chainer's current-line gate, token_finish or reset
  input  logic done_enable,            // enable of the chainer's line-done gate
  input  logic line_done_valid,
  input  logic line_overflow,
  input  logic band_close_valid,
  output logic line_overflow_changed,
  output logic band_flag_length
);

  logic idle_open;                     // an idle close finds a line open
  logic current_length;
  logic done_length;
  logic flag_length;
  logic flag_length_next;

  assign idle_open = token_valid & token_idle_close & line_open;

  // The current-line gate's enable also holds while the reset is low, when the register is held anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_length <= 1'b0;
      done_length <= 1'b0;
    end else begin
      if (current_enable) begin
        current_length <= line_mark;
      end
      if (done_enable) begin
        done_length <= current_length;
      end
    end
  end

  assign flag_length_next = flag_length | (line_done_valid & done_length) | idle_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_length <= 1'b0;
      band_flag_length <= 1'b0;
    end else if (band_close_valid) begin
      flag_length <= 1'b0;
      band_flag_length <= flag_length_next;
    end else begin
      flag_length <= flag_length_next;
    end
  end

  // A marked line done sets its band line as an overflowing line does. The overflow flag is
  // read only with a line done, and cleared by it, so the two can share its loads.
  assign line_overflow_changed = line_overflow | (line_done_valid & done_length);

endmodule

module line_length_causes (
  input  logic clk,
  input  logic rst_n,
  input  logic band_enable,            // enable of the sweep's band gate, begin_sweep or reset
  input  logic band_flag_length,
  input  logic flag_raise,             // any cause of the finished band
  input  logic length_cause_next,      // data input of flag_causes[3]
  output logic flag_raise_changed,
  output logic length_cause_next_changed
);

  // The band's causes reach the rule check's state on one of its longest paths, so the OR that
  // adds the new cause is a multiplexer, the fastest spare from data to output. The part is
  // written as the cells of one spare group, so that it lies in the group beside the rule check.
  // The band gate's enable also holds while the reset is low, when the register is held anyway.
  logic done_flag_length;
  logic done_flag_next;
  logic done_cleared;                  // done_flag_length low
  logic keep_done;                     // no enable, done_flag_length high
  logic load_refused;                  // not (enable and band_flag_length)
  logic cause_refused;                 // neither cause

  sg13g2_inv_1 u_done_cleared (.A(done_flag_length), .Y(done_cleared));
  sg13g2_nor2_1 u_keep (.A(band_enable), .B(done_cleared), .Y(keep_done));
  sg13g2_a21oi_1 u_load (.A1(band_enable), .A2(band_flag_length), .B1(keep_done), .Y(load_refused));
  sg13g2_inv_2 u_next (.A(load_refused), .Y(done_flag_next));
  sg13g2_mux2_1 u_raise (.A0(flag_raise), .A1(done_flag_length), .S(done_flag_length), .X(flag_raise_changed));
  sg13g2_nor2_1 u_cause (.A(length_cause_next), .B(done_flag_length), .Y(cause_refused));
  sg13g2_nand2_1 u_cause_next (.A(cause_refused), .B(cause_refused), .Y(length_cause_next_changed));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag_length <= 1'b0;
    end else begin
      done_flag_length <= done_flag_next;
    end
  end

endmodule
