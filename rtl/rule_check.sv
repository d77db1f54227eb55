// Rule check of the sweep's measurements and the report records it writes into the FIFO.
module rule_check (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // MEASUREMENTS
  input  logic [3:0]             measure_valid,
  output logic [3:0]             measure_ready,
  input  logic [3:0][54:0]       measure_data,

  // BAND DONE
  input  logic                   band_done_valid,
  output logic                   band_done_ready,
  input  logic [15:0]            done_flag_lines,
  input  logic [7:0]             done_flag_strips,
  input  logic                   done_flag_events,
  input  logic                   done_flag_band,
  input  logic                   done_flag_list,
  input  logic                   done_flag_overrun,
  input  logic [15:0]            done_base_line,
  input  logic [7:0]             done_base_frame,
  input  logic                   done_summary_first,
  input  logic [7:0]             done_summary_first_frame,
  input  logic                   done_summary_second,
  input  logic [7:0]             done_summary_second_frame,

  // FRAME SETS
  input  logic [1:0][15:0]       set_origin,
  input  logic [1:0][15:0][14:0] set_rules,
  input  logic                   drop_mode,

  // FIFO WRITE SIDE
  output logic                   fifo_write,
  output logic [63:0]            fifo_write_data,
  input  logic [3:0]             fifo_free,
  input  logic                   report_in_reset,
  input  logic                   discard_valid,
  input  logic [3:0]             discard_count
);

  import wgc_pkg::*;

  typedef struct packed {
    logic [1:0]  class_code;
    logic        kind;
    logic [9:0]  value;          // limited to 1,023
    logic [11:0] x;
    logic [15:0] line;
    logic [7:0]  frame;
  } measurement_t;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_FLAG,
    STEP_FIRST,
    STEP_SECOND,
    STEP_ACCEPT
  } step_t;

  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  function automatic measurement_t unpack_measurement(input logic [54:0] word);
    measurement_t unpacked;
    logic [15:0] value;
    value = word[MEASURE_VALUE_MSB:MEASURE_VALUE_LSB];
    unpacked.class_code = word[MEASURE_CLASS_MSB:MEASURE_CLASS_LSB];
    unpacked.kind = word[MEASURE_KIND];
    unpacked.value = (value[15:10] != 6'd0) ? 10'd1023 : value[9:0];
    unpacked.x = word[MEASURE_X_MSB:MEASURE_X_LSB];
    unpacked.line = word[MEASURE_LINE_MSB:MEASURE_LINE_LSB];
    unpacked.frame = word[MEASURE_FRAME_MSB:MEASURE_FRAME_LSB];
    return unpacked;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [15:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    return sum[16] ? COUNT_LIMIT : sum[15:0];
  endfunction

  // Lowest requester after the last grant, one-hot.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (request[index]) begin
        grant = 4'b0001 << index;
      end
    end
    return grant;
  endfunction

  // INPUT QUEUES
  // Each slot is written on its own gated clock, so the check for a single
  // driver is off here.
  // verilator lint_off MULTIDRIVEN
  measurement_t [3:0] slot;
  // verilator lint_on MULTIDRIVEN
  logic [3:0] slot_valid;
  logic [3:0] slot_valid_next;
  logic [3:0] push;
  logic [3:0] select;               // one-hot, the slot offered to the compare this cycle
  logic [3:0] select_next;
  logic [1:0] last_grant;
  logic [1:0] last_grant_next;
  logic [1:0] select_index;

  // COMPARE
  measurement_t chosen;
  logic parity;
  logic [15:0][14:0] rules;
  logic [15:0] origin;
  logic [15:0] breaks;
  logic [3:0] rule_index;
  logic hit;
  logic [15:0] reported_x;
  logic [63:0] defect_record;

  // RECORD REGISTER
  logic record_pending;             // defect record waiting for two free entries
  logic [63:0] record_data;
  logic record_parity;
  logic [3:0] free_effective;
  logic room_control;
  logic room_defect;
  logic pop;
  logic new_write;
  logic new_drop;
  logic new_pending;
  logic pending_write;
  logic pending_drop;
  logic maybe_pending_next;

  // HELD CONTROL RECORDS
  logic held_any;
  logic held_any_next;
  logic drain;
  logic drain_flag;
  logic drain_summary;
  logic flag_held;
  logic flag_held_next;
  logic flag_folded;
  logic [4:0] flag_causes;          // overrun, carry, list, band, events
  logic [7:0] flag_strips;
  logic [15:0] flag_lines;
  logic [15:0] flag_base_line;
  logic [7:0] flag_base_frame;
  logic summary_held;
  logic summary_held_next;
  logic summary_folded;
  logic [7:0] summary_frame;
  logic [15:0] summary_written;
  logic [15:0] summary_dropped;
  logic [15:0] summary_flags;
  logic [63:0] flag_record;
  logic [63:0] summary_record;

  // BAND DONE SEQUENCE
  step_t step;
  step_t step_next;
  logic pipeline_empty;
  logic [4:0] done_causes;
  logic flag_raise;
  logic flag_deposit;
  logic summary_wanted;
  logic summary_deposit;
  logic [7:0] summary_new_frame;
  logic summary_parity;

  // COUNTS
  logic count_written;
  logic count_dropped;
  logic count_parity;
  logic open_parity;                // frame whose summary is due next
  logic [1:0][15:0] written_count;
  logic [1:0][15:0] dropped_count;
  logic [1:0][15:0] flag_count;
  logic [1:0][15:0] written_sum;
  logic [1:0][15:0] dropped_sum;
  logic [1:0][15:0] flag_sum;
  logic [1:0][15:0] discard_increment;
  logic [1:0] flag_increment;

  // FIFO ROOM
  // A write in flight is not yet in fifo_free.
  assign free_effective = (fifo_free > {3'd0, fifo_write}) ? fifo_free - {3'd0, fifo_write} : 4'd0;
  assign room_control = (free_effective >= 4'd1);
  assign room_defect = (free_effective >= 4'd2);

  // ARBITER
  assign push = measure_valid & measure_ready;
  assign select_index = {select[3] | select[2], select[3] | select[1]};

  // Held control records go out before any later defect record, so the
  // queues wait for them unless defects are being dropped anyway.
  assign held_any = flag_held || summary_held;
  assign drain = held_any && !report_in_reset && room_control && !record_pending;
  assign drain_flag = drain && flag_held;
  assign drain_summary = drain && !flag_held;
  assign pop = (select != 4'd0) && !record_pending && !drain && (!held_any || report_in_reset || drop_mode);

  always_comb begin
    for (int list = 0; list < 4; list++) begin
      slot_valid_next[list] = push[list] || (slot_valid[list] && !(pop && select[list]));
    end
  end

  assign last_grant_next = pop ? select_index : last_grant;
  assign select_next = round_robin(slot_valid_next, last_grant_next);

  // A slot that is full next cycle may still take a measurement if it is
  // certain to be popped then. Only registered state decides this.
  assign maybe_pending_next = (pop || record_pending) && !room_defect && !report_in_reset && !drop_mode;
  assign held_any_next = flag_held_next || summary_held_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      select <= '0;
      last_grant <= '0;
      measure_ready <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      select <= select_next;
      last_grant <= last_grant_next;
      measure_ready <= ~slot_valid_next | (select_next & {4{!maybe_pending_next && !held_any_next}});
    end
  end

  // one gate a slot
  logic [3:0] slot_clock;

  for (genvar list = 0; list < 4; list++) begin : slots
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push[list]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[list])
    );

    always_ff @(posedge slot_clock[list]) begin
      slot[list] <= unpack_measurement(measure_data[list]);
    end
  end

  // RULE COMPARE
  always_comb begin
    chosen = '0;
    for (int list = 0; list < 4; list++) begin
      if (select[list]) begin
        chosen = chosen | slot[list];
      end
    end
  end

  assign parity = chosen.frame[0];
  assign rules = set_rules[parity];
  assign origin = set_origin[parity];

  always_comb begin
    for (int rule = 0; rule < 16; rule++) begin
      breaks[rule] = rules[rule][RULE_ENABLE]
                     && (rules[rule][RULE_KIND] == chosen.kind)
                     && rules[rule][RULE_MASK_LSB + 32'(chosen.class_code)]
                     && !chosen.value[9]
                     && (chosen.value[8:0] < rules[rule][RULE_MINIMUM_MSB:RULE_MINIMUM_LSB]);
    end
  end

  always_comb begin
    rule_index = '0;
    for (int rule = 15; rule >= 0; rule--) begin
      if (breaks[rule]) begin
        rule_index = 4'(rule);
      end
    end
  end

  assign hit = (breaks != 16'd0);
  assign reported_x = {4'd0, chosen.x} + origin;
  assign defect_record = {RECORD_DEFECT, chosen.class_code, chosen.kind, rule_index, chosen.value, reported_x,
                          chosen.line, chosen.frame, 5'd0};

  // DEFECT DECISIONS
  assign new_write = pop && hit && !report_in_reset && room_defect && !held_any;
  assign new_drop = pop && hit && !new_write && (report_in_reset || drop_mode);
  assign new_pending = pop && hit && !new_write && !new_drop;
  assign pending_write = record_pending && !report_in_reset && room_defect;
  assign pending_drop = record_pending && (report_in_reset || (drop_mode && !room_defect));
  assign record_parity = record_data[5];

  // RECORD REGISTER
  assign flag_record = {RECORD_FLAG, flag_folded, flag_causes, flag_strips, flag_lines, flag_base_line,
                        flag_base_frame, 8'd0};
  assign summary_record = {RECORD_SUMMARY, summary_folded, 5'd0, summary_frame, summary_written, summary_dropped,
                           summary_flags};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      record_pending <= 1'b0;
      count_written <= 1'b0;
      count_dropped <= 1'b0;
      count_parity <= 1'b0;
    end else begin
      fifo_write <= drain || new_write || pending_write;
      record_pending <= new_pending || (record_pending && !pending_write && !pending_drop);
      count_written <= new_write || pending_write;
      count_dropped <= new_drop || pending_drop;
      count_parity <= record_pending ? record_parity : parity;
    end
  end

  logic record_clock;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (drain || pop),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (drain_flag) begin
      record_data <= flag_record;
    end else if (drain_summary) begin
      record_data <= summary_record;
    end else begin
      record_data <= defect_record;
    end
  end

  assign fifo_write_data = record_data;

  // BAND DONE SEQUENCE
  // A band's flag record and summaries follow its last defect record, so the
  // sequence starts once the queues and the record register are empty.
  assign pipeline_empty = (slot_valid == 4'd0) && (push == 4'd0) && !record_pending && !count_written
                          && !count_dropped;
  // The carry cause is reserved, since every strip has a carry slot for each list entry.
  assign done_causes = {done_flag_overrun, 1'b0, done_flag_list, done_flag_band, done_flag_events};
  assign flag_raise = (done_causes != 5'd0);
  assign flag_deposit = (step == STEP_FLAG) && flag_raise && !drain_flag;
  assign summary_wanted = ((step == STEP_FIRST) && done_summary_first) || ((step == STEP_SECOND) && done_summary_second);
  assign summary_deposit = summary_wanted && !drain_summary;
  assign summary_new_frame = (step == STEP_FIRST) ? done_summary_first_frame : done_summary_second_frame;
  assign summary_parity = summary_new_frame[0];

  always_comb begin
    step_next = step;
    case (step)
      STEP_IDLE: begin
        if (band_done_valid && pipeline_empty) begin
          step_next = STEP_FLAG;
        end
      end
      STEP_FLAG: begin
        if (!flag_raise || flag_deposit) begin
          step_next = STEP_FIRST;
        end
      end
      STEP_FIRST: begin
        if (!summary_wanted || summary_deposit) begin
          step_next = STEP_SECOND;
        end
      end
      STEP_SECOND: begin
        if (!summary_wanted || summary_deposit) begin
          step_next = STEP_ACCEPT;
        end
      end
      default: begin
        step_next = STEP_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      band_done_ready <= 1'b0;
    end else begin
      step <= step_next;
      band_done_ready <= (step_next == STEP_ACCEPT);
    end
  end

  // HELD FLAG RECORD
  // A record that finds one of its type held is folded into it: masks are
  // ORed, counts added, and the newer band or frame is kept.
  assign flag_held_next = flag_deposit || (flag_held && !drain_flag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_held <= 1'b0;
    end else begin
      flag_held <= flag_held_next;
    end
  end

  logic flag_clock;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_deposit),
    .test_enable (scan_en),
    .gated_clk   (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    flag_folded <= flag_held;
    flag_causes <= flag_held ? flag_causes | done_causes : done_causes;
    flag_strips <= flag_held ? flag_strips | done_flag_strips : done_flag_strips;
    flag_lines <= flag_held ? flag_lines | done_flag_lines : done_flag_lines;
    flag_base_line <= done_base_line;
    flag_base_frame <= done_base_frame;
  end

  // HELD SUMMARY
  assign summary_held_next = summary_deposit || (summary_held && !drain_summary);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_held <= 1'b0;
    end else begin
      summary_held <= summary_held_next;
    end
  end

  logic summary_clock;

  clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (summary_deposit),
    .test_enable (scan_en),
    .gated_clk   (summary_clock)
  );

  always_ff @(posedge summary_clock) begin
    summary_folded <= summary_held;
    summary_frame <= summary_new_frame;
    summary_written <= summary_held ? saturating_add(summary_written, written_sum[summary_parity])
                                    : written_sum[summary_parity];
    summary_dropped <= summary_held ? saturating_add(summary_dropped, dropped_sum[summary_parity])
                                    : dropped_sum[summary_parity];
    summary_flags <= summary_held ? saturating_add(summary_flags, flag_sum[summary_parity])
                                  : flag_sum[summary_parity];
  end

  // FRAME COUNTS
  // Counts are kept by frame parity. A flag record counts for the band's
  // first frame and, if a frame starts inside the band, for that frame too.
  // Records discarded by a report reset count for the frame due next.
  always_comb begin
    for (int frame_parity = 0; frame_parity < 2; frame_parity++) begin
      flag_increment[frame_parity] = flag_deposit
                                     && ((done_base_frame[0] == 1'(frame_parity)) || done_summary_first);
      discard_increment[frame_parity] = (discard_valid && (open_parity == 1'(frame_parity)))
                                        ? {12'd0, discard_count} : 16'd0;
      written_sum[frame_parity] = saturating_add(written_count[frame_parity],
                                                 {15'd0, count_written && (count_parity == 1'(frame_parity))});
      dropped_sum[frame_parity] = saturating_add(dropped_count[frame_parity],
                                                 discard_increment[frame_parity]
                                                 + {15'd0, count_dropped && (count_parity == 1'(frame_parity))});
      flag_sum[frame_parity] = saturating_add(flag_count[frame_parity], {15'd0, flag_increment[frame_parity]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
      dropped_count <= '0;
      flag_count <= '0;
      open_parity <= 1'b0;
    end else begin
      for (int frame_parity = 0; frame_parity < 2; frame_parity++) begin
        if (summary_deposit && (summary_parity == 1'(frame_parity))) begin
          written_count[frame_parity] <= '0;
          dropped_count[frame_parity] <= '0;
          flag_count[frame_parity] <= '0;
        end else begin
          written_count[frame_parity] <= written_sum[frame_parity];
          dropped_count[frame_parity] <= dropped_sum[frame_parity];
          flag_count[frame_parity] <= flag_sum[frame_parity];
        end
      end
      if (summary_deposit) begin
        open_parity <= ~summary_parity;
      end
    end
  end

endmodule
