// Contour chainer that links crossings to open contours and writes segment words.
module contour_chainer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // EVENTS AND TOKENS
  input  logic [1:0]       event_valid,
  input  logic [1:0][31:0] event_data,
  input  logic             event_overflow,
  input  logic             token_valid,
  input  logic             token_idle_close,
  input  logic [7:0]       token_frame_number,
  input  logic [15:0]      token_frame_line,

  // SEGMENTS
  output logic             segment_valid,
  output logic [63:0]      segment_word,

  // LINES AND BANDS
  output logic             line_done_valid,
  output logic [3:0]       line_done_band_line,
  output logic [7:0]       line_done_frame_number,
  output logic [15:0]      line_done_frame_line,
  output logic             line_done_events,
  output logic             band_close_valid,
  output logic             band_close_idle,
  output logic             band_close_frame_end
);

  import wgc_pkg::segment_key;

  // Queue entry: [30] token. Event: [29] run, [28] polarity, then the run's fraction, first and
  // last pixel in [27:0], or the crossing's class in [27:26] and x16 in [15:0]. Token: [29] idle
  // close, [28] events of the line before the entry's first line were lost, [27] events of one of
  // its other lines were lost, [26] its first line is line 1, [23:16] frame, [15:0] last line.
  localparam int ENTRY_BITS = 31;

  // Events take entries only while the queue holds fewer than this, and at most one line waits
  // behind the head. A merged entry counts every line that it stands for, so the chainer never
  // takes events while it lags the stream by more than a line.
  localparam logic [5:0] EVENT_LIMIT = 6'd20;

  // Pipeline operations
  localparam logic [1:0] OPERATION_CROSSING = 2'd1;
  localparam logic [1:0] OPERATION_RUN = 2'd2;
  localparam logic [1:0] OPERATION_CLOSE = 2'd3;

  // Contour table entry: [26:25] class, [24:9] first x16, [8:5] first band line, [4:0] last column
  localparam int CONTOUR_BITS = 27;

  // QUEUE INPUT
  logic [5:0]                       queue_count;
  logic [11:0]                      lines_queued;      // lines of the queued tokens and idle closes
  logic [1:0]                       event_taken;
  logic                             event_room;
  logic                             event_lost;
  logic                             line_lost;
  logic [1:0]                       queue_write;
  logic                             queue_replace;
  logic [1:0][ENTRY_BITS-1:0]       queue_data;
  logic [1:0][ENTRY_BITS-1:0]       event_entry;
  logic                             queue_pop;
  logic                             head_valid;
  logic [ENTRY_BITS-1:0]            head_data;
  logic                             token_restart;
  logic                             token_lost;
  logic                             token_merge;
  logic                             token_entry;
  logic                             token_finish;      // the head token's line is done
  logic                             tail_open;         // the last entry is a token that the next may extend
  logic                             tail_lost;
  logic                             tail_lost_inside;
  logic                             tail_restart;
  logic                             after_close;       // no line token since reset or the last idle close

  assign event_room = lines_queued <= {11'd0, head_valid & head_data[30]} + 12'd1;
  assign event_taken[0] = event_valid[0] & event_room & (queue_count <= EVENT_LIMIT - 6'd1);
  assign event_taken[1] = event_valid[1] & event_valid[0] & event_room & (queue_count <= EVENT_LIMIT - 6'd2);
  assign event_lost = (event_valid[0] & ~event_taken[0]) | (event_valid[1] & ~event_taken[1]);

  // A token of the next line of the same frame, with no event queued since the last token, extends
  // that entry in place, so a run of lines without events takes one entry. The head is never
  // extended, since it may leave in this cycle, nor the first token after an idle close, whose
  // line the chainer cannot count on from the line before.
  assign token_restart = token_frame_line == 16'd1;
  assign token_lost = line_lost | event_overflow;
  assign token_merge = token_valid & ~token_idle_close & ~token_restart & tail_open & (queue_count >= 6'd2);
  assign token_entry = token_valid & ~token_merge;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (event_data[l][31]) begin
        event_entry[l] = {2'b01, event_data[l][28:0]};
      end else begin
        event_entry[l] = {2'b00, event_data[l][28], event_data[l][30:29], 10'd0, event_data[l][15:0]};
      end
    end
    queue_replace = token_merge;
    if (token_valid) begin
      queue_write = {1'b0, token_entry & (queue_count != 6'd32)};
      queue_data[0] = {1'b1, token_idle_close, token_lost, 1'b0, token_restart, 2'b00, token_frame_number,
                       token_frame_line};
      queue_data[1] = {1'b1, 1'b0, tail_lost, tail_lost_inside | token_lost, tail_restart, 2'b00,
                       token_frame_number, token_frame_line};
    end else begin
      queue_write = event_taken;
      queue_data[0] = event_entry[0];
      queue_data[1] = event_entry[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_lost <= 1'b0;
    end else if (token_valid) begin
      line_lost <= 1'b0;
    end else if (event_lost || event_overflow) begin
      line_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_queued <= 12'd0;
      tail_open <= 1'b0;
      tail_lost <= 1'b0;
      tail_lost_inside <= 1'b0;
      tail_restart <= 1'b0;
      after_close <= 1'b1;
    end else begin
      lines_queued <= lines_queued + {11'd0, token_valid & (queue_write[0] | queue_replace)} - {11'd0, token_finish};
      if (token_merge) begin
        tail_lost_inside <= tail_lost_inside | token_lost;
      end else if (token_valid) begin
        tail_open <= ~token_idle_close & ~after_close;
        tail_lost <= token_lost;
        tail_lost_inside <= 1'b0;
        tail_restart <= token_restart;
        after_close <= token_idle_close;
      end else if (event_taken[0]) begin
        tail_open <= 1'b0;
      end
    end
  end

  event_queue #(
    .WIDTH (ENTRY_BITS)
  ) u_event_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (queue_write),
    .replace     (queue_replace),
    .write_data  (queue_data),
    .pop         (queue_pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .count       (queue_count)
  );

  // The event limit keeps room for every token that cannot extend an entry.
  token_kept: assert property (@(posedge clk) disable iff (!width_gap_checker.pix_rst_n || !rst_n)
      token_entry |-> queue_count != 6'd32);

  // HEAD DECODE
  logic                             head_token;
  logic                             head_idle;
  logic                             head_lost;
  logic                             head_lost_inside;
  logic                             head_restart;
  logic [7:0]                       head_frame_number;
  logic [15:0]                      head_frame_line;

  assign head_token = head_data[30];
  assign head_idle = head_data[29];
  assign head_lost = head_data[28];
  assign head_lost_inside = head_data[27];
  assign head_restart = head_data[26];
  assign head_frame_number = head_data[23:16];
  assign head_frame_line = head_data[15:0];

  // CURRENT LINE
  // A token entry can stand for several lines. Its first line follows the current line, or is line 1
  // of its frame, and each line done inside the entry moves the current line on by one until it
  // reaches the entry's last line, which leaves the queue.
  logic                             current_valid;
  logic [3:0]                       current_band_line;
  logic [7:0]                       current_frame_number;
  logic [15:0]                      current_frame_line;
  logic                             expanding;          // the head entry's first line has been entered
  logic [15:0]                      next_line;
  logic                             head_done;

  assign next_line = (head_restart & ~expanding) ? 16'd1 : current_frame_line + 16'd1;
  assign head_done = head_idle | ~current_valid | (next_line == head_frame_line);

  // OPEN AND TOUCHED
  logic [255:0]                     contour_open;
  logic [255:0]                     contour_touched;
  logic [255:0]                     scan_candidates;
  logic [3:0]                       group_first [16];
  logic [15:0]                      group_any;
  logic [3:0]                       group_chosen;
  logic                             scan_found;
  logic [7:0]                       scan_address;

  // TOKEN SEQUENCE
  typedef enum logic [2:0] {
    STEP_EVENTS,
    STEP_DRAIN,
    STEP_SCAN,
    STEP_FLUSH,
    STEP_LINE_DONE
  } step_t;

  step_t                            step;
  logic                             pipeline_busy;
  logic                             band_end;
  logic                             frame_end;
  logic                             flush_needed;
  logic                             line_done_now;
  logic                             line_done_quick;

  assign band_end = (current_band_line == 4'd15) | head_idle;
  assign frame_end = head_idle | (head_frame_number != current_frame_number);
  assign flush_needed = band_end | frame_end;

  // Closing scan: the lowest open entry that is still to be closed, sixteen entries a group
  assign scan_candidates = (step == STEP_SCAN) ? contour_open & ~contour_touched : contour_open;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |scan_candidates[16 * g +: 16];
      group_first[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (scan_candidates[16 * g + b]) begin
          group_first[g] = 4'(b);
        end
      end
    end
    group_chosen = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group_chosen = 4'(g);
      end
    end
    scan_found = |group_any;
    scan_address = {group_chosen, group_first[group_chosen]};
  end

  // A line done leaves once the pipeline is empty, so it follows every segment of its line. With
  // no contour open the scans would close nothing, and the line done leaves at once, one a clock
  // through a run of lines without events.
  assign line_done_quick = (step == STEP_EVENTS) & head_valid & head_token & current_valid & ~pipeline_busy
                         & ~scan_found;
  assign line_done_now = line_done_quick | ((step == STEP_LINE_DONE) & ~pipeline_busy);

  // ISSUE
  logic                             issue_valid;
  logic [1:0]                       issue_kind;
  logic [7:0]                       issue_address;
  logic [3:0]                       issue_band_line;
  logic                             issue_parity;
  logic                             issue_clear;

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = OPERATION_CROSSING;
    issue_address = {head_data[15:9], head_data[28]};
    issue_band_line = current_band_line;
    issue_parity = current_frame_number[0];
    issue_clear = 1'b0;
    queue_pop = 1'b0;
    token_finish = line_done_now;
    case (step)
      STEP_EVENTS: begin
        if (head_valid && !head_token) begin
          issue_valid = 1'b1;
          issue_kind = head_data[29] ? OPERATION_RUN : OPERATION_CROSSING;
          queue_pop = 1'b1;
        end else if (head_valid && !current_valid) begin
          token_finish = 1'b1;
        end
      end
      STEP_SCAN: begin
        issue_kind = OPERATION_CLOSE;
        issue_address = scan_address;
        issue_band_line = current_band_line - 4'd1;
        issue_valid = scan_found;
        issue_clear = scan_found;
      end
      STEP_FLUSH: begin
        issue_kind = OPERATION_CLOSE;
        issue_address = scan_address;
        issue_valid = scan_found;
        issue_clear = scan_found;
      end
      default: begin
      end
    endcase
    if (token_finish && head_done) begin
      queue_pop = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_EVENTS;
    end else begin
      case (step)
        STEP_EVENTS: begin
          if (head_valid && head_token && current_valid && !line_done_quick) begin
            step <= STEP_DRAIN;
          end
        end
        STEP_DRAIN: begin
          if (!pipeline_busy) begin
            step <= STEP_SCAN;
          end
        end
        STEP_SCAN: begin
          if (!scan_found) begin
            step <= flush_needed ? STEP_FLUSH : STEP_LINE_DONE;
          end
        end
        STEP_FLUSH: begin
          if (!scan_found) begin
            step <= STEP_LINE_DONE;
          end
        end
        STEP_LINE_DONE: begin
          if (!pipeline_busy) begin
            step <= STEP_EVENTS;
          end
        end
        default: begin
          step <= STEP_EVENTS;
        end
      endcase
    end
  end

  // LINE AND BAND RESULTS
  logic                             current_clock;

  // The gate also opens while rst_n is low. In simulation a reset that is low from the start has
  // no falling edge, and these flops then clear only at a clock edge.
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (token_finish | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_band_line <= 4'd0;
      current_frame_number <= 8'd0;
      current_frame_line <= 16'd0;
      expanding <= 1'b0;
    end else begin
      current_valid <= !head_idle;
      current_band_line <= current_valid ? current_band_line + 4'd1 : 4'd0;
      current_frame_number <= head_frame_number;
      current_frame_line <= current_valid ? next_line : head_frame_line;
      expanding <= !head_done;
    end
  end

  // PAYLOAD FIELDS
  // An event's operation has the address {x16[15:9], polarity}, which are payload bits 15:9 and 28,
  // so the stages keep only the other payload bits. Other operations do not read the payload.
  localparam int FIELD_BITS = 21;

  function automatic logic [FIELD_BITS-1:0] payload_fields(input logic [28:0] payload);
    return {payload[27:16], payload[8:0]};
  endfunction

  function automatic logic [28:0] full_payload(input logic [7:0] address, input logic [FIELD_BITS-1:0] fields);
    return {address[0], fields[20:9], address[7:1], fields[8:0]};
  endfunction

  // READ STAGE
  logic                             read_valid;
  logic [1:0]                       read_kind;
  logic [7:0]                       read_address;
  logic [FIELD_BITS-1:0]            read_fields;
  logic [3:0]                       read_band_line;
  logic                             read_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= issue_kind;
    read_address <= issue_address;
    read_fields <= payload_fields(head_data[28:0]);
    read_band_line <= issue_band_line;
    read_parity <= issue_parity;
  end

  // CONTOUR TABLE
  logic                             table_read;
  logic [31:0]                      table_read_data;
  logic [CONTOUR_BITS-1:0]          table_capture;
  logic [4:0]                       table_spare_unused;   // low bits are written as 0
  logic                             write_back_valid;
  logic [7:0]                       write_back_address;
  logic [CONTOUR_BITS-1:0]          write_back_contour;
  logic [15:0]                      write_back_key;

  assign table_read = read_valid & ((read_kind == OPERATION_CROSSING) | (read_kind == OPERATION_CLOSE));

  sram_2p_256x32 u_contour_table (
    .clk           (clk),
    .read_enable   (table_read),
    .read_address  (read_address),
    .read_data     (table_read_data),
    .write_enable  (write_back_valid),
    .write_address (write_back_address),
    .write_data    ({write_back_contour, 5'd0})
  );

  assign table_spare_unused = table_read_data[4:0];

  always_ff @(posedge clk) begin
    table_capture <= table_read_data[31:5];
  end

  // DATA STAGE
  logic                             data_valid;
  logic [1:0]                       data_kind;
  logic [7:0]                       data_address;
  logic [FIELD_BITS-1:0]            data_fields;
  logic [3:0]                       data_band_line;
  logic                             data_parity;

  // younger write-backs that the table does not yet return for this read
  logic                             older_valid [2];
  logic [7:0]                       older_address [2];
  logic [CONTOUR_BITS-1:0]          older_contour [2];

  // later stages, declared ahead of the forwarding compare
  logic                             combine_valid;
  logic [1:0]                       combine_kind;
  logic [7:0]                       combine_address;
  logic                             decide_valid;
  logic [1:0]                       decide_kind;
  logic [7:0]                       decide_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_kind <= read_kind;
    data_address <= read_address;
    data_fields <= read_fields;
    data_band_line <= read_band_line;
    data_parity <= read_parity;
  end

  // COMBINE STAGE
  // The write-backs of the three decisions before the last one had not reached the table when
  // this entry was read, so a matching one replaces the read data.
  logic [2:0]                       combine_match;
  logic [FIELD_BITS-1:0]            combine_fields;
  logic [28:0]                      combine_payload;
  logic [3:0]                       combine_band_line;
  logic                             combine_parity;
  logic [15:0]                      combine_key;
  logic [CONTOUR_BITS-1:0]          combine_contour;
  logic [15:0]                      combine_first_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end else begin
      combine_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    combine_kind <= data_kind;
    combine_address <= data_address;
    combine_fields <= data_fields;
    combine_band_line <= data_band_line;
    combine_parity <= data_parity;
    combine_match[0] <= data_address == decide_address;
    combine_match[1] <= data_address == write_back_address;
    combine_match[2] <= data_address == older_address[0];
  end

  assign combine_payload = full_payload(combine_address, combine_fields);

  always_comb begin
    if (combine_match[0] && write_back_valid) begin
      combine_contour = write_back_contour;
    end else if (combine_match[1] && older_valid[0]) begin
      combine_contour = older_contour[0];
    end else if (combine_match[2] && older_valid[1]) begin
      combine_contour = older_contour[1];
    end else begin
      combine_contour = table_capture;
    end
  end

  // keys of the crossing and of the entry as read
  assign combine_key = segment_key(combine_payload[27:26], combine_payload[15:0], combine_band_line);
  assign combine_first_key = segment_key(combine_contour[26:25], combine_contour[24:9], combine_contour[8:5]);

  // DECIDE STAGE
  logic [FIELD_BITS-1:0]            decide_fields;
  logic [28:0]                      decide_payload;
  logic [3:0]                       decide_band_line;
  logic                             decide_parity;
  logic [15:0]                      decide_key;
  logic [CONTOUR_BITS-1:0]          decide_read_contour;
  logic [15:0]                      decide_read_first_key;
  logic                             decide_open_before;
  logic                             decide_touched_before;
  logic                             decide_after_same;
  logic                             crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= combine_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_kind <= combine_kind;
    decide_address <= combine_address;
    decide_fields <= combine_fields;
    decide_band_line <= combine_band_line;
    decide_parity <= combine_parity;
    decide_key <= combine_key;
    decide_read_contour <= combine_contour;
    decide_read_first_key <= combine_first_key;
    decide_open_before <= contour_open[combine_address];
    decide_touched_before <= contour_touched[combine_address];
    decide_after_same <= crossing & (decide_address == combine_address);
  end

  // The decision just before this one is in neither the open and touched bits as read nor the
  // table. A crossing always leaves its entry open and touched, and the write-back register
  // holds the entry that it wrote.
  logic                             entry_open;
  logic                             entry_touched;
  logic [CONTOUR_BITS-1:0]          entry_contour;
  logic [15:0]                      entry_first_key;
  logic [1:0]                       crossing_class;
  logic                             crossing_polarity;
  logic [15:0]                      crossing_x16;
  logic [5:0]                       column_step;
  logic [16:0]                      key_step;
  logic                             continues;
  logic                             one_line;
  logic                             start_new;
  logic                             close_old;

  assign decide_payload = full_payload(decide_address, decide_fields);
  assign crossing = decide_valid & (decide_kind == OPERATION_CROSSING);
  assign entry_open = decide_open_before | decide_after_same;
  assign entry_touched = decide_touched_before | decide_after_same;
  assign entry_contour = (decide_after_same & write_back_valid) ? write_back_contour : decide_read_contour;
  assign entry_first_key = (decide_after_same & write_back_valid) ? write_back_key : decide_read_first_key;
  assign crossing_class = decide_payload[27:26];
  assign crossing_polarity = decide_payload[28];
  assign crossing_x16 = decide_payload[15:0];
  assign column_step = {1'b0, entry_contour[4:0]} - {1'b0, crossing_x16[8:4]};
  assign key_step = {1'b0, decide_key} - {1'b0, entry_first_key};

  always_comb begin
    continues = (entry_contour[26:25] == crossing_class)
              & ((column_step == 6'd0) | (column_step == 6'd1) | (column_step == 6'h3F))
              & ((signed'(key_step) <= 17'sd4) & (signed'(key_step) >= -17'sd4));
    one_line = crossing & entry_open & entry_touched;
    start_new = crossing & ~(entry_open & entry_touched) & ~(entry_open & continues);
    close_old = crossing & entry_open & ~entry_touched & ~continues;
  end

  // OPEN AND TOUCHED UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contour_open <= '0;
      contour_touched <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (crossing && decide_address == 8'(i)) begin
          contour_open[i] <= 1'b1;
        end else if (issue_clear && issue_address == 8'(i)) begin
          contour_open[i] <= 1'b0;
        end
        if (token_finish) begin
          contour_touched[i] <= 1'b0;
        end else if (crossing && decide_address == 8'(i)) begin
          contour_touched[i] <= 1'b1;
        end
      end
    end
  end

  // WRITE-BACK
  logic                             write_back_next;
  logic [CONTOUR_BITS-1:0]          write_back_next_contour;

  assign write_back_next = crossing & ~one_line;

  always_comb begin
    if (start_new) begin
      write_back_next_contour = {crossing_class, crossing_x16, decide_band_line, crossing_x16[8:4]};
    end else begin
      write_back_next_contour = {entry_contour[26:5], crossing_x16[8:4]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_valid <= 1'b0;
      older_valid[0] <= 1'b0;
      older_valid[1] <= 1'b0;
    end else begin
      write_back_valid <= write_back_next;
      older_valid[0] <= write_back_valid;
      older_valid[1] <= older_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    write_back_address <= decide_address;
    write_back_contour <= write_back_next_contour;
    write_back_key <= start_new ? decide_key : entry_first_key;
    older_address[0] <= write_back_address;
    older_contour[0] <= write_back_contour;
    older_address[1] <= older_address[0];
    older_contour[1] <= older_contour[0];
  end

  assign pipeline_busy = read_valid | data_valid | combine_valid | decide_valid;

  // SEGMENT WORD
  logic                             segment_next;
  logic [63:0]                      segment_next_word;
  logic [62:7]                      segment_body;       // bits 63 and 6:0 are always 0
  logic [3:0]                       close_last_line;

  assign close_last_line = (decide_kind == OPERATION_CLOSE) ? decide_band_line : decide_band_line - 4'd1;

  always_comb begin
    segment_next = 1'b0;
    segment_next_word = 64'd0;
    if (decide_valid && decide_kind == OPERATION_RUN) begin
      segment_next = 1'b1;
      segment_next_word = {3'b000, decide_payload[28], decide_parity, decide_band_line, decide_band_line,
                           decide_payload[27:0], 23'd0};
    end else if (one_line) begin
      segment_next = 1'b1;
      segment_next_word = {1'b0, crossing_class, crossing_polarity, decide_parity, decide_band_line,
                           decide_band_line, crossing_x16, crossing_x16[15:4], decide_key, 7'd0};
    end else if (close_old || (decide_valid && decide_kind == OPERATION_CLOSE)) begin
      segment_next = 1'b1;
      segment_next_word = {1'b0, entry_contour[26:25], decide_address[0], decide_parity, entry_contour[8:5],
                           close_last_line, entry_contour[24:9], decide_address[7:1], entry_contour[4:0],
                           entry_first_key, 7'd0};
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      line_done_valid <= 1'b0;
      band_close_valid <= 1'b0;
    end else begin
      segment_valid <= segment_next;
      line_done_valid <= line_done_now;
      band_close_valid <= line_done_now & band_end;
    end
  end

  // The line fields are read only with line_done_valid, so they follow the current line.
  always_ff @(posedge clk) begin
    segment_body <= segment_next_word[62:7];
    line_done_band_line <= current_band_line;
    line_done_frame_number <= current_frame_number;
    line_done_frame_line <= current_frame_line;
    line_done_events <= expanding ? head_lost_inside : head_lost;
    band_close_idle <= head_idle;
    band_close_frame_end <= frame_end;
  end

  assign segment_word = {1'b0, segment_body, 7'd0};

endmodule
