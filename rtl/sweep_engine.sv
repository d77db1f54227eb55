// Band sweep in eight strips, feeding the four active lists from the segment banks.
module sweep_engine
  import wgc_pkg::*;
#(
  parameter int LIST_ENTRIES = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // BAND DESCRIPTOR
  input  logic                        sweep_start,
  input  logic [9:0]                  band_count,
  input  logic [15:0]                 band_base_line,
  input  logic [7:0]                  band_base_frame,
  input  logic                        band_change_valid,
  input  logic [3:0]                  band_change_line,
  input  logic [15:0]                 band_change_base_line,
  input  logic [7:0]                  band_change_frame,
  input  logic                        band_frame_end,
  input  logic                        band_idle_closed,
  input  logic [15:0]                 band_flag_lines,
  input  logic                        band_flag_events,
  input  logic                        band_flag_band,
  input  logic                        overrun,
  output logic                        sweep_busy,

  // SEGMENT READS
  output logic                        read_enable,
  output logic [8:0]                  read_word,
  input  logic [63:0]                 read_data_even,
  input  logic [63:0]                 read_data_odd,
  input  logic                        read_data_valid,

  // CARRY WRITES
  output logic                        carry_valid,
  output logic [9:0]                  carry_address,
  output logic [63:0]                 carry_data,
  input  logic                        carry_ready,

  // MEASUREMENTS
  output logic [3:0]                  measure_valid,
  input  logic [3:0]                  measure_ready,
  output logic [3:0][MEASURE_BITS-1:0] measure_data,

  // BAND DONE
  output logic                        band_done_valid,
  input  logic                        band_done_ready,
  output logic [15:0]                 done_flag_lines,
  output logic [7:0]                  done_flag_strips,
  output logic                        done_flag_events,
  output logic                        done_flag_band,
  output logic                        done_flag_list,
  output logic                        done_flag_overrun,
  output logic [15:0]                 done_base_line,
  output logic [7:0]                  done_base_frame,
  output logic                        done_summary_first,
  output logic [7:0]                  done_summary_first_frame,
  output logic                        done_summary_second,
  output logic [7:0]                  done_summary_second_frame
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    SETUP = 3'd1,
    READ = 3'd2,
    SETTLE = 3'd3,
    TOKEN = 3'd4,
    ABORT = 3'd5,
    FINISH = 3'd6,
    DONE = 3'd7
  } state_t;

  localparam int SLOT_BITS = $clog2(LIST_ENTRIES);
  localparam logic [9:0] CARRY_BASE_45 = 10'(1024 - 24 * LIST_ENTRIES);
  localparam logic [9:0] CARRY_BASE_135 = 10'(1024 - 16 * LIST_ENTRIES);
  localparam logic [9:0] CARRY_BASE = 10'(1024 - 8 * LIST_ENTRIES);
  localparam logic [9:0] STRIP_SLOTS = 10'(LIST_ENTRIES);

  state_t                         state;
  logic [2:0]                     strip;
  logic                           forward;        // forward pass of the strip
  logic                           carry_phase;    // reading the strip's carry slots
  logic [3:0]                     carry_line;     // last line of the carried diagonal entries read
  logic                           diagonal_side;  // reading the 135 degree slots
  logic [1:0]                     dumped;         // DUMP token sent to the 45 and 135 degree lists
  logic                           token_end;      // END tokens, else DUMP tokens
  logic [9:0]                     address;        // next segment address to request
  logic                           blocked;        // waiting for a list after a rewind
  logic [1:0]                     blocked_list;
  logic [3:0]                     token_pending;
  logic                           abort;
  logic                           list_clear;

  logic [3:0]                     list_clock;
  logic [3:0]                     gate_enable;
  logic [3:0][1:0]                push_valid;
  logic [3:0][1:0][ITEM_BITS-1:0] push_item;
  logic [3:0][1:0]                queue_count;
  logic [3:0]                     pair_valid;
  logic [3:0][PAIR_BITS-1:0]      pair_data;
  logic [3:0]                     pair_pop;
  logic [3:0]                     drop_valid;
  logic [3:0][3:0]                drop_line;
  logic [3:0][2:0]                drop_strip;
  logic [3:0]                     list_busy;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]                     offer_valid;    // the 90 degree list carries nothing
  logic [3:0][2:0]                offer_strip;
  logic [3:0][SLOT_BITS-1:0]      offer_index;
  logic [3:0][DIAGONAL_CARRY_BITS-1:0] offer_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]                     offer_pop;

  // START
  // A band that closes during a sweep also brings the overrun, and its sweep waits for the band done.
  logic start_pending;
  logic begin_sweep;

  assign begin_sweep = (sweep_start | start_pending) & ~sweep_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (sweep_start && sweep_busy) begin
      start_pending <= 1'b1;
    end else if (begin_sweep) begin
      start_pending <= 1'b0;
    end
  end

  // BAND REGISTERS
  // Carry slots written while this band is swept belong to the band being filled. The counts
  // move on when that pair starts to fill, so a band after an idle close finds none.
  logic [7:0][SLOT_BITS:0]      carried_now;
  logic [7:0][SLOT_BITS:0]      carried_next;
  logic [7:0][1:0][SLOT_BITS:0] diagonal_now;     // 45 and 135 degree slots
  logic [7:0][1:0][SLOT_BITS:0] diagonal_next;
  logic [9:0]                   strip_offset;
  logic [9:0]                   strip_carry_base;
  logic [9:0]                   strip_base_45;
  logic [9:0]                   strip_base_135;
  logic [1:0][SLOT_BITS:0]      strip_diagonal;
  logic                         diagonal_carried;
  logic                         first_side;       // no 45 degree slots, start with the 135 degree ones
  logic [9:0]                   first_side_base;

  assign strip_offset = 10'(strip) * STRIP_SLOTS;
  assign strip_carry_base = CARRY_BASE + strip_offset;
  assign strip_base_45 = CARRY_BASE_45 + strip_offset;
  assign strip_base_135 = CARRY_BASE_135 + strip_offset;
  assign strip_diagonal = diagonal_now[strip];
  assign diagonal_carried = strip_diagonal != '0;
  assign first_side = strip_diagonal[0] == '0;
  assign first_side_base = first_side ? strip_base_135 : strip_base_45;

  logic [9:0]      band_last;       // address of the band's last segment
  logic            band_empty;
  logic            idle_closed;
  logic [3:0]      change_line;
  logic            done_accept;

  assign done_accept = band_done_valid & band_done_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
    end else if (begin_sweep) begin
      sweep_busy <= 1'b1;
    end else if (done_accept) begin
      sweep_busy <= 1'b0;
    end
  end

  // loaded at the start of a sweep
  logic band_clock;

  // open while rst_n is low, so that the reset acts without a reset edge
  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (begin_sweep | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_clock)
  );

  always_ff @(posedge band_clock or negedge rst_n) begin
    if (!rst_n) begin
      done_base_line <= 16'd0;
      done_base_frame <= 8'd0;
      done_summary_first <= 1'b0;
      done_summary_second <= 1'b0;
      done_summary_second_frame <= 8'd0;
    end else begin
      done_base_line <= band_base_line;
      done_base_frame <= band_base_frame;
      done_summary_first <= band_change_valid;
      done_summary_second <= band_frame_end;
      done_summary_second_frame <= band_change_valid ? band_change_frame : band_base_frame;
    end
  end

  // descriptor copies for the sweep's own paths
  always_ff @(posedge band_clock) begin
    band_last <= band_count - 10'd1;
    band_empty <= band_count == 10'd0;
    idle_closed <= band_idle_closed;
    change_line <= band_change_line;
  end

  assign done_summary_first_frame = done_base_frame;

  // STATE
  logic       issue;
  logic       range_end;
  logic [9:0] range_last;
  logic [9:0] next_address;
  logic       rewind;
  logic       rewind_dump;
  logic [9:0] rewind_address;
  logic       rewind_carried;
  logic [3:0] rewind_line;
  logic [1:0] rewind_list;
  logic       pipe_empty;
  logic [3:0] pass_lists;
  logic [3:0] token_push;
  logic [1:0] dump_push;
  logic       lists_quiet;
  logic       carry_busy;

  assign abort = overrun & sweep_busy & (state != DONE) & (state != IDLE);
  assign pass_lists = forward ? 4'b0001 : 4'b1110;
  assign lists_quiet = (list_busy == 4'd0) & (measure_valid == 4'd0) & ~carry_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      strip <= 3'd0;
      forward <= 1'b0;
      carry_phase <= 1'b0;
      carry_line <= 4'd15;
      diagonal_side <= 1'b0;
      dumped <= 2'b00;
      address <= 10'd0;
      blocked <= 1'b0;
      blocked_list <= 2'd0;
      token_pending <= 4'd0;
      token_end <= 1'b0;
      band_done_valid <= 1'b0;
    end else if (abort) begin
      state <= ABORT;
      blocked <= 1'b0;
      token_pending <= 4'd0;
    end else begin
      if (rewind) begin
        blocked <= rewind_dump;
        blocked_list <= rewind_list;
      end else if (blocked && queue_count[blocked_list] == 2'd0) begin
        blocked <= 1'b0;
      end

      dumped <= dumped | dump_push | {token_push[3], token_push[1]};

      case (state)
        IDLE: begin
          if (begin_sweep) begin
            state <= SETUP;
            strip <= 3'd0;
            forward <= 1'b0;
          end
        end

        SETUP: begin
          if (!forward) begin
            carry_phase <= 1'b0;
            dumped <= {2{idle_closed}};
            address <= band_last;
            state <= band_empty ? SETTLE : READ;
          end else if (carried_now[strip] != '0) begin
            carry_phase <= 1'b1;
            address <= strip_carry_base;
            state <= READ;
          end else begin
            carry_phase <= 1'b0;
            address <= 10'd0;
            state <= band_empty ? SETTLE : READ;
          end
        end

        READ, SETTLE: begin
          if (rewind) begin
            state <= READ;
            address <= rewind_address;
            carry_phase <= rewind_carried;
            carry_line <= rewind_line;
            diagonal_side <= rewind_list[1];
          end else if (issue && range_end) begin
            if (forward && carry_phase && !band_empty) begin
              carry_phase <= 1'b0;
              address <= 10'd0;
            end else if (!forward && carry_phase && !diagonal_side && strip_diagonal[1] != '0) begin
              diagonal_side <= 1'b1;
              address <= strip_base_135;
            end else if (!forward && carry_phase && carry_line != DIAGONAL_CARRY_LINE) begin
              carry_line <= carry_line - 4'd1;
              diagonal_side <= first_side;
              address <= first_side_base;
            end else begin
              state <= SETTLE;
            end
          end else if (issue) begin
            address <= next_address;
          end else if (state == SETTLE && pipe_empty) begin
            // backward pass: own segments, DUMP tokens, carried diagonal entries, END tokens
            if (!forward && dumped != 2'b11) begin
              state <= TOKEN;
              token_pending <= {~dumped[1], 1'b0, ~dumped[0], 1'b0};
              token_end <= 1'b0;
            end else if (!forward && !carry_phase && diagonal_carried) begin
              state <= READ;
              carry_phase <= 1'b1;
              carry_line <= 4'd15;
              diagonal_side <= first_side;
              address <= first_side_base;
            end else begin
              state <= TOKEN;
              token_pending <= pass_lists;
              token_end <= 1'b1;
            end
          end
        end

        TOKEN: begin
          token_pending <= token_pending & ~token_push;
          if ((token_pending & ~token_push) == 4'd0) begin
            if (!token_end) begin
              state <= SETTLE;
            end else if (!forward) begin
              forward <= 1'b1;
              state <= SETUP;
            end else if (strip != 3'd7) begin
              strip <= strip + 3'd1;
              forward <= 1'b0;
              state <= SETUP;
            end else begin
              state <= FINISH;
            end
          end
        end

        ABORT: begin
          state <= FINISH;
        end

        FINISH: begin
          if (lists_quiet) begin
            state <= DONE;
            band_done_valid <= 1'b1;
          end
        end

        default: begin
          if (band_done_ready) begin
            state <= IDLE;
            band_done_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Every list is clocked in the cycle after the abort so that it can be cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_clear <= 1'b0;
    end else begin
      list_clear <= abort;
    end
  end

  // REQUESTS
  // Two words a clock: the even word precedes the odd one going up and follows it going down.
  // The backward pass reads its own segments down and the carry slots up.
  logic [8:0] request_word;
  logic       request_even;
  logic       request_odd;
  logic       ascending;
  logic [9:0] slot_first;
  logic [9:0] slot_count;

  assign request_word = address[9:1];
  assign ascending = forward | carry_phase;
  assign slot_first = forward ? strip_carry_base : (diagonal_side ? strip_base_135 : strip_base_45);
  assign slot_count = forward ? 10'(carried_now[strip]) : 10'(strip_diagonal[diagonal_side]);
  assign range_last = carry_phase ? slot_first + slot_count - 10'd1 : band_last;
  assign request_even = ascending ? ~address[0] : 1'b1;
  assign request_odd = ascending ? ({request_word, 1'b1} <= range_last) : address[0];
  assign range_end = ascending ? ({request_word, 1'b1} >= range_last) : (request_word == 9'd0);
  assign next_address = ascending ? {request_word + 9'd1, 1'b0} : {request_word - 9'd1, 1'b1};
  assign issue = (state == READ) & ~blocked & ~rewind;

  // request stages, stage 3 meets the read data (three clocks after the request)
  logic [3:0]      stage_valid;
  logic [3:0][8:0] stage_word;
  logic [3:0]      stage_even;
  logic [3:0]      stage_odd;
  logic [3:0]      stage_carried;
  logic [3:0]      stage_forward;
  logic [3:0][3:0] stage_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid[0] <= issue & ~abort;
      stage_valid[1] <= stage_valid[0] & ~rewind & ~abort;
      stage_valid[2] <= stage_valid[1] & ~rewind & ~abort;
      stage_valid[3] <= stage_valid[2] & ~rewind & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_word[0] <= request_word;
      stage_even[0] <= request_even;
      stage_odd[0] <= request_odd;
      stage_carried[0] <= carry_phase;
      stage_forward[0] <= forward;
      stage_line[0] <= carry_line;
    end
    stage_word[3:1] <= stage_word[2:0];
    stage_even[3:1] <= stage_even[2:0];
    stage_odd[3:1] <= stage_odd[2:0];
    stage_carried[3:1] <= stage_carried[2:0];
    stage_forward[3:1] <= stage_forward[2:0];
    stage_line[3:1] <= stage_line[2:0];
  end

  assign read_enable = stage_valid[0];
  assign read_word = stage_word[0];
  assign pipe_empty = stage_valid == 4'd0;

  // DECODE
  // returns closing, wanted, list and item
  function automatic logic [ITEM_BITS+3:0] decode_word(
    input logic [63:0] word,
    input logic        forward_pass,
    input logic        carried,
    input logic [2:0]  strip_number,
    input logic [3:0]  line
  );
    logic [1:0]  class_code;
    logic [13:0] strip_base;
    logic [13:0] reference;
    logic [13:0] window_first;
    logic [13:0] window_last;
    logic [13:0] diagonal_first;
    logic [13:0] diagonal_last;
    logic [13:0] first_pixel;
    logic [13:0] last_pixel;
    logic [11:0] start;
    logic [11:0] stop;
    logic [3:0]  last_line;
    logic        in_window;
    logic        in_diagonal_window;
    logic        wanted;
    logic        closing;
    logic [ITEM_BITS-1:0] item;

    class_code = word[SEGMENT_CLASS_MSB:SEGMENT_CLASS_LSB];
    strip_base = {2'b0, strip_number, 9'd0};
    window_first = strip_base - 14'd16;
    window_last = strip_base + 14'd527;
    diagonal_first = strip_base - 14'd48;
    diagonal_last = strip_base + 14'd559;
    reference = {2'b0, word[SEGMENT_X16_MSB:SEGMENT_X16_LSB+4]};
    first_pixel = {2'b0, word[SEGMENT_FIRST_PIXEL_MSB:SEGMENT_FIRST_PIXEL_LSB]};
    last_pixel = {2'b0, word[SEGMENT_LAST_PIXEL_MSB:SEGMENT_LAST_PIXEL_LSB]};
    last_line = word[SEGMENT_LAST_LINE_MSB:SEGMENT_LAST_LINE_LSB];
    start = ($signed(first_pixel) < $signed(window_first)) ? window_first[11:0] : first_pixel[11:0];
    stop = ($signed(last_pixel) > $signed(window_last)) ? window_last[11:0] : last_pixel[11:0];
    in_diagonal_window = ($signed(reference) >= $signed(diagonal_first))
                         && ($signed(reference) <= $signed(diagonal_last));
    closing = 1'b0;
    item = '0;

    if (!forward_pass) begin
      in_window = ($signed(reference) >= $signed(window_first)) && ($signed(reference) <= $signed(window_last));
      if (carried) begin
        wanted = last_line == line;
      end else if (class_code == 2'd2) begin
        wanted = in_window;
      end else begin
        wanted = (class_code != 2'd0) && in_diagonal_window;
      end
      // Segments of one line can follow segments that close a line higher, so the carry waits for line 2.
      closing = class_code[0] && !carried && (last_line < DIAGONAL_CARRY_LINE - 4'd1);
      item[KEYED_KEY_MSB:KEYED_KEY_LSB] = word[SEGMENT_KEY_MSB:SEGMENT_KEY_LSB]
                                          + ((class_code == 2'd3 && !carried) ? DIAGONAL_KEY_SHIFT : 16'd0);
      item[KEYED_POLARITY] = word[SEGMENT_POLARITY];
      item[KEYED_PARITY] = word[SEGMENT_PARITY];
      item[KEYED_FIRST_MSB:KEYED_FIRST_LSB] = {carried, word[SEGMENT_FIRST_LINE_MSB:SEGMENT_FIRST_LINE_LSB]};
      item[KEYED_LAST_MSB:KEYED_LAST_LSB] = {carried, last_line};
      item[KEYED_CORE] = reference[11:9] == strip_number;
      item[KEYED_REFERENCE_MSB:KEYED_REFERENCE_LSB] = reference[8:0];
      item[KEYED_CARRIED] = carried;
    end else if (carried) begin
      in_window = 1'b1;
      wanted = 1'b1;
      item[RANGE_START_MSB:RANGE_START_LSB] = word[23:12];
      item[RANGE_STOP_MSB:RANGE_STOP_LSB] = word[11:0];
      item[RANGE_Y16_MSB:RANGE_Y16_LSB] = word[32:24];
      item[RANGE_PARITY] = word[33];
      item[RANGE_POLARITY] = word[34];
      item[RANGE_CARRIED] = 1'b1;
    end else begin
      in_window = ($signed(last_pixel) >= $signed(window_first)) && ($signed(first_pixel) <= $signed(window_last));
      wanted = (class_code == 2'd0) && in_window;
      item[RANGE_START_MSB:RANGE_START_LSB] = start;
      item[RANGE_STOP_MSB:RANGE_STOP_LSB] = stop;
      item[RANGE_Y16_MSB:RANGE_Y16_LSB] = {1'b0, word[SEGMENT_FIRST_LINE_MSB:SEGMENT_FIRST_LINE_LSB],
                                           word[SEGMENT_FRACTION_MSB:SEGMENT_FRACTION_LSB]};
      item[RANGE_PARITY] = word[SEGMENT_PARITY];
      item[RANGE_POLARITY] = word[SEGMENT_POLARITY];
    end
    return {closing, wanted, forward_pass ? 2'd0 : class_code, item};
  endfunction

  // DISTRIBUTION
  // A word whose list has no room rewinds the reads to that word, and the words after it are
  // dropped. The reads start again at once, so the word comes back after the read latency. A
  // diagonal list's first closing segment goes in as a DUMP token instead and is read again once
  // the list has written its carry slots: only this rewind holds the reads, until the list's
  // queue is empty.
  localparam logic [ITEM_BITS-1:0] END_TOKEN = ITEM_BITS'(1) << ITEM_END;
  localparam logic [ITEM_BITS-1:0] DUMP_TOKEN = ITEM_BITS'(1) << ITEM_DUMP;

  logic                 data_valid;
  logic                 data_ascending;
  logic [63:0]          first_word;
  logic [63:0]          second_word;
  logic [ITEM_BITS+3:0] first_decoded;
  logic [ITEM_BITS+3:0] second_decoded;
  logic                 first_wanted;
  logic                 second_wanted;
  logic [1:0]           first_list;
  logic [1:0]           second_list;
  logic                 first_closing;
  logic                 second_closing;
  logic [ITEM_BITS-1:0] first_item;
  logic [ITEM_BITS-1:0] second_item;
  logic                 first_dump;
  logic                 second_dump;
  logic [9:0]           first_address;
  logic [9:0]           second_address;
  logic [3:0][1:0]      list_free;
  logic                 first_fits;
  logic                 second_fits;
  logic                 first_kept;
  logic                 first_push;
  logic                 second_push;

  assign data_valid = stage_valid[3] & read_data_valid;
  assign data_ascending = stage_forward[3] | stage_carried[3];
  assign first_word = data_ascending ? read_data_even : read_data_odd;
  assign second_word = data_ascending ? read_data_odd : read_data_even;
  assign first_address = {stage_word[3], ~data_ascending};
  assign second_address = {stage_word[3], data_ascending};
  assign first_decoded = decode_word(first_word, stage_forward[3], stage_carried[3], strip, stage_line[3]);
  assign second_decoded = decode_word(second_word, stage_forward[3], stage_carried[3], strip, stage_line[3]);
  assign first_wanted = data_valid & (data_ascending ? stage_even[3] : stage_odd[3]) & first_decoded[ITEM_BITS+2];
  assign second_wanted = data_valid & (data_ascending ? stage_odd[3] : stage_even[3]) & second_decoded[ITEM_BITS+2];
  assign first_list = first_decoded[ITEM_BITS+1:ITEM_BITS];
  assign second_list = second_decoded[ITEM_BITS+1:ITEM_BITS];
  assign first_closing = first_decoded[ITEM_BITS+3] & ~dumped[first_list[1]];
  assign second_closing = second_decoded[ITEM_BITS+3] & ~dumped[second_list[1]];
  assign first_item = first_closing ? DUMP_TOKEN : first_decoded[ITEM_BITS-1:0];
  assign second_item = second_closing ? DUMP_TOKEN : second_decoded[ITEM_BITS-1:0];
  assign first_dump = first_wanted & first_closing;
  assign second_dump = second_wanted & second_closing;

  for (genvar list = 0; list < 4; list++) begin : free
    assign list_free[list] = ((list == 2) ? 2'd3 : 2'd2) - queue_count[list];
  end

  assign first_fits = ~first_wanted | (list_free[first_list] != 2'd0);
  assign second_fits = ~second_wanted | (list_free[second_list] > {1'b0, first_wanted && first_list == second_list});
  assign first_kept = first_fits & ~first_dump;
  assign first_push = first_wanted & first_fits;
  assign second_push = second_wanted & first_kept & second_fits;
  assign rewind = ~abort & (~first_kept | ~second_fits | second_dump);
  assign rewind_dump = first_kept ? second_dump : first_dump;
  assign rewind_address = first_kept ? second_address : first_address;
  assign rewind_list = first_kept ? second_list : first_list;
  assign rewind_carried = stage_carried[3];
  assign rewind_line = stage_line[3];

  for (genvar side = 0; side < 2; side++) begin : dumps
    assign dump_push[side] = (first_push & first_dump & (first_list[1] == 1'(side)))
                             | (second_push & second_dump & (second_list[1] == 1'(side)));
  end

  // The lane data follow the decode alone, so the room check only reaches the valid bits.
  for (genvar list = 0; list < 4; list++) begin : lanes
    logic first_here;
    logic second_here;
    logic first_steered;

    assign first_here = first_push & (first_list == 2'(list));
    assign second_here = second_push & (second_list == 2'(list));
    assign first_steered = first_wanted & (first_list == 2'(list));
    assign token_push[list] = (state == TOKEN) & token_pending[list] & gate_enable[list] & (list_free[list] != 2'd0);
    assign push_valid[list][0] = first_here | second_here | token_push[list];
    assign push_valid[list][1] = first_here & second_here;
    assign push_item[list][1] = second_item;

    always_comb begin
      if (state == TOKEN) begin
        push_item[list][0] = token_end ? END_TOKEN : DUMP_TOKEN;
      end else if (first_steered) begin
        push_item[list][0] = first_item;
      end else begin
        push_item[list][0] = second_item;
      end
    end
  end

  // CLOCK GATES
  // Each enable is set a cycle ahead of read data for the list's pass, and for tokens and clears.
  // The gates stay open in reset, so that the lists' registers see clock edges while reset is low.
  logic [3:0] arriving;

  assign arriving = stage_valid[2] ? (stage_forward[2] ? 4'b0001 : 4'b1110) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 4'b1111;
    end else begin
      for (int list = 0; list < 4; list++) begin
        gate_enable[list] <= list_busy[list] | (push_valid[list] != 2'd0) | arriving[list]
                             | ((state == TOKEN) & token_pending[list]) | abort;
      end
    end
  end

  clock_gate u_list_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (list_clock[0])
  );

  clock_gate u_list_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (list_clock[1])
  );

  clock_gate u_list_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (list_clock[2])
  );

  clock_gate u_list_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (list_clock[3])
  );

  // LISTS
  sweep_list #(
    .ENTRIES    (LIST_ENTRIES),
    .HORIZONTAL (1)
  ) u_list0 (
    .clk         (list_clock[0]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (list_clear),
    .push_valid  (push_valid[0]),
    .push_item   (push_item[0]),
    .queue_count (queue_count[0]),
    .pair_valid  (pair_valid[0]),
    .pair_data   (pair_data[0]),
    .pair_pop    (pair_pop[0]),
    .drop_valid  (drop_valid[0]),
    .drop_line   (drop_line[0]),
    .drop_strip  (drop_strip[0]),
    .carry_valid (offer_valid[0]),
    .carry_strip (offer_strip[0]),
    .carry_index (offer_index[0]),
    .carry_entry (offer_entry[0]),
    .carry_pop   (offer_pop[0]),
    .busy        (list_busy[0])
  );

  sweep_list #(
    .ENTRIES        (LIST_ENTRIES),
    .HORIZONTAL     (0),
    .DIAGONAL       (1),
    .DIAGONAL_CLASS (1)
  ) u_list1 (
    .clk         (list_clock[1]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (list_clear),
    .push_valid  (push_valid[1]),
    .push_item   (push_item[1]),
    .queue_count (queue_count[1]),
    .pair_valid  (pair_valid[1]),
    .pair_data   (pair_data[1]),
    .pair_pop    (pair_pop[1]),
    .drop_valid  (drop_valid[1]),
    .drop_line   (drop_line[1]),
    .drop_strip  (drop_strip[1]),
    .carry_valid (offer_valid[1]),
    .carry_strip (offer_strip[1]),
    .carry_index (offer_index[1]),
    .carry_entry (offer_entry[1]),
    .carry_pop   (offer_pop[1]),
    .busy        (list_busy[1])
  );

  sweep_list #(
    .ENTRIES    (LIST_ENTRIES),
    .HORIZONTAL (0),
    .DIAGONAL   (0),
    .QUEUE_DEPTH (3)
  ) u_list2 (
    .clk         (list_clock[2]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (list_clear),
    .push_valid  (push_valid[2]),
    .push_item   (push_item[2]),
    .queue_count (queue_count[2]),
    .pair_valid  (pair_valid[2]),
    .pair_data   (pair_data[2]),
    .pair_pop    (pair_pop[2]),
    .drop_valid  (drop_valid[2]),
    .drop_line   (drop_line[2]),
    .drop_strip  (drop_strip[2]),
    .carry_valid (offer_valid[2]),
    .carry_strip (offer_strip[2]),
    .carry_index (offer_index[2]),
    .carry_entry (offer_entry[2]),
    .carry_pop   (offer_pop[2]),
    .busy        (list_busy[2])
  );

  sweep_list #(
    .ENTRIES        (LIST_ENTRIES),
    .HORIZONTAL     (0),
    .DIAGONAL       (1),
    .DIAGONAL_CLASS (3)
  ) u_list3 (
    .clk         (list_clock[3]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (list_clear),
    .push_valid  (push_valid[3]),
    .push_item   (push_item[3]),
    .queue_count (queue_count[3]),
    .pair_valid  (pair_valid[3]),
    .pair_data   (pair_data[3]),
    .pair_pop    (pair_pop[3]),
    .drop_valid  (drop_valid[3]),
    .drop_line   (drop_line[3]),
    .drop_strip  (drop_strip[3]),
    .carry_valid (offer_valid[3]),
    .carry_strip (offer_strip[3]),
    .carry_index (offer_index[3]),
    .carry_entry (offer_entry[3]),
    .carry_pop   (offer_pop[3]),
    .busy        (list_busy[3])
  );

  // MEASUREMENTS
  logic [15:0] change_origin;

  always_ff @(posedge band_clock) begin
    change_origin <= band_change_base_line - {12'd0, band_change_line};
  end

  for (genvar list = 0; list < 4; list++) begin : output_stage
    sweep_output #(
      .CLASS_CODE (2'(list))
    ) u_output (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .pair_valid    (pair_valid[list]),
      .pair_data     (pair_data[list]),
      .pair_pop      (pair_pop[list]),
      .base_line     (done_base_line),
      .base_frame    (done_base_frame),
      .change_valid  (done_summary_first),
      .change_line   (change_line),
      .change_origin (change_origin),
      .change_frame  (done_summary_second_frame),
      .measure_valid (measure_valid[list]),
      .measure_ready (measure_ready[list]),
      .measure_data  (measure_data[list])
    );
  end

  // CARRY OUT
  // The lists share one write path, the horizontal list first. A band closed by an idle close
  // carries nothing.
  logic [3:0]                     offer_take;
  logic                           offer_kept;
  logic [1:0]                     offer_class;
  logic [2:0]                     offer_strip_taken;
  logic [SLOT_BITS-1:0]           offer_index_taken;
  logic [DIAGONAL_CARRY_BITS-1:0] offer_entry_taken;
  logic [9:0]                     offer_base;
  logic [2:0]                     offer_pixel_strip;
  logic [63:0]                    horizontal_word;
  logic [63:0]                    diagonal_word;
  logic [2:0]                     carry_strip;
  logic [SLOT_BITS-1:0]           carry_index;
  logic [1:0]                     carry_class;

  assign offer_take[0] = offer_valid[0];
  assign offer_take[1] = offer_valid[1] & ~offer_valid[0];
  assign offer_take[2] = 1'b0;
  assign offer_take[3] = offer_valid[3] & ~offer_valid[1] & ~offer_valid[0];
  assign offer_kept = ~idle_closed;
  assign offer_pop = offer_take & {4{(~carry_valid | ~offer_kept) & (state != ABORT)}};
  assign carry_busy = carry_valid;

  always_comb begin
    offer_class = 2'd0;
    offer_strip_taken = offer_strip[0];
    offer_index_taken = offer_index[0];
    offer_entry_taken = offer_entry[0];
    offer_base = CARRY_BASE;
    if (offer_take[1]) begin
      offer_class = 2'd1;
      offer_strip_taken = offer_strip[1];
      offer_index_taken = offer_index[1];
      offer_entry_taken = offer_entry[1];
      offer_base = CARRY_BASE_45;
    end else if (offer_take[3]) begin
      offer_class = 2'd3;
      offer_strip_taken = offer_strip[3];
      offer_index_taken = offer_index[3];
      offer_entry_taken = offer_entry[3];
      offer_base = CARRY_BASE_135;
    end
  end

  // A diagonal slot holds the entry in the segment word's layout: class 62:61, polarity 60, parity 59,
  // first line 58:55, last line 54:51, reference pixel 50:39 (fraction 0), key 22:7, other bits zero.
  // The reference pixel is rebuilt from its low 9 bits, the core bit and the strip.
  always_comb begin
    if (offer_entry_taken[DIAGONAL_CORE]) begin
      offer_pixel_strip = offer_strip_taken;
    end else if (offer_entry_taken[DIAGONAL_REFERENCE_MSB]) begin
      offer_pixel_strip = offer_strip_taken - 3'd1;
    end else begin
      offer_pixel_strip = offer_strip_taken + 3'd1;
    end
  end

  assign horizontal_word = {20'd0, offer_strip_taken, 6'(offer_index_taken), offer_entry_taken[CARRY_POLARITY],
                            offer_entry_taken[CARRY_PARITY], 1'b1, offer_entry_taken[CARRY_Y16_MSB:CARRY_Y16_LSB],
                            offer_entry_taken[CARRY_START_MSB:CARRY_START_LSB],
                            offer_entry_taken[CARRY_STOP_MSB:CARRY_STOP_LSB]};
  assign diagonal_word = {1'b0, offer_class, offer_entry_taken[DIAGONAL_POLARITY], offer_entry_taken[DIAGONAL_PARITY],
                          offer_entry_taken[DIAGONAL_FIRST_MSB:DIAGONAL_FIRST_LSB],
                          offer_entry_taken[DIAGONAL_LAST_MSB:DIAGONAL_LAST_LSB], offer_pixel_strip,
                          offer_entry_taken[DIAGONAL_REFERENCE_MSB:DIAGONAL_REFERENCE_LSB], 16'd0,
                          offer_entry_taken[DIAGONAL_KEY_MSB:DIAGONAL_KEY_LSB], 7'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (abort) begin
      carry_valid <= 1'b0;
    end else if (offer_pop != 4'd0 && offer_kept) begin
      carry_valid <= 1'b1;
    end else if (carry_ready) begin
      carry_valid <= 1'b0;
    end
  end

  logic carry_clock;

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (offer_pop != 4'd0 && offer_kept),
    .test_enable (scan_en),
    .gated_clk   (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_strip <= offer_strip_taken;
    carry_index <= offer_index_taken;
    carry_class <= offer_class;
    carry_address <= offer_base + 10'(offer_strip_taken) * STRIP_SLOTS + 10'(offer_index_taken);
    carry_data <= offer_class[0] ? diagonal_word : horizontal_word;
  end

  // CARRIED SLOT COUNTS
  // The counts of the band being swept load at its start. Each count of the band being filled
  // is six bits with a load of its own, too few for a gate.
  always_ff @(posedge band_clock or negedge rst_n) begin
    if (!rst_n) begin
      carried_now <= '0;
      diagonal_now <= '0;
    end else begin
      carried_now <= carried_next;
      diagonal_now <= diagonal_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_next <= '0;
      diagonal_next <= '0;
    end else if (begin_sweep) begin
      carried_next <= '0;
      diagonal_next <= '0;
    end else if (carry_valid && carry_ready) begin
      if (carry_class[0]) begin
        diagonal_next[carry_strip][carry_class[1]] <= {1'b0, carry_index} + 1'b1;
      end else begin
        carried_next[carry_strip] <= {1'b0, carry_index} + 1'b1;
      end
    end
  end

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag_lines <= 16'd0;
      done_flag_strips <= 8'd0;
      done_flag_events <= 1'b0;
      done_flag_band <= 1'b0;
      done_flag_list <= 1'b0;
      done_flag_overrun <= 1'b0;
    end else if (begin_sweep) begin
      done_flag_lines <= band_flag_lines;
      done_flag_strips <= 8'd0;
      done_flag_events <= band_flag_events;
      done_flag_band <= band_flag_band;
      done_flag_list <= 1'b0;
      done_flag_overrun <= 1'b0;
    end else if (state != DONE) begin
      for (int list = 0; list < 4; list++) begin
        if (drop_valid[list]) begin
          done_flag_list <= 1'b1;
          done_flag_lines[drop_line[list]] <= 1'b1;
          done_flag_strips[drop_strip[list]] <= 1'b1;
        end
      end
      if (abort) begin
        done_flag_overrun <= 1'b1;
      end
    end
  end

endmodule
