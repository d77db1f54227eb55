// Edge extractor that finds threshold crossings in a 3x3 window and sends them after their line token.
module edge_extractor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // PIXEL BEATS
  input  logic             beat_valid,
  input  logic [31:0]      beat_data,
  input  logic             beat_start_of_line,
  input  logic             beat_start_of_frame,
  input  logic [7:0]       frame_number,
  input  logic [1:0][7:0]  set_threshold,
  input  logic             sweep_busy,

  // EVENTS
  output logic [1:0]       event_valid,
  output logic [1:0][31:0] event_data,
  output logic             event_overflow,

  // LINE TOKENS
  output logic             token_valid,
  output logic             token_idle_close,
  output logic [7:0]       token_frame_number,
  output logic [15:0]      token_frame_line
);

  localparam logic [13:0] IDLE_LIMIT = 14'd8719;    // the 8,720th cycle without a beat closes the band

  // LINE COUNT
  logic [9:0]  beat_count;
  logic [9:0]  beat_index;
  logic        beat_even;
  logic        beat_odd;
  logic        line_start;
  logic [15:0] line_number;
  logic [15:0] next_line_number;
  logic        line_processed;
  logic [7:0]  line_threshold;
  logic        count_clock;
  logic        line_clock;

  assign beat_index = beat_start_of_line ? 10'd0 : beat_count;
  assign beat_even = beat_valid & ~beat_index[0];
  assign beat_odd = beat_valid & beat_index[0];
  assign line_start = beat_valid & beat_start_of_line;
  assign next_line_number = beat_start_of_frame ? 16'd0 : line_number + 16'd1;

  // open while rst_n is low, so that the reset acts without a reset edge
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (beat_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 10'd0;
    end else begin
      beat_count <= beat_index + 10'd1;
    end
  end

  // open while rst_n is low, so that the reset acts without a reset edge
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 16'hFFFF;
      line_processed <= 1'b0;
      line_threshold <= 8'd128;
    end else begin
      line_number <= next_line_number;
      line_processed <= next_line_number >= 16'd2;
      line_threshold <= set_threshold[frame_number[0]];
    end
  end

  // TOKEN DELAY
  // The token of centre line c leaves with the start of line c + 1, however long that line is. It
  // is delayed to the class stage of group 0 of line c + 1, which forms six clocks after the start
  // when the second beat follows at once, so it comes after every group of line c and never after
  // group 0 of its own line. The first token of a frame starts the frame line count again.
  logic [5:0]  token_delay;
  logic [5:0]  restart_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_delay <= 6'd0;
      restart_delay <= 6'd0;
    end else begin
      token_delay <= {token_delay[4:0], line_start & (next_line_number >= 16'd2)};
      restart_delay <= {restart_delay[4:0], line_start & (next_line_number == 16'd2)};
    end
  end

  // LINE BUFFER REQUESTS
  // Buffer 1 takes the word that buffer 0 returned for the pair before, one cycle after
  // each read, because the word of this pair is still on its way out of buffer 0.
  logic        buffer0_enable;
  logic        buffer0_write;
  logic [8:0]  buffer0_address;
  logic        buffer1_enable;
  logic        buffer1_write;
  logic [8:0]  buffer1_address;
  logic        buffer1_write_due;
  logic [8:0]  buffer1_write_address;
  logic [31:0] bottom_low;
  logic [31:0] bottom_high;
  logic        even_clock;
  logic        odd_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer0_enable <= 1'b0;
      buffer0_write <= 1'b0;
      buffer1_enable <= 1'b0;
      buffer1_write <= 1'b0;
      buffer1_write_due <= 1'b0;
    end else begin
      buffer0_enable <= beat_valid;
      buffer0_write <= beat_odd;
      buffer1_enable <= beat_even | buffer1_write_due;
      buffer1_write <= ~beat_even;
      buffer1_write_due <= beat_even;
    end
  end

  always_ff @(posedge clk) begin
    buffer0_address <= beat_index[9:1];
    buffer1_address <= beat_even ? beat_index[9:1] : buffer1_write_address;
  end

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (beat_even),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  always_ff @(posedge even_clock) begin
    buffer1_write_address <= beat_index[9:1] - 9'd1;
    bottom_low <= beat_data;
  end

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (beat_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clock)
  );

  always_ff @(posedge odd_clock) begin
    bottom_high <= beat_data;
  end

  // LINE BUFFERS
  logic [63:0] buffer0_read_data;
  logic [63:0] buffer1_read_data;
  logic [63:0] capture_centre;          // previous line
  logic [63:0] capture_top;             // line before

  sram_sp_512x64 u_line_buffer0 (
    .clk        (clk),
    .enable     (buffer0_enable),
    .write      (buffer0_write),
    .address    (buffer0_address),
    .write_data ({bottom_high, bottom_low}),
    .read_data  (buffer0_read_data)
  );

  sram_sp_512x64 u_line_buffer1 (
    .clk        (clk),
    .enable     (buffer1_enable),
    .write      (buffer1_write),
    .address    (buffer1_address),
    .write_data (capture_centre),
    .read_data  (buffer1_read_data)
  );

  always_ff @(posedge clk) begin
    capture_centre <= buffer0_read_data;
    capture_top <= buffer1_read_data;
  end

  // PAIR AND SLOT SCHEDULE
  // A pair completed on cycle P is pushed into the window as two groups on P+2 and P+3,
  // when both buffers' words are captured. Group 1023 is formed on P+4 after word 511.
  logic        pair_valid;
  logic [63:0] bottom_window;
  logic        slot_first_half;
  logic        slot_second_half;
  logic [8:0]  slot_word;
  logic        slot_processed;
  logic [7:0]  slot_threshold;
  logic        flush_due;
  logic        pair_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      slot_first_half <= 1'b0;
      slot_second_half <= 1'b0;
      flush_due <= 1'b0;
    end else begin
      pair_valid <= beat_odd;
      slot_first_half <= pair_valid;
      slot_second_half <= slot_first_half;
      flush_due <= slot_second_half & (slot_word == 9'd511);
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  // The slot takes the word and line of the odd beat one cycle late. The word address register
  // still holds that beat's word, and the line registers its line, since a line starts on an even beat.
  always_ff @(posedge pair_clock) begin
    bottom_window <= {bottom_high, bottom_low};
    slot_word <= buffer0_address;
    slot_processed <= line_processed;
    slot_threshold <= line_threshold;
  end

  // WINDOW
  // Columns 0 to 3 hold pixels 4g-4 to 4g-1 from the history, columns 4 and 5 the first two
  // pixels of the group g being pushed. The units take pixels 4g-3 to 4g.
  logic        push_valid;
  logic        push_first;
  logic [9:0]  push_group;
  logic [3:0][7:0] history_top;
  logic [3:0][7:0] history_centre;
  logic [3:0][7:0] history_bottom;
  logic        history_processed;
  logic [7:0]  history_threshold;
  logic [3:0][7:0] new_top;
  logic [3:0][7:0] new_centre;
  logic [3:0][7:0] new_bottom;
  logic        push_clock;

  assign push_valid = slot_first_half | slot_second_half;
  assign push_group = {slot_word, slot_second_half};
  assign push_first = push_valid & (push_group == 10'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_top[k] = slot_second_half ? capture_top[32 + 8 * k +: 8] : capture_top[8 * k +: 8];
      new_centre[k] = slot_second_half ? capture_centre[32 + 8 * k +: 8] : capture_centre[8 * k +: 8];
      new_bottom[k] = slot_second_half ? bottom_window[32 + 8 * k +: 8] : bottom_window[8 * k +: 8];
    end
  end

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gated_clk   (push_clock)
  );

  always_ff @(posedge push_clock) begin
    history_top <= new_top;
    history_centre <= new_centre;
    history_bottom <= new_bottom;
    history_processed <= slot_processed;
    history_threshold <= slot_threshold;
  end

  // SOBEL SUMS
  logic [7:0]  left_top [4];
  logic [7:0]  left_centre [4];
  logic [7:0]  left_bottom [4];
  logic [7:0]  middle_top [4];
  logic [7:0]  middle_centre [4];
  logic [7:0]  middle_bottom [4];
  logic [7:0]  right_top [4];
  logic [7:0]  right_centre [4];
  logic [7:0]  right_bottom [4];
  logic [7:0]  unit_threshold [4];
  logic [9:0]  left_sum [4];
  logic [9:0]  right_sum [4];
  logic [9:0]  top_sum [4];
  logic [9:0]  bottom_sum [4];
  logic signed [10:0] gradient_x [4];
  logic signed [10:0] gradient_y [4];
  logic [3:0]  across_copper;
  logic [3:0]  across_polarity;
  logic [3:0]  down_copper;
  logic [3:0]  down_polarity;
  logic [3:0]  left_differs;
  logic [3:0]  between_rows;
  logic [3:0]  row_mark;
  logic [9:0]  magnitude_x [4];
  logic [9:0]  magnitude_y [4];
  logic [12:0] five_y [4];
  logic [12:0] five_x [4];
  logic [1:0]  pixel_class [4];
  logic [3:0]  level;

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      left_top[u] = history_top[u];
      left_centre[u] = history_centre[u];
      left_bottom[u] = history_bottom[u];
      middle_top[u] = history_top[u + 1];
      middle_centre[u] = history_centre[u + 1];
      middle_bottom[u] = history_bottom[u + 1];
      unit_threshold[u] = history_threshold;
    end
    for (int u = 0; u < 2; u++) begin
      right_top[u] = history_top[u + 2];
      right_centre[u] = history_centre[u + 2];
      right_bottom[u] = history_bottom[u + 2];
    end

    // pixel 4095 repeats itself on the right
    right_top[2] = flush_due ? history_top[3] : new_top[0];
    right_centre[2] = flush_due ? history_centre[3] : new_centre[0];
    right_bottom[2] = flush_due ? history_bottom[3] : new_bottom[0];

    // pixel 0 repeats itself on the left
    left_top[3] = push_first ? new_top[0] : history_top[3];
    left_centre[3] = push_first ? new_centre[0] : history_centre[3];
    left_bottom[3] = push_first ? new_bottom[0] : history_bottom[3];
    middle_top[3] = new_top[0];
    middle_centre[3] = new_centre[0];
    middle_bottom[3] = new_bottom[0];
    right_top[3] = new_top[1];
    right_centre[3] = new_centre[1];
    right_bottom[3] = new_bottom[1];
    unit_threshold[3] = slot_threshold;

    for (int u = 0; u < 4; u++) begin
      left_sum[u] = {2'b00, left_top[u]} + {1'b0, left_centre[u], 1'b0} + {2'b00, left_bottom[u]};
      right_sum[u] = {2'b00, right_top[u]} + {1'b0, right_centre[u], 1'b0} + {2'b00, right_bottom[u]};
      top_sum[u] = {2'b00, left_top[u]} + {1'b0, middle_top[u], 1'b0} + {2'b00, right_top[u]};
      bottom_sum[u] = {2'b00, left_bottom[u]} + {1'b0, middle_bottom[u], 1'b0} + {2'b00, right_bottom[u]};
      gradient_x[u] = signed'({1'b0, right_sum[u]}) - signed'({1'b0, left_sum[u]});
      gradient_y[u] = signed'({1'b0, bottom_sum[u]}) - signed'({1'b0, top_sum[u]});
      across_copper[u] = (middle_centre[u] >= unit_threshold[u]) ^ (right_centre[u] >= unit_threshold[u]);
      across_polarity[u] = right_centre[u] >= unit_threshold[u];
      down_copper[u] = (middle_centre[u] >= unit_threshold[u]) ^ (middle_bottom[u] >= unit_threshold[u]);
      down_polarity[u] = middle_bottom[u] >= unit_threshold[u];
      left_differs[u] = (left_centre[u] >= unit_threshold[u]) ^ (middle_centre[u] >= unit_threshold[u]);
      between_rows[u] = (middle_top[u] >= unit_threshold[u]) == (middle_bottom[u] >= unit_threshold[u]);
    end
  end

  // CLASS
  // Only the class of each pixel and its row mark go on, so both are found ahead of the gradient
  // stage register. With a horizontal crossing the mark says that the pixel is thin (both row
  // neighbours differ from it). Without one it says that the pixel matches both row neighbours
  // and that the pixels above and below it agree, which with a vertical crossing makes it a pixel
  // of a line or gap one pixel high. The thresholds hold that test under pixel noise, where the
  // gradient of such a pixel is noise alone.
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      magnitude_x[u] = gradient_x[u][10] ? 10'(-gradient_x[u]) : gradient_x[u][9:0];
      magnitude_y[u] = gradient_y[u][10] ? 10'(-gradient_y[u]) : gradient_y[u][9:0];
      five_y[u] = {1'b0, magnitude_y[u], 2'b00} + {3'b000, magnitude_y[u]};
      five_x[u] = {1'b0, magnitude_x[u], 2'b00} + {3'b000, magnitude_x[u]};
      level[u] = five_x[u] <= {2'b00, magnitude_y[u], 1'b0};
      if (five_y[u] <= {2'b00, magnitude_x[u], 1'b0}) begin
        pixel_class[u] = 2'd2;
      end else if (level[u]) begin
        pixel_class[u] = 2'd0;
      end else if (gradient_x[u][10] == gradient_y[u][10]) begin
        pixel_class[u] = 2'd3;
      end else begin
        pixel_class[u] = 2'd1;
      end
      row_mark[u] = across_copper[u] ? left_differs[u] : ~left_differs[u] & between_rows[u];
    end
  end

  // FORMATION SCHEDULE
  // A slot forms group g-1 when group g is pushed, or group 1023 on the flush slot, which
  // can share its cycle with the push of the next line's group 0.
  logic        form_valid;
  logic [9:0]  form_group;
  logic        form_last;

  assign form_valid = flush_due | (push_valid & ~push_first);
  assign form_group = flush_due ? 10'd1023 : push_group - 10'd1;
  assign form_last = flush_due;

  // GRADIENT STAGE
  logic        gradient_form_valid;
  logic        gradient_push_valid;
  logic [9:0]  gradient_form_group;
  logic        gradient_form_last;
  logic        gradient_processed;
  logic [7:0]  gradient_threshold;
  logic [7:0]  gradient_threshold_last;
  logic [1:0]  gradient_class [4];
  logic [3:0]  gradient_across;
  logic [3:0]  gradient_across_polarity;
  logic [3:0]  gradient_down;
  logic [3:0]  gradient_down_polarity;
  logic [3:0]  gradient_mark;
  logic [7:0]  gradient_centre [4];
  logic [7:0]  gradient_bottom [4];
  logic [7:0]  gradient_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_form_valid <= 1'b0;
      gradient_push_valid <= 1'b0;
    end else begin
      gradient_form_valid <= form_valid;
      gradient_push_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    gradient_form_group <= form_group;
    gradient_form_last <= form_last;
    gradient_processed <= history_processed;
    gradient_threshold <= history_threshold;
    gradient_threshold_last <= slot_threshold;
    for (int u = 0; u < 4; u++) begin
      gradient_class[u] <= pixel_class[u];
      gradient_centre[u] <= middle_centre[u];
      gradient_bottom[u] <= middle_bottom[u];
    end
    gradient_across <= across_copper;
    gradient_across_polarity <= across_polarity;
    gradient_down <= down_copper;
    gradient_down_polarity <= down_polarity;
    gradient_mark <= row_mark;
    gradient_right <= right_centre[3];
  end

  // CROSSING DISTANCES
  // The fraction of a crossing from a to b is |T - a| / |b - a|. Both distances are taken for
  // every pixel beside its class, and the kept events pick theirs.
  logic [7:0]  pixel_threshold [4];
  logic [7:0]  pixel_right [4];
  logic [7:0]  level_distance [4];
  logic [7:0]  across_distance [4];
  logic [7:0]  down_distance [4];

  function automatic logic [7:0] distance(input logic [7:0] first, input logic [7:0] second);
    return (first >= second) ? first - second : second - first;
  endfunction

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      pixel_threshold[u] = (u == 3) ? gradient_threshold_last : gradient_threshold;
      pixel_right[u] = (u == 3) ? gradient_right : gradient_centre[(u + 1) % 4];
      level_distance[u] = distance(pixel_threshold[u], gradient_centre[u]);
      across_distance[u] = distance(pixel_right[u], gradient_centre[u]);
      down_distance[u] = distance(gradient_bottom[u], gradient_centre[u]);
    end
  end

  // CLASS STAGE
  logic        class_form_valid;
  logic        class_push_valid;
  logic [9:0]  class_form_group;
  logic        class_form_first;          // group 0, which the flush never forms
  logic        class_form_last;
  logic        class_processed;
  logic [1:0]  class_code [4];
  logic [3:0]  class_crossing;
  logic [3:0]  class_crossing_polarity;
  logic [3:0]  class_run;
  logic [3:0]  class_run_polarity;
  logic [3:0]  class_thin;
  logic [7:0]  class_level [4];
  logic [7:0]  class_across [4];
  logic [7:0]  class_down [4];
  logic [3:0]  joins_run;

  // A vertical crossing joins a run at class 0, or below a line or gap one pixel high.
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      joins_run[u] = gradient_down[u] & ((gradient_class[u] == 2'd0) | (gradient_mark[u] & ~gradient_across[u]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_form_valid <= 1'b0;
      class_push_valid <= 1'b0;
    end else begin
      class_form_valid <= gradient_form_valid;
      class_push_valid <= gradient_push_valid;
    end
  end

  always_ff @(posedge clk) begin
    class_form_group <= gradient_form_group;
    class_form_last <= gradient_form_last;
    class_processed <= gradient_processed;
    for (int u = 0; u < 4; u++) begin
      class_code[u] <= gradient_class[u];
      class_crossing[u] <= gradient_across[u];
      class_run[u] <= joins_run[u];
      class_level[u] <= level_distance[u];
      class_across[u] <= across_distance[u];
      class_down[u] <= down_distance[u];
    end
    class_crossing_polarity <= gradient_across_polarity;
    class_run_polarity <= gradient_down_polarity;
    class_thin <= gradient_mark & gradient_across;
  end

  assign class_form_first = class_form_group == 10'd0;

  // GROUP PIXELS
  // Pixel 0 of the group being formed is the last unit of the slot before, pixels 1 to 3 are
  // units 0 to 2, and unit 3 is the next pixel, which tells whether a run goes on.
  logic        earlier_thin;
  logic        earlier_crossing;
  logic        earlier_crossing_polarity;
  logic        earlier_run;
  logic        earlier_run_polarity;
  logic [1:0]  earlier_class;
  logic [7:0]  earlier_level;
  logic [7:0]  earlier_across;
  logic [7:0]  earlier_down;
  logic        earlier_clock;

  // open while rst_n is low, so that the reset acts without a reset edge
  clock_gate u_earlier_gate (
    .clk         (clk),
    .enable      (class_push_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (earlier_clock)
  );

  always_ff @(posedge earlier_clock or negedge rst_n) begin
    if (!rst_n) begin
      earlier_crossing <= 1'b0;
      earlier_run <= 1'b0;
    end else begin
      earlier_crossing <= class_crossing[3];
      earlier_run <= class_run[3];
    end
  end

  always_ff @(posedge earlier_clock) begin
    earlier_crossing_polarity <= class_crossing_polarity[3];
    earlier_run_polarity <= class_run_polarity[3];
    earlier_class <= class_code[3];
    earlier_thin <= class_thin[3];
    earlier_level <= class_level[3];
    earlier_across <= class_across[3];
    earlier_down <= class_down[3];
  end

  logic [3:0]  group_crossing;
  logic [3:0]  group_crossing_polarity;
  logic [3:0]  group_run;
  logic [3:0]  group_run_polarity;
  logic [1:0]  group_class [4];
  logic [7:0]  group_level [4];
  logic [7:0]  group_across [4];
  logic [7:0]  group_down [4];
  logic        next_run;
  logic        next_run_polarity;

  // A pixel alone in its row, on a ridge or valley one pixel across, has a window too symmetric
  // to give a direction. Its crossing to the right takes the class of the pixel beyond it, so
  // both edges of a thin diagonal take the classes of the pixels beside the ridge, which agree.
  // A pixel sends one event. Where its horizontal crossing meets a run, a vertical crossing at the
  // pixel beyond has the other polarity, so the run ends there and is sent in place of the crossing.
  always_comb begin
    group_crossing_polarity = {class_crossing_polarity[2:0], earlier_crossing_polarity};
    group_run = {class_run[2:0], earlier_run};
    group_run_polarity = {class_run_polarity[2:0], earlier_run_polarity};
    group_class[0] = earlier_thin ? class_code[0] : earlier_class;
    group_crossing[0] = earlier_crossing & (group_class[0] != 2'd0);
    group_level[0] = earlier_level;
    group_across[0] = earlier_across;
    group_down[0] = earlier_down;
    for (int j = 1; j < 4; j++) begin
      group_class[j] = class_thin[j - 1] ? class_code[j] : class_code[j - 1];
      group_crossing[j] = class_crossing[j - 1] & (group_class[j] != 2'd0);
      group_level[j] = class_level[j - 1];
      group_across[j] = class_across[j - 1];
      group_down[j] = class_down[j - 1];
    end
    next_run = class_run[3] & ~class_form_last;
    next_run_polarity = class_run_polarity[3];
  end

  // RUNS
  logic        run_open;
  logic        run_polarity;
  logic [11:0] run_first;
  logic [7:0]  run_first_level;
  logic [7:0]  run_first_down;
  logic        active;
  logic [3:0]  run_continues;
  logic [3:0]  run_ends;
  logic [3:0]  pixel_event;
  logic [11:0] first_pixel [4];
  logic [7:0]  first_level [4];
  logic [7:0]  first_down [4];
  logic        before_run;
  logic        before_polarity;
  logic        after_run;
  logic        after_polarity;
  logic        run_clock;

  assign active = class_form_valid & class_processed;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      before_run = (j == 0) ? run_open & ~class_form_first : group_run[j - 1];
      before_polarity = (j == 0) ? run_polarity : group_run_polarity[j - 1];
      after_run = (j == 3) ? next_run : group_run[j + 1];
      after_polarity = (j == 3) ? next_run_polarity : group_run_polarity[j + 1];
      run_continues[j] = group_run[j] & before_run & (group_run_polarity[j] == before_polarity);
      run_ends[j] = group_run[j] & ~(after_run & (after_polarity == group_run_polarity[j]));
      pixel_event[j] = active & (group_crossing[j] | run_ends[j]);
    end

    first_pixel[0] = run_continues[0] ? run_first : {class_form_group, 2'd0};
    first_level[0] = run_continues[0] ? run_first_level : group_level[0];
    first_down[0] = run_continues[0] ? run_first_down : group_down[0];
    for (int j = 1; j < 4; j++) begin
      first_pixel[j] = run_continues[j] ? first_pixel[j - 1] : {class_form_group, 2'(j)};
      first_level[j] = run_continues[j] ? first_level[j - 1] : group_level[j];
      first_down[j] = run_continues[j] ? first_down[j - 1] : group_down[j];
    end
  end

  // open while rst_n is low, so that the reset acts without a reset edge
  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (class_form_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clock)
  );

  always_ff @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
    end else begin
      run_open <= active & group_run[3] & ~run_ends[3];
    end
  end

  always_ff @(posedge run_clock) begin
    run_polarity <= group_run_polarity[3];
    run_first <= first_pixel[3];
    run_first_level <= first_level[3];
    run_first_down <= first_down[3];
  end

  // GROUP LIMIT
  // The first two events of the group in order of x are kept.
  logic [1:0]  lane0_index;
  logic [1:0]  lane1_index;
  logic        lane0_found;
  logic        lane1_found;
  logic [3:0]  after_lane0;
  logic [3:0]  after_lane1;
  logic        group_overflow;

  always_comb begin
    lane0_found = |pixel_event;
    lane0_index = pixel_event[0] ? 2'd0 : pixel_event[1] ? 2'd1 : pixel_event[2] ? 2'd2 : 2'd3;
    after_lane0 = pixel_event & ~(4'b0001 << lane0_index);
    lane1_found = |after_lane0;
    lane1_index = after_lane0[0] ? 2'd0 : after_lane0[1] ? 2'd1 : after_lane0[2] ? 2'd2 : 2'd3;
    after_lane1 = after_lane0 & ~(4'b0001 << lane1_index);
    group_overflow = |after_lane1;
  end

  // LANE STAGE
  logic        lane_token;
  logic        lane_restart;
  logic        lane_overflow;
  logic [1:0]  lane_valid;
  logic [1:0]  lane_run;
  logic [1:0]  lane_polarity;
  logic [1:0]  lane_class [2];
  logic [9:0]  lane_group;
  logic [1:0]  lane_slot [2];
  logic [1:0][11:0] lane_first;
  logic [7:0]  lane_numerator [2];
  logic [7:0]  lane_denominator [2];
  logic [1:0]  lane_pick [2];

  assign lane_pick[0] = lane0_index;
  assign lane_pick[1] = lane1_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_token <= 1'b0;
      lane_restart <= 1'b0;
      lane_overflow <= 1'b0;
      lane_valid <= 2'b00;
    end else begin
      lane_token <= token_delay[5];
      lane_restart <= restart_delay[5];
      lane_overflow <= group_overflow;
      lane_valid <= {lane1_found, lane0_found};
    end
  end

  always_ff @(posedge clk) begin
    lane_group <= class_form_group;
    for (int l = 0; l < 2; l++) begin
      lane_run[l] <= run_ends[lane_pick[l]];
      lane_class[l] <= group_class[lane_pick[l]];
      lane_polarity[l] <= run_ends[lane_pick[l]] ? group_run_polarity[lane_pick[l]]
                                                 : group_crossing_polarity[lane_pick[l]];
      lane_slot[l] <= lane_pick[l];
      lane_first[l] <= first_pixel[lane_pick[l]];
      lane_numerator[l] <= run_ends[lane_pick[l]] ? first_level[lane_pick[l]] : group_level[lane_pick[l]];
      lane_denominator[l] <= run_ends[lane_pick[l]] ? first_down[lane_pick[l]] : group_across[lane_pick[l]];
    end
  end

  // FRACTIONS
  logic [3:0]  fraction [2];

  for (genvar l = 0; l < 2; l++) begin : g_divider
    fraction_divider u_divider (
      .clk         (clk),
      .numerator   (lane_numerator[l]),
      .denominator (lane_denominator[l]),
      .quotient    (fraction[l])
    );
  end

  // WORD STAGE
  logic        word_token;
  logic        word_restart;
  logic        word_overflow;
  logic [1:0]  word_valid;
  logic [1:0]  word_run;
  logic [1:0]  word_polarity;
  logic [1:0]  word_class [2];
  logic [9:0]  word_group;
  logic [1:0]  word_slot [2];
  logic [1:0][11:0] word_first;
  logic [1:0][31:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_token <= 1'b0;
      word_restart <= 1'b0;
      word_overflow <= 1'b0;
      word_valid <= 2'b00;
    end else begin
      word_token <= lane_token;
      word_restart <= lane_restart;
      word_overflow <= lane_overflow;
      word_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_run <= lane_run;
    word_polarity <= lane_polarity;
    word_class <= lane_class;
    word_group <= lane_group;
    word_slot <= lane_slot;
    word_first <= lane_first;
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (word_run[l]) begin
        word_data[l] = {1'b1, 2'b00, word_polarity[l], fraction[l], word_first[l], word_group, word_slot[l]};
      end else begin
        word_data[l] = {1'b0, word_class[l], word_polarity[l], 12'd0, word_group, word_slot[l], fraction[l]};
      end
    end
  end

  // IDLE CLOSE
  logic [13:0] idle_count;
  logic        idle_due;
  logic        band_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 14'd0;
    end else if (beat_valid) begin
      idle_count <= 14'd0;
    end else if (idle_count != IDLE_LIMIT + 14'd1) begin
      idle_count <= idle_count + 14'd1;
    end
  end

  // OUTPUT
  // A line token needs a cycle of its own, so the events that arrive with it wait one cycle
  // in the skid register. Lines that follow back to back with events in every group keep the
  // skid full, and a token that meets a full skid, or a token still waiting, drops the first
  // group of its line and flags it. Tokens themselves are never dropped.
  logic [1:0]       skid_valid;
  logic [1:0][31:0] skid_data;
  logic             skid_overflow;
  logic             skid_full;
  logic             token_waiting;
  logic             waiting_restart;
  logic             token_dropped;
  logic             word_busy;
  logic             emit_token;
  logic             emit_restart;
  logic             emit_idle;

  assign skid_full = (|skid_valid) | skid_overflow;
  assign word_busy = (|word_valid) | word_overflow;
  assign emit_token = token_waiting | (word_token & ~skid_full);
  assign emit_restart = token_waiting ? waiting_restart : word_restart;
  assign emit_idle = idle_due & ~emit_token & ~word_token & ~word_busy & ~skid_full & ~token_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 2'b00;
      event_overflow <= 1'b0;
      token_valid <= 1'b0;
      token_idle_close <= 1'b0;
      skid_valid <= 2'b00;
      skid_overflow <= 1'b0;
      token_waiting <= 1'b0;
      waiting_restart <= 1'b0;
      token_dropped <= 1'b0;
      idle_due <= 1'b0;
      band_open <= 1'b0;
    end else begin
      token_valid <= emit_token | emit_idle;
      token_idle_close <= emit_idle;

      if (emit_token && token_waiting && word_token) begin
        event_valid <= 2'b00;
        event_overflow <= 1'b0;
        waiting_restart <= word_restart;
        token_dropped <= word_busy;
      end else if (emit_token) begin
        event_valid <= 2'b00;
        event_overflow <= 1'b0;
        skid_valid <= word_valid;
        skid_overflow <= word_overflow | token_dropped;
        token_waiting <= 1'b0;
        token_dropped <= 1'b0;
      end else if (word_token) begin
        event_valid <= skid_valid;
        event_overflow <= skid_overflow;
        skid_valid <= 2'b00;
        skid_overflow <= 1'b0;
        token_waiting <= 1'b1;
        waiting_restart <= word_restart;
        token_dropped <= word_busy;
      end else if (skid_full) begin
        event_valid <= skid_valid;
        event_overflow <= skid_overflow;
        skid_valid <= word_valid;
        skid_overflow <= word_overflow;
      end else begin
        event_valid <= word_valid;
        event_overflow <= word_overflow;
      end

      // The close waits for the other pair's sweep, so that it never cuts a stalled sweep short.
      if (!beat_valid && idle_count >= IDLE_LIMIT && band_open && !sweep_busy && !idle_due) begin
        idle_due <= 1'b1;
      end else if (emit_idle) begin
        idle_due <= 1'b0;
      end

      if (emit_idle) begin
        band_open <= 1'b0;
      end else if (emit_token) begin
        band_open <= 1'b1;
      end
    end
  end

  // The skid is read whenever it is full, so it can follow the word stage every cycle.
  always_ff @(posedge clk) begin
    skid_data <= word_data;
    event_data <= skid_full ? skid_data : word_data;
  end

  // TOKEN LINE
  // Tokens leave in line order, one for each processed line, so the frame line is counted here.
  // The frame number is read at the first token of a frame, at least 46 lines before the next
  // frame can start.
  logic token_clock;

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (emit_token),
    .test_enable (scan_en),
    .gated_clk   (token_clock)
  );

  always_ff @(posedge token_clock) begin
    if (emit_restart) begin
      token_frame_number <= frame_number;
      token_frame_line <= 16'd1;
    end else begin
      token_frame_line <= token_frame_line + 16'd1;
    end
  end

endmodule
