// The line-length flag as the spare cells build it, in four parts that each lie near the base logic they read.
module line_length_beats (
  input  logic clk,
  input  logic rst_n,
  input  logic pixel_beat,             // a pixel beat accepted on this edge
  input  logic pix_start_of_line,      // pix_tuser[1]
  input  logic line_open,
  input  logic beat_start_of_line,     // a start of line was accepted on the edge before
  input  logic token_idle_close,       // the idle close, which the extractor sets with its token
  output logic bad_beat
);

  // Only bad_beat sees the pixel ports, and its logic is written as the cells of one spare group,
  // so that it fits in the group beside the pixel beat's net.
  logic line_seen;
  logic unseen;                        // neither line_seen nor a start of line
  logic seen_next;
  logic seen_refused;                  // seen_next low
  logic stray;                         // no line open, and a line seen
  logic bad_select;
  logic bad_refused;                   // not a bad beat
  logic bad_next;

  sg13g2_nor2_1 u_unseen (.A(line_seen), .B(beat_start_of_line), .Y(unseen));
  sg13g2_nor2_1 u_seen (.A(unseen), .B(token_idle_close), .Y(seen_next));
  sg13g2_inv_1 u_seen_refused (.A(seen_next), .Y(seen_refused));
  sg13g2_nor2_1 u_stray (.A(line_open), .B(seen_refused), .Y(stray));
  sg13g2_mux2_1 u_select (.A0(stray), .A1(line_open), .S(pix_start_of_line), .X(bad_select));
  sg13g2_nand2_1 u_bad (.A(pixel_beat), .B(bad_select), .Y(bad_refused));
  sg13g2_inv_1 u_bad_next (.A(bad_refused), .Y(bad_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_beat <= 1'b0;
      line_seen <= 1'b0;
    end else begin
      bad_beat <= bad_next;
      line_seen <= seen_next;
    end
  end

endmodule

module line_length_lines (
  input  logic clk,
  input  logic rst_n,
  input  logic beat_start_of_line,     // a start of line was accepted on the edge before
  input  logic beat_start_of_frame,
  input  logic bad_beat,
  input  logic line_open,
  input  logic current_valid,          // the chainer holds a line whose line done is to come
  input  logic token_idle_close,
  input  logic line_done_valid,
  output logic line_mark
);

  logic line_long;
  logic [1:0] length_count;
  logic held_mark;
  logic mark_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_long <= 1'b0;
      length_count <= 2'd0;
    end else if (beat_start_of_line) begin
      line_long <= 1'b0;
      if (bad_beat || line_long) begin
        length_count <= 2'd3;
      end else if (length_count != 2'd0) begin
        length_count <= length_count - 2'd1;
      end
    end else if (bad_beat) begin
      line_long <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_mark <= 1'b0;
      mark_pending <= 1'b0;
    end else begin
      if (!mark_pending) begin
        held_mark <= length_count[1] | line_long | bad_beat | (line_open & ~beat_start_of_frame);
      end
      mark_pending <= (beat_start_of_frame & current_valid) | token_idle_close | (mark_pending & ~line_done_valid);
    end
  end

  assign line_mark = mark_pending ? held_mark : (length_count != 2'd0);

endmodule

module line_length_marks (
  input  logic clk,
  input  logic rst_n,
  input  logic line_mark,
  input  logic line_done_valid,
  input  logic line_overflow,
  input  logic band_close_valid,
  output logic line_overflow_changed,
  output logic band_flag_length
);

  logic flag_length;
  logic flag_length_next;

  assign flag_length_next = flag_length | (line_done_valid & line_mark);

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
  assign line_overflow_changed = line_overflow | (line_done_valid & line_mark);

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
