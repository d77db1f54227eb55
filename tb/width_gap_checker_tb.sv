`timescale 1ns/1ps

module width_gap_checker_tb;

  // SIZES AND LIMITS
  localparam int STIM_WORDS = 1 << 20;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam int BEATS_PER_LINE = 1024;
  localparam int DEFAULT_BLANK = 66;
  localparam real REPORT_PERIOD_NS = 10.0;
  localparam int RESET_EDGES = 2;          // edges after release until a port works again
  localparam int RESET_HOLD_CYCLES = 12;
  localparam int DRAIN_LIMIT_CYCLES = 40000;
  localparam int QUIET_CYCLES = 3000;
  localparam int FRAME_END_STALL = 40;
  localparam int FIFO_DEPTH = 8;
  localparam int PILE_UP_STALL = 3000;    // report cycles, longer than a band's sweep
  localparam int REPORT_RESETS = 3;
  localparam int LONG_RESET_LINES = 22;    // a band and a few lines
  localparam int MESSAGE_LIMIT = 8;        // printed errors of one kind
  localparam logic [63:0] END_MARKER = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam logic [1:0] DEFECT = 2'd0;
  localparam logic [1:0] FLAG = 2'd1;
  localparam logic [1:0] SUMMARY = 2'd2;

  localparam int CAUSE_EVENTS = 0;
  localparam int CAUSE_BAND = 1;
  localparam int CAUSE_LIST = 2;
  localparam int CAUSE_RESERVED = 3;
  localparam int CAUSE_OVERRUN = 4;

  // CLOCKS
  real pix_period_ns = 8.333;
  logic clk_pix = 1'b0;
  logic clk_rpt = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
  end

  // The report clock starts at an unrelated phase.
  initial begin
    #3.7;
    forever #(REPORT_PERIOD_NS / 2.0) clk_rpt = ~clk_rpt;
  end

  longint pix_cycle = 0;

  always @(posedge clk_pix) pix_cycle <= pix_cycle + 1;

  // DESIGN UNDER TEST
  logic         pix_rst_n = 1'b0;
  logic         rpt_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic [31:0]  pix_tdata = '0;
  logic [2:0]   pix_tuser = '0;
  logic         pix_tlast = 1'b0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic [127:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [127:0] pt_out_data;
  logic         pt_out_valid;
  logic [63:0]  rpt_tdata;
  logic         rpt_tlast;
  logic         rpt_tvalid;
  logic         rpt_tready = 1'b0;

  width_gap_checker dut (
    .clk_pix      (clk_pix),
    .clk_rpt      (clk_rpt),
    .pix_rst_n    (pix_rst_n),
    .rpt_rst_n    (rpt_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pix_tdata    (pix_tdata),
    .pix_tuser    (pix_tuser),
    .pix_tlast    (pix_tlast),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .rpt_tdata    (rpt_tdata),
    .rpt_tlast    (rpt_tlast),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tready   (rpt_tready)
  );

  // ERROR ACCOUNTING
  int error_count = 0;
  int errors_by_kind [string];
  bit verbose = 1'b0;

  function automatic void fail(string kind, string message);
    error_count++;
    if (!errors_by_kind.exists(kind)) begin
      errors_by_kind[kind] = 0;
    end
    errors_by_kind[kind]++;
    if (errors_by_kind[kind] <= MESSAGE_LIMIT) begin
      $error("[%s] %s (at %0.1f ns, pixel cycle %0d)", kind, message, $realtime, pix_cycle);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  task automatic end_run();
    foreach (errors_by_kind[kind]) begin
      $display("MISSES %s %0d", kind, errors_by_kind[kind]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // RESET WINDOWS
  // Counts clock edges since each reset was last released, so the ports can be
  // judged exactly as the interface describes the time after a release.
  int pix_edges_after_release = 0;
  int rpt_edges_after_release = 0;
  bit checks_armed = 1'b0;
  bit raw_resets = 1'b0;           // test_mode selects the reset ports directly

  always @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_edges_after_release <= 0;
    end else if (pix_edges_after_release < 1000) begin
      pix_edges_after_release <= pix_edges_after_release + 1;
    end
  end

  always @(posedge clk_rpt or negedge rpt_rst_n) begin
    if (!rpt_rst_n) begin
      rpt_edges_after_release <= 0;
    end else if (rpt_edges_after_release < 1000) begin
      rpt_edges_after_release <= rpt_edges_after_release + 1;
    end
  end

  // Resets change a quarter period after a rising edge, away from every sample.
  task automatic set_pix_reset(input logic level);
    @(posedge clk_pix);
    #(pix_period_ns / 4.0);
    pix_rst_n = level;
  endtask

  task automatic set_rpt_reset(input logic level);
    @(posedge clk_rpt);
    #(REPORT_PERIOD_NS / 4.0);
    rpt_rst_n = level;
  endtask

  // CASE FILES
  string case_dir = "tests/cases";
  string case_name = "";
  logic [31:0] stim_words [STIM_WORDS];
  logic [63:0] expect_words [EXPECT_WORDS];
  bit case_exact = 1'b1;
  logic [7:0] stable_strips = '0;  // strips whose flags timing cannot change in an inexact case
  longint program_cycles = 0;
  int program_lines = 0;
  int program_frames = 0;
  int frames_sent = 0;             // frames started since the last pixel reset
  int lines_sent = 0;
  longint line_start_cycles [$];   // pixel cycle of each line's first beat

  // Geometric expectations of a case: defect records of one kind inside a
  // box of lines, x and value, counted against their bounds. A flag record of
  // the band with one of the excusing causes stands in for missing records.
  typedef struct {
    string label;
    int kind;
    int frame;
    int first_line;
    int last_line;
    int first_x;
    int last_x;
    int low;
    int high;
    int least;
    int most;
    int excuses;
    int count;
  } window_t;

  window_t windows [$];
  bit strict_windows = 1'b0;       // no flag excuses a missing record

  // Bands of an inexact case, by the frame lines they hold. A band that
  // neither the model nor the design flags must carry the model's records.
  typedef struct {
    int frame;
    int first_line;
    int last_line;
  } band_t;

  band_t bands [$];

  // Bands, by frame and base line, that must send no flag record, or none
  // that names a band line outside a mask, and whether a defect record may
  // come only once.
  band_t unflagged_bands [$];
  band_t flag_masks [$];
  bit unique_defects = 1'b0;

  // First lines of the case's bands, by frame line and frame as in a flag
  // record, when every flag record must name one of them, and the frames
  // that must each have a flag record (-1 for none).
  bit band_bases [bit [23:0]];
  int flagged_first = -1;
  int flagged_last = -1;

  // Sweep time bounds. Without back-pressure, the records of a band (count
  // records from position first of the expected list) must all have left
  // within bound cycles of the start of the given line, by which the band
  // has closed.
  typedef struct {
    int line;
    int bound;
    int first;
    int count;
  } sweep_t;

  sweep_t sweeps [$];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void read_info(string path);
    int handle;
    string line;
    string key;
    int value;
    window_t window;
    band_t band;
    sweep_t sweep;
    case_exact = 1'b1;
    stable_strips = '0;
    unique_defects = 1'b0;
    windows.delete();
    bands.delete();
    unflagged_bands.delete();
    flag_masks.delete();
    sweeps.delete();
    band_bases.delete();
    flagged_first = -1;
    flagged_last = -1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if ($sscanf(line, "%s %s %d %d %d %d %d %d %d %d %d %d %d", key, window.label, window.kind, window.frame,
                  window.first_line, window.last_line, window.first_x, window.last_x, window.low, window.high,
                  window.least, window.most, window.excuses) == 13 && key == "window") begin
        window.count = 0;
        windows.push_back(window);
      end else if ($sscanf(line, "%s %d %d %d %d", key, sweep.line, sweep.bound, sweep.first, sweep.count) == 5 &&
                   key == "sweep") begin
        sweeps.push_back(sweep);
      end else if ($sscanf(line, "%s %d %d %d", key, band.frame, band.first_line, band.last_line) == 4 &&
                   key == "band") begin
        bands.push_back(band);
      end else if ($sscanf(line, "%s %d %d", key, band.frame, band.first_line) == 3 && key == "unflagged") begin
        band.last_line = band.first_line;
        unflagged_bands.push_back(band);
      end else if ($sscanf(line, "%s %d %d %d", key, band.frame, band.first_line, band.last_line) == 4 &&
                   key == "flag_lines") begin
        flag_masks.push_back(band);
      end else if ($sscanf(line, "%s %d %d", key, band.frame, band.first_line) == 3 && key == "band_base") begin
        band_bases[{16'(band.first_line), 8'(band.frame)}] = 1'b1;
      end else if ($sscanf(line, "%s %d %d", key, band.frame, band.last_line) == 3 && key == "flagged_frames") begin
        flagged_first = band.frame;
        flagged_last = band.last_line;
      end else if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "exact") begin
          case_exact = (value != 0);
        end else if (key == "stable_strips") begin
          stable_strips = 8'(value);
        end else if (key == "unique_defects") begin
          unique_defects = (value != 0);
        end
      end
    end
    $fclose(handle);
  endfunction

  // A short line gives its beats in its line word, a whole line 0.
  function automatic int line_beats(logic [31:0] word);
    return (word[10:0] == 0) ? BEATS_PER_LINE : int'(word[10:0]);
  endfunction

  // A repeat word sends the line item after it count times, none of them a
  // start of frame.
  function automatic string repeat_problem(int pc);
    logic [31:0] word;
    logic [31:0] line;
    word = stim_words[pc];
    line = (pc + 1 < STIM_WORDS) ? stim_words[pc + 1] : 'x;
    if (word[27:24] != 0 || word[23:0] == 0) begin
      return $sformatf("malformed repeat word %h", word);
    end
    if ($isunknown(line) || line[31:28] != 4'h1 || line[27]) begin
      return $sformatf("repeat word %h is followed by %h, not a line without start of frame", word, line);
    end
    return "";
  endfunction

  // Walks the program once to check its structure and to size the watchdog.
  function automatic bit scan_program();
    int pc = 0;
    int blank = DEFAULT_BLANK;
    int copies = 1;
    logic [31:0] word;
    program_cycles = 0;
    program_lines = 0;
    program_frames = 0;
    forever begin
      if (pc >= STIM_WORDS) begin
        fail("case", $sformatf("%s.stim.hex has no END word", case_name));
        return 1'b0;
      end
      word = stim_words[pc];
      pc++;
      if ($isunknown(word)) begin
        fail("case", $sformatf("%s.stim.hex word %0d is unknown (file too short?)", case_name, pc - 1));
        return 1'b0;
      end
      case (word[31:28])
        4'h0: return 1'b1;
        4'h1: begin
          int pixels = 0;
          int beats;
          beats = line_beats(word);
          if (word[27]) begin
            program_frames++;
          end
          while (pixels < 4 * beats) begin
            word = stim_words[pc];
            if (word[31:28] != 4'h2) begin
              fail("case", $sformatf("%s.stim.hex word %0d: line covers %0d pixels, not %0d",
                                     case_name, pc, pixels, 4 * beats));
              return 1'b0;
            end
            pixels += int'(word[11:0]) + 1;
            pc++;
          end
          if (pixels != 4 * beats) begin
            fail("case", $sformatf("%s.stim.hex word %0d: a run crosses the line end", case_name, pc - 1));
            return 1'b0;
          end
          program_lines += copies;
          program_cycles += longint'(copies) * longint'(beats + blank);
          copies = 1;
        end
        4'h3: begin
          pc++;
          program_cycles += 1;
        end
        4'h4: program_cycles += longint'(word[23:0]);
        4'h5: blank = int'(word[15:0]);
        4'h6: ;
        4'h7: ;
        4'h9: begin
          if (repeat_problem(pc - 1) != "") begin
            fail("case", $sformatf("%s.stim.hex word %0d: %s", case_name, pc - 1, repeat_problem(pc - 1)));
            return 1'b0;
          end
          copies = int'(word[23:0]);
        end
        default: begin
          fail("case", $sformatf("%s.stim.hex word %0d: unknown code %h", case_name, pc - 1, word));
          return 1'b0;
        end
      endcase
    end
  endfunction

  function automatic bit load_case(string name);
    string stim_path;
    string expect_path;
    int count;
    case_name = name;
    stim_path = {case_dir, "/", name, ".stim.hex"};
    expect_path = {case_dir, "/", name, ".expect.hex"};
    if (!file_exists(stim_path)) begin
      fail("case", $sformatf("cannot read %s", stim_path));
      return 1'b0;
    end
    if (!file_exists(expect_path)) begin
      fail("case", $sformatf("cannot read %s", expect_path));
      return 1'b0;
    end
    for (int i = 0; i < STIM_WORDS; i++) begin
      stim_words[i] = 'x;
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expect_words[i] = 'x;
    end
    $readmemh(stim_path, stim_words);
    $readmemh(expect_path, expect_words);
    read_info({case_dir, "/", name, ".info"});
    if (!scan_program()) begin
      return 1'b0;
    end
    count = -1;
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      if (expect_words[i] === END_MARKER) begin
        count = i;
        break;
      end
      if ($isunknown(expect_words[i])) begin
        break;
      end
    end
    if (count < 0) begin
      fail("case", $sformatf("%s has no end marker", expect_path));
      return 1'b0;
    end
    load_expected(count);
    note($sformatf("case %s: %0d lines, %0d frames, %0d expected records, exact %0d",
                   name, program_lines, program_frames, count, case_exact));
    return 1'b1;
  endfunction

  // EXPECTED RECORDS
  int unsigned expected_defects [bit [63:0]];      // remaining copies of each defect record
  int expected_defect_group [bit [63:0]];          // control records that precede it
  logic [63:0] expected_controls [$];
  bit expected_flags [bit [63:0]];
  int unsigned expected_written [int];             // defect records per frame, from the summaries
  int expected_defect_total = 0;
  logic [5:0] expected_causes = '0;
  int group_size [$];                              // defects expected before each control record
  int group_matched [$];
  logic [7:0] expected_strips [bit [23:0]];        // flag strips by band (base line and frame)
  bit stable_seen [bit [23:0]];

  function automatic void load_expected(int count);
    logic [63:0] word;
    expected_defects.delete();
    expected_defect_group.delete();
    expected_controls.delete();
    expected_flags.delete();
    expected_written.delete();
    expected_defect_total = 0;
    expected_causes = '0;
    group_size.delete();
    group_matched.delete();
    expected_strips.delete();
    stable_seen.delete();
    group_size.push_back(0);
    group_matched.push_back(0);
    for (int i = 0; i < count; i++) begin
      word = expect_words[i];
      case (word[63:62])
        DEFECT: begin
          if (!expected_defects.exists(word)) begin
            expected_defects[word] = 0;
          end
          expected_defects[word]++;
          expected_defect_group[word] = expected_controls.size();
          expected_defect_total++;
          group_size[expected_controls.size()]++;
        end
        FLAG: begin
          expected_controls.push_back(word);
          expected_flags[word] = 1'b1;
          expected_causes |= word[61:56];
          expected_strips[word[31:8]] = word[55:48];
          group_size.push_back(0);
          group_matched.push_back(0);
        end
        SUMMARY: begin
          expected_controls.push_back(word);
          expected_written[int'(word[55:48])] = int'(word[47:32]);
          group_size.push_back(0);
          group_matched.push_back(0);
        end
        default: fail("case", $sformatf("%s.expect.hex word %0d has type 3: %h", case_name, i, word));
      endcase
    end
  endfunction

  // SCOREBOARD
  bit compare_exact = 1'b0;        // controls in sequence, defects as one multiset
  bit compare_subset = 1'b0;       // every defect and unfolded flag is one of the expected
  bit counts_equal = 1'b1;         // a summary's written count equals the defects received
  bit strict_summary_order = 1'b1; // a summary skips frames only when folded
  bit conserve_per_frame = 1'b0;   // written + dropped equals the model's count
  bit check_causes = 1'b0;         // every cause of the model's flags is raised
  bit sweep_timing = 1'b0;         // judge the sweep time of each band
  logic [4:0] required_causes = '0; // causes the test itself must raise

  int records_received = 0;
  int defects_received = 0;
  int controls_received = 0;
  int control_position = 0;        // expected control records matched or passed
  int matched_defects = 0;
  int summaries_received = 0;
  bit summary_seen = 1'b0;
  int last_summary_frame = 255;
  int received_per_frame [256];
  logic [5:0] causes_seen = '0;
  bit overrun_seen = 1'b0;
  longint written_total = 0;
  longint dropped_total = 0;
  bit summary_skipped = 1'b0;
  bit lost_record_valid = 1'b0;
  logic [63:0] lost_record = '0;
  bit phase_switch_pending = 1'b0;
  real report_release_ns = -1.0;   // a report reset ended and no record has come since
  int piled_group = -1;            // control record last held back by a pile-up stall
  logic [63:0] flags_received [$];
  logic [63:0] defects_kept [$];
  bit defects_seen [bit [63:0]];
  longint arrival_cycles [bit [63:0]];              // pixel cycle of each record's first arrival
  bit report_waited = 1'b0;                         // a presented record was held back
  bit frame_flagged [256];                          // a flag record names a band of the frame
  int last_flag_frame = -1;

  function automatic void reset_scoreboard();
    records_received = 0;
    defects_received = 0;
    controls_received = 0;
    control_position = 0;
    matched_defects = 0;
    summaries_received = 0;
    summary_seen = 1'b0;
    last_summary_frame = 255;
    foreach (received_per_frame[i]) begin
      received_per_frame[i] = 0;
    end
    causes_seen = '0;
    overrun_seen = 1'b0;
    written_total = 0;
    dropped_total = 0;
    summary_skipped = 1'b0;
    lost_record_valid = 1'b0;
    piled_group = -1;
    flags_received.delete();
    defects_kept.delete();
    defects_seen.delete();
    arrival_cycles.delete();
    report_waited = 1'b0;
    foreach (frame_flagged[i]) begin
      frame_flagged[i] = 1'b0;
    end
    last_flag_frame = -1;
    foreach (windows[i]) begin
      windows[i].count = 0;
    end
  endfunction

  function automatic void set_modes_from_case();
    compare_exact = case_exact;
    compare_subset = 1'b0;
    counts_equal = 1'b1;
    strict_summary_order = 1'b1;
    conserve_per_frame = 1'b0;
    check_causes = !case_exact;
  endfunction

  // Frame difference b - a, modulo 256, as a signed number.
  function automatic int frame_step(int a, int b);
    int step;
    step = (b - a) & 255;
    return (step >= 128) ? step - 256 : step;
  endfunction

  function automatic string describe(logic [63:0] record);
    case (record[63:62])
      DEFECT: return $sformatf("%h (defect: frame %0d line %0d x %0d value %0d rule %0d %s class %0d)",
                               record, record[12:5], record[28:13], record[44:29], record[54:45],
                               record[58:55], record[59] ? "gap" : "width", record[61:60]);
      FLAG: return $sformatf("%h (flag: frame %0d base line %0d causes %b lines %h strips %h)",
                             record, record[15:8], record[31:16], record[61:56], record[47:32],
                             record[55:48]);
      SUMMARY: return $sformatf("%h (summary: frame %0d written %0d dropped %0d flags %0d folded %0d)",
                                record, record[55:48], record[47:32], record[31:16], record[15:0],
                                record[61]);
      default: return $sformatf("%h (type 3)", record);
    endcase
  endfunction

  function automatic void check_format(logic [63:0] record, logic last);
    logic [4:0] causes;
    if (last !== (record[63:62] == SUMMARY)) begin
      fail("format", $sformatf("rpt_tlast is %b on %s", last, describe(record)));
    end
    case (record[63:62])
      DEFECT: begin
        if (record[4:0] != 0) begin
          fail("format", $sformatf("unused bits set in %s", describe(record)));
        end
      end
      FLAG: begin
        causes = record[60:56];
        if (record[7:0] != 0) begin
          fail("format", $sformatf("unused bits set in %s", describe(record)));
        end
        if (causes == 0) begin
          fail("format", $sformatf("flag record without a cause: %s", describe(record)));
        end
        if (record[56 + CAUSE_RESERVED]) begin
          fail("format", $sformatf("reserved cause bit 59 set in %s", describe(record)));
        end
        if ((record[47:32] != 0) != (causes[CAUSE_EVENTS] || causes[CAUSE_BAND] || causes[CAUSE_LIST])) begin
          fail("format", $sformatf("flagged lines disagree with the causes in %s", describe(record)));
        end
        if ((record[55:48] != 0) != causes[CAUSE_LIST]) begin
          fail("format", $sformatf("flagged strips disagree with the causes in %s", describe(record)));
        end
      end
      SUMMARY: begin
        if (record[60:56] != 0) begin
          fail("format", $sformatf("unused bits set in %s", describe(record)));
        end
      end
      default: fail("format", $sformatf("record of type 3: %h", record));
    endcase
  endfunction

  function automatic void count_in_windows(logic [63:0] record);
    foreach (windows[i]) begin
      if (int'(record[59]) == windows[i].kind && int'(record[12:5]) == windows[i].frame &&
          int'(record[28:13]) inside {[windows[i].first_line:windows[i].last_line]} &&
          int'(record[44:29]) inside {[windows[i].first_x:windows[i].last_x]} &&
          int'(record[54:45]) inside {[windows[i].low:windows[i].high]}) begin
        windows[i].count++;
      end
    end
  endfunction

  function automatic void receive_defect(logic [63:0] record);
    int frame;
    frame = int'(record[12:5]);
    defects_received++;
    received_per_frame[frame]++;
    defects_kept.push_back(record);
    count_in_windows(record);
    if (unique_defects && defects_seen.exists(record)) begin
      fail("geometry", $sformatf("defect record repeated, one measurement reported twice: %s", describe(record)));
    end
    defects_seen[record] = 1'b1;
    if (summary_seen && frame_step(last_summary_frame, frame) <= 0) begin
      fail("order", $sformatf("defect record after the summary of frame %0d: %s",
                              last_summary_frame, describe(record)));
    end
    if (lost_record_valid && record === lost_record) begin
      fail("reset", $sformatf("the record presented at the report reset came again: %s", describe(record)));
    end
    if (compare_exact || compare_subset) begin
      if (!expected_defects.exists(record) || expected_defects[record] == 0) begin
        fail("records", $sformatf("defect record not expected (or repeated): %s", describe(record)));
      end else begin
        expected_defects[record]--;
        matched_defects++;
        group_matched[expected_defect_group[record]]++;
        if (compare_exact && control_position > expected_defect_group[record]) begin
          fail("order", $sformatf("defect record after the control record that follows it: %s",
                                  describe(record)));
        end
      end
    end
  endfunction

  function automatic void receive_summary(logic [63:0] record);
    int frame;
    int step;
    int covered_received;
    int covered_expected;
    bit expected_known;
    int written;
    int dropped;
    frame = int'(record[55:48]);
    written = int'(record[47:32]);
    dropped = int'(record[31:16]);
    step = frame_step(last_summary_frame, frame);
    summaries_received++;
    written_total += longint'(written);
    dropped_total += longint'(dropped);
    if (step < 1) begin
      fail("summary", $sformatf("summary frame number does not advance after frame %0d: %s",
                                last_summary_frame, describe(record)));
      return;
    end
    if (step > 1) begin
      summary_skipped = 1'b1;
    end
    if (strict_summary_order && !record[61] && step != 1) begin
      fail("summary", $sformatf("unfolded summary skips %0d frames: %s", step - 1, describe(record)));
    end
    if (record[61] && step < 2) begin
      fail("summary", $sformatf("folded summary covers one frame: %s", describe(record)));
    end
    // An unfolded summary counts its own frame alone. A folded one counts the
    // frames since the last summary, unless a summary may have been lost.
    if (!record[61]) begin
      step = 1;
      last_summary_frame = (frame - 1) & 255;
    end else if (!strict_summary_order) begin
      last_summary_frame = frame;
      summary_seen = 1'b1;
      return;
    end
    covered_received = 0;
    covered_expected = 0;
    expected_known = 1'b1;
    for (int k = 1; k <= step; k++) begin
      int covered;
      covered = (last_summary_frame + k) & 255;
      covered_received += received_per_frame[covered];
      if (expected_written.exists(covered)) begin
        covered_expected += int'(expected_written[covered]);
      end else begin
        expected_known = 1'b0;
      end
    end
    if (counts_equal && written != covered_received) begin
      fail("counts", $sformatf("summary counts %0d written defect records, %0d arrived: %s",
                               written, covered_received, describe(record)));
    end
    if (!counts_equal && written < covered_received) begin
      fail("counts", $sformatf("summary counts %0d written defect records, fewer than the %0d that arrived: %s",
                               written, covered_received, describe(record)));
    end
    if (conserve_per_frame && expected_known) begin
      if (!overrun_seen && written + dropped != covered_expected) begin
        fail("counts", $sformatf("written + dropped is %0d, the model writes %0d: %s",
                                 written + dropped, covered_expected, describe(record)));
      end
      if (overrun_seen && written + dropped > covered_expected) begin
        fail("counts", $sformatf("written + dropped is %0d, above the model's %0d: %s",
                                 written + dropped, covered_expected, describe(record)));
      end
    end
    last_summary_frame = frame;
    summary_seen = 1'b1;
  endfunction

  // The band or frame a control record belongs to.
  function automatic logic [25:0] control_key(logic [63:0] record);
    return (record[63:62] == FLAG) ? {record[63:62], record[31:8]} : {record[63:62], 16'd0, record[55:48]};
  endfunction

  // A control record that matches a later expected one marks those between as
  // missing, and one that matches none is extra, so one fault does not shift
  // every later comparison.
  function automatic void compare_control(logic [63:0] record);
    int found;
    bit same_key;
    found = -1;
    same_key = 1'b0;
    for (int i = control_position; i < expected_controls.size(); i++) begin
      if (record === expected_controls[i]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      for (int i = control_position; i < expected_controls.size(); i++) begin
        if (control_key(record) == control_key(expected_controls[i])) begin
          found = i;
          same_key = 1'b1;
          break;
        end
      end
    end
    if (found < 0) begin
      fail("records", $sformatf("control record not expected: %s, next expected %s", describe(record),
                                (control_position < expected_controls.size()) ?
                                describe(expected_controls[control_position]) : "none"));
      return;
    end
    for (int i = control_position; i < found; i++) begin
      fail("records", $sformatf("control record %0d missing: %s", i, describe(expected_controls[i])));
    end
    if (same_key) begin
      fail("records", $sformatf("control record %0d is %s, expected %s", found, describe(record),
                                describe(expected_controls[found])));
    end
    control_position = found + 1;
  endfunction

  // Losses that depend on timing stay out of the stable strips, so there a
  // flag record must name exactly the strips of the model's flag for its band.
  function automatic void check_stable_strips(logic [63:0] record);
    logic [7:0] strips;
    strips = expected_strips.exists(record[31:8]) ? expected_strips[record[31:8]] : 8'd0;
    stable_seen[record[31:8]] = 1'b1;
    if (!record[61] && ((record[55:48] ^ strips) & stable_strips) != 0) begin
      fail("records", $sformatf("flag record strips %h, the model flags %h (strips %h compared): %s",
                                record[55:48], strips, stable_strips, describe(record)));
    end
  endfunction

  // A folded flag record stands for the frames since the flag record before it.
  function automatic void note_flagged_frames(logic [63:0] record);
    int frame;
    frame = int'(record[15:8]);
    if (record[61] && last_flag_frame >= 0) begin
      for (int step = 1; step < frame_step(last_flag_frame, frame); step++) begin
        frame_flagged[(last_flag_frame + step) & 255] = 1'b1;
      end
    end
    frame_flagged[frame] = 1'b1;
    last_flag_frame = frame;
  endfunction

  function automatic void check_flagged_frames();
    int missing;
    if (flagged_first < 0) begin
      return;
    end
    missing = 0;
    for (int frame = flagged_first; frame <= flagged_last; frame++) begin
      if (!frame_flagged[frame & 255]) begin
        missing++;
        fail("geometry", $sformatf("no flag record for a band of frame %0d", frame));
      end
    end
    note($sformatf("frames %0d to %0d: %0d without a flag record", flagged_first, flagged_last, missing));
  endfunction

  function automatic void receive_control(logic [63:0] record);
    if (stable_strips != 0 && record[63:62] == FLAG) begin
      check_stable_strips(record);
    end
    if (compare_exact) begin
      compare_control(record);
    end else if (compare_subset && record[63:62] == FLAG) begin
      if (!record[61] && !expected_flags.exists(record)) begin
        fail("records", $sformatf("flag record not among the expected: %s", describe(record)));
      end
      if ((record[60:56] & ~expected_causes[4:0] & ~5'b10000) != 0) begin
        fail("records", $sformatf("flag record raises a cause the model does not: %s", describe(record)));
      end
    end
    controls_received++;
    if (record[63:62] == FLAG) begin
      foreach (unflagged_bands[i]) begin
        if (int'(record[15:8]) == unflagged_bands[i].frame &&
            int'(record[31:16]) == unflagged_bands[i].first_line) begin
          fail("geometry", $sformatf("flag record for a band that must raise none: %s", describe(record)));
        end
      end
      foreach (flag_masks[i]) begin
        if (int'(record[15:8]) == flag_masks[i].frame && int'(record[31:16]) == flag_masks[i].first_line &&
            (int'(record[47:32]) & ~flag_masks[i].last_line) != 0) begin
          fail("geometry", $sformatf("flag record names band lines outside %h: %s", 16'(flag_masks[i].last_line),
                                     describe(record)));
        end
      end
      if (band_bases.size() > 0 && !band_bases.exists(record[31:8])) begin
        fail("geometry", $sformatf("flag record names no band's first line: %s", describe(record)));
      end
      note_flagged_frames(record);
      flags_received.push_back(record);
      causes_seen |= record[61:56];
      if (record[56 + CAUSE_OVERRUN]) begin
        overrun_seen = 1'b1;
      end
    end
    if (record[63:62] == SUMMARY) begin
      receive_summary(record);
    end
  endfunction

  function automatic void receive_record(logic [63:0] record, logic last);
    records_received++;
    if (!arrival_cycles.exists(record)) begin
      arrival_cycles[record] = pix_cycle;
    end
    if (report_release_ns >= 0.0) begin
      note($sformatf("first record after the report reset taken %0.1f ns after release", $realtime -
                     report_release_ns));
      report_release_ns = -1.0;
    end
    if (verbose) begin
      $display("RECORD %0d %s", records_received, describe(record));
    end
    check_format(record, last);
    if (record[63:62] == DEFECT) begin
      receive_defect(record);
    end else begin
      receive_control(record);
    end
    if (phase_switch_pending) begin
      start_second_pass();
    end
  endfunction

  // After a pixel reset the program runs again from its start, and what
  // arrives from then on must match the model exactly.
  function automatic void start_second_pass();
    phase_switch_pending = 1'b0;
    load_expected_again();
    reset_scoreboard();
    set_modes_from_case();
    note("second pass: records now compared with the whole case again");
  endfunction

  function automatic void load_expected_again();
    int count;
    count = 0;
    while (expect_words[count] !== END_MARKER) begin
      count++;
    end
    load_expected(count);
  endfunction

  function automatic bit records_complete();
    if (compare_exact) begin
      return control_position >= expected_controls.size() && matched_defects >= expected_defect_total;
    end
    return frames_sent > 0 && summary_seen && last_summary_frame == ((frames_sent - 1) & 255);
  endfunction

  // A flag record excuses a window when its band holds one of the window's
  // lines and it raises one of the window's excusing causes.
  function automatic bit window_excused(window_t window);
    foreach (flags_received[i]) begin
      if (int'(flags_received[i][15:8]) == window.frame &&
          int'(flags_received[i][31:16]) <= window.last_line &&
          int'(flags_received[i][31:16]) + 15 >= window.first_line &&
          (int'(flags_received[i][61:56]) & window.excuses) != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string describe_window(window_t window);
    return $sformatf("%s: %0d %s records in frame %0d lines %0d-%0d x %0d-%0d value %0d-%0d", window.label,
                     window.count, window.kind ? "gap" : "width", window.frame, window.first_line, window.last_line,
                     window.first_x, window.last_x, window.low, window.high);
  endfunction

  function automatic void check_windows();
    int excused;
    excused = 0;
    foreach (windows[i]) begin
      if (windows[i].count > windows[i].most) begin
        fail("geometry", $sformatf("%s, at most %0d", describe_window(windows[i]), windows[i].most));
      end else if (windows[i].count < windows[i].least) begin
        if (!strict_windows && window_excused(windows[i])) begin
          excused++;
        end else begin
          fail("geometry", $sformatf("%s, at least %0d%s", describe_window(windows[i]), windows[i].least,
                                     strict_windows ? "" : ", and no flag of its band"));
        end
      end
    end
    if (windows.size() > 0) begin
      note($sformatf("%0d geometric windows, %0d short of records under a flag of their band", windows.size(),
                     excused));
    end
  endfunction

  // The bounds hold only while every record is taken as soon as it is
  // presented, since back-pressure stalls the sweep.
  function automatic void check_sweep_times();
    longint last;
    longint latency;
    longint least_slack;
    int checked;
    if (!sweep_timing || sweeps.size() == 0) begin
      return;
    end
    if (report_waited) begin
      note("records waited at the report port, so the sweep times are not judged");
      return;
    end
    least_slack = -1;
    checked = 0;
    foreach (sweeps[i]) begin
      if (sweeps[i].line > line_start_cycles.size()) begin
        continue;
      end
      last = -1;
      for (int k = sweeps[i].first; k < sweeps[i].first + sweeps[i].count; k++) begin
        if (arrival_cycles.exists(expect_words[k]) && arrival_cycles[expect_words[k]] > last) begin
          last = arrival_cycles[expect_words[k]];
        end
      end
      if (last < 0) begin
        continue;
      end
      checked++;
      latency = last - line_start_cycles[sweeps[i].line - 1];
      if (latency > longint'(sweeps[i].bound)) begin
        fail("sweep", $sformatf("band closed by line %0d: last record %0d cycles after that line, bound %0d",
                                sweeps[i].line, latency, sweeps[i].bound));
      end
      if (least_slack < 0 || longint'(sweeps[i].bound) - latency < least_slack) begin
        least_slack = longint'(sweeps[i].bound) - latency;
      end
    end
    note($sformatf("%0d of %0d band sweeps timed, least slack %0d cycles", checked, sweeps.size(), least_slack));
  endfunction

  function automatic bit band_flagged(band_t band);
    foreach (flags_received[i]) begin
      if (int'(flags_received[i][15:8]) == band.frame && int'(flags_received[i][31:16]) == band.first_line &&
          flags_received[i][58:56] != 0) begin
        return 1'b1;
      end
    end
    foreach (expected_controls[i]) begin
      if (expected_controls[i][63:62] == FLAG && int'(expected_controls[i][15:8]) == band.frame &&
          int'(expected_controls[i][31:16]) == band.first_line && expected_controls[i][58:56] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_band(logic [63:0] record, band_t band);
    return int'(record[12:5]) == band.frame && int'(record[28:13]) inside {[band.first_line:band.last_line]};
  endfunction

  function automatic void check_clean_bands();
    int unsigned remaining [bit [63:0]];
    int compared;
    compared = 0;
    foreach (bands[b]) begin
      if (band_flagged(bands[b])) begin
        continue;
      end
      compared++;
      remaining.delete();
      for (int i = 0; expect_words[i] !== END_MARKER; i++) begin
        if (expect_words[i][63:62] == DEFECT && in_band(expect_words[i], bands[b])) begin
          remaining[expect_words[i]] = remaining.exists(expect_words[i]) ? remaining[expect_words[i]] + 1 : 1;
        end
      end
      foreach (defects_kept[i]) begin
        if (!in_band(defects_kept[i], bands[b])) begin
          continue;
        end
        if (!remaining.exists(defects_kept[i]) || remaining[defects_kept[i]] == 0) begin
          fail("records", $sformatf("unflagged band at line %0d: defect record not expected (or repeated): %s",
                                    bands[b].first_line, describe(defects_kept[i])));
        end else begin
          remaining[defects_kept[i]]--;
        end
      end
      foreach (remaining[record]) begin
        if (remaining[record] != 0) begin
          fail("records", $sformatf("unflagged band at line %0d: missing defect record %s", bands[b].first_line,
                                    describe(record)));
        end
      end
    end
    if (bands.size() > 0) begin
      note($sformatf("%0d of %0d bands unflagged and compared with the model", compared, bands.size()));
    end
  endfunction

  function automatic void finish_case();
    int missing;
    int shown;
    check_windows();
    check_flagged_frames();
    check_sweep_times();
    if (!compare_exact) begin
      check_clean_bands();
    end
    if (compare_exact) begin
      for (int i = control_position; i < expected_controls.size(); i++) begin
        fail("records", $sformatf("control record %0d missing: %s", i, describe(expected_controls[i])));
      end
      missing = 0;
      shown = 0;
      foreach (expected_defects[record]) begin
        if (expected_defects[record] != 0) begin
          missing += expected_defects[record];
          if (shown < MESSAGE_LIMIT) begin
            shown++;
            fail("records", $sformatf("missing defect record %s", describe(record)));
          end
        end
      end
      if (missing != 0) begin
        fail("records", $sformatf("%0d of %0d defect records missing", missing, expected_defect_total));
      end
    end
    if (!summary_seen || frames_sent == 0 || last_summary_frame != ((frames_sent - 1) & 255)) begin
      fail("summary", $sformatf("last summary is for frame %0d (seen %0d), the stream sent %0d frames",
                                last_summary_frame, summary_seen, frames_sent));
    end
    foreach (expected_strips[band]) begin
      if ((expected_strips[band] & stable_strips) != 0 && !stable_seen.exists(band)) begin
        fail("records", $sformatf("no flag record for the band at line %0d of frame %0d, the model flags strips %h",
                                  band[23:8], band[7:0], expected_strips[band]));
      end
    end
    if ((required_causes & ~causes_seen[4:0]) != 0) begin
      fail("records", $sformatf("flag causes %b raised, the test needs %b", causes_seen[4:0], required_causes));
    end
    if (check_causes && (expected_causes[4:0] & ~causes_seen[4:0]) != 0) begin
      fail("records", $sformatf("flag causes %b raised, the model raises %b", causes_seen[4:0],
                                expected_causes[4:0]));
    end
    note($sformatf("%0d records: %0d defects (%0d matched of %0d expected), %0d control, causes %b",
                   records_received, defects_received, matched_defects, expected_defect_total,
                   controls_received, causes_seen));
  endfunction

  // PIXEL PORT AND PASS-THROUGH CHECKS
  logic [127:0] pt_data_history [2];
  logic pt_valid_history [2];
  bit mirror_passthrough = 1'b0;   // workload: the bus carries the pixel data
  bit junk_when_idle = 1'b1;       // drive noise on pix_tdata while pix_tvalid is low

  always @(negedge clk_pix) begin
    if (checks_armed) begin
      if (!pix_rst_n || (pix_edges_after_release < RESET_EDGES && !raw_resets)) begin
        if (pix_tready !== 1'b0) begin
          fail("reset", $sformatf("pix_tready is %b in reset or within %0d edges of release", pix_tready,
                                  RESET_EDGES));
        end
        if (pt_out_valid !== 1'b0) begin
          fail("passthrough", $sformatf("pt_out_valid is %b in reset or within %0d edges of release",
                                        pt_out_valid, RESET_EDGES));
        end
      end else if (pix_edges_after_release >= RESET_EDGES) begin
        if (pix_tready !== 1'b1) begin
          fail("protocol", $sformatf("pix_tready is %b outside reset", pix_tready));
        end
      end

      // The pass-through valid bits leave reset with the port, so the two
      // stages refill during the next two cycles.
      if (pix_rst_n && pix_edges_after_release >= RESET_EDGES + 2) begin
        if (pt_out_valid !== pt_valid_history[1] || pt_out_data !== pt_data_history[1]) begin
          fail("passthrough", $sformatf("pt_out is %b/%h, pt_in two cycles before was %b/%h",
                                        pt_out_valid, pt_out_data, pt_valid_history[1],
                                        pt_data_history[1]));
        end
      end else if (pix_rst_n && (raw_resets || pix_edges_after_release >= RESET_EDGES) &&
                   pt_out_valid !== 1'b0 && pt_out_valid !== pt_valid_history[1]) begin
        fail("passthrough", $sformatf("pt_out_valid is %b just after reset, pt_in_valid was %b",
                                      pt_out_valid, pt_valid_history[1]));
      end
    end

    pt_data_history[1] = pt_data_history[0];
    pt_valid_history[1] = pt_valid_history[0];
    if (mirror_passthrough) begin
      pt_in_data = {4{pix_tdata}};
      pt_in_valid = pix_tvalid;
    end else begin
      pt_in_data = {$urandom, $urandom, $urandom, $urandom};
      pt_in_valid = ($urandom_range(0, 3) != 0);
    end
    pt_data_history[0] = pt_in_data;
    pt_valid_history[0] = pt_in_valid;
  end

  // REPORT PORT
  bit report_stall = 1'b0;          // a test holds rpt_tready low
  longint report_hold_until = 0;    // a STALL word holds rpt_tready low until this pixel cycle
  bit frame_end_stalls = 1'b0;      // hold rpt_tready low before each summary
  bit pile_up_stalls = 1'b0;        // hold rpt_tready low before two control records in a row
  int stall_countdown = 0;
  int stalled_summary_index = -1;
  bit report_held = 1'b0;           // a record was presented and not taken
  logic [63:0] report_held_data = '0;
  logic report_held_last = 1'b0;

  always @(negedge clk_rpt) begin
    if (!rpt_rst_n) begin
      report_held = 1'b0;
    end
    if (checks_armed) begin
      if (!rpt_rst_n || (rpt_edges_after_release < RESET_EDGES && !raw_resets)) begin
        if (rpt_tvalid !== 1'b0) begin
          fail("reset", $sformatf("rpt_tvalid is %b in reset or within %0d edges of release", rpt_tvalid,
                                  RESET_EDGES));
        end
      end else if ($isunknown(rpt_tvalid) || (rpt_tvalid && $isunknown({rpt_tdata, rpt_tlast}))) begin
        fail("protocol", $sformatf("report port unknown: valid %b data %h last %b", rpt_tvalid, rpt_tdata,
                                   rpt_tlast));
      end
      if (report_held && (rpt_tvalid !== 1'b1 || rpt_tdata !== report_held_data ||
                          rpt_tlast !== report_held_last)) begin
        fail("protocol", $sformatf("presented record %h changed to valid %b data %h before it was taken",
                                   report_held_data, rpt_tvalid, rpt_tdata));
      end
    end

    // When the last FIFO_DEPTH defect records of a band are still to come and two
    // control records follow them, the port is held so that the defects and the
    // first control record fill the FIFO and the second must wait for room.
    if (pile_up_stalls && compare_exact && rpt_tvalid === 1'b1 && stall_countdown == 0 &&
        control_position + 1 < expected_controls.size() && group_size[control_position + 1] == 0 &&
        piled_group != control_position &&
        group_size[control_position] - group_matched[control_position] inside {[1:FIFO_DEPTH]}) begin
      piled_group = control_position;
      stall_countdown = PILE_UP_STALL;
      note($sformatf("rpt_tready low for %0d cycles with %0d defect records left before control records %0d and %0d",
                     PILE_UP_STALL, group_size[control_position] - group_matched[control_position],
                     control_position, control_position + 1));
    end
    if (frame_end_stalls && compare_exact && rpt_tvalid === 1'b1 && stall_countdown == 0 &&
        control_position < expected_controls.size() &&
        expected_controls[control_position][63:62] == SUMMARY &&
        stalled_summary_index != control_position) begin
      stalled_summary_index = control_position;
      stall_countdown = FRAME_END_STALL;
      note($sformatf("rpt_tready low for %0d cycles before summary %0d", FRAME_END_STALL,
                     control_position));
    end
    if (stall_countdown > 0) begin
      stall_countdown--;
      rpt_tready = 1'b0;
    end else begin
      rpt_tready = !report_stall && pix_cycle >= report_hold_until;
    end

    if (rpt_rst_n && rpt_tvalid === 1'b1 && !rpt_tready) begin
      report_waited = 1'b1;
    end
    if (checks_armed && rpt_rst_n && rpt_tvalid === 1'b1 && rpt_tready) begin
      report_held = 1'b0;
      receive_record(rpt_tdata, rpt_tlast);
    end else begin
      report_held = rpt_rst_n && rpt_tvalid === 1'b1;
      report_held_data = rpt_tdata;
      report_held_last = rpt_tlast;
    end
  end

  // PIXEL DRIVER
  bit driver_abort = 1'b0;
  bit driver_busy = 1'b0;
  bit in_line = 1'b0;
  int program_counter = 0;
  longint line_start_cycle = 0;
  longint planned_gap = 0;
  bit line_timing_valid = 1'b0;
  longint steady_cycles = 0;
  int steady_lines = 0;
  int line_period = BEATS_PER_LINE + DEFAULT_BLANK;
  longint first_beat_cycle = -1;
  longint ready_rise_cycle = -1;
  bit last_ready = 1'b0;
  bit line_gaps = 1'b0;            // pauses and ignored configuration words inside lines
  bit stray_beats_after = 1'b0;    // pixel beats beyond the 1,024th of some lines

  function automatic void restart_stream_counts();
    frames_sent = 0;
    lines_sent = 0;
    line_start_cycles.delete();
    line_timing_valid = 1'b0;
    first_beat_cycle = -1;
  endfunction

  task automatic drive_idle_cycle();
    @(negedge clk_pix);
    pix_tvalid = 1'b0;
    if (junk_when_idle) begin
      pix_tdata = $urandom;
      pix_tuser = 3'($urandom_range(0, 7));
      pix_tlast = 1'($urandom_range(0, 1));
    end
  endtask

  // Presents one beat and holds it until pix_tready is seen high, which means
  // the next rising edge takes it.
  task automatic drive_beat(input logic [31:0] data, input logic [2:0] user, input logic last,
                            output bit accepted);
    accepted = 1'b0;
    while (!driver_abort) begin
      @(negedge clk_pix);
      if (driver_abort) begin
        break;
      end
      pix_tvalid = 1'b1;
      pix_tdata = data;
      pix_tuser = user;
      pix_tlast = last;
      if (pix_tready === 1'b1 && !last_ready) begin
        ready_rise_cycle = pix_cycle;
      end
      last_ready = (pix_tready === 1'b1);
      if (pix_tready === 1'b1) begin
        accepted = 1'b1;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = pix_cycle;
        end
        break;
      end
    end
  endtask

  function automatic void note_line_start(bit start_of_frame);
    longint gap;
    if (start_of_frame) begin
      frames_sent++;
    end
    lines_sent++;
    line_start_cycles.push_back(pix_cycle);
    if (line_timing_valid) begin
      gap = pix_cycle - line_start_cycle;
      if (gap != planned_gap) begin
        fail("throughput", $sformatf("line %0d started %0d cycles after the one before, planned %0d",
                                     lines_sent, gap, planned_gap));
      end else if (gap == longint'(line_period)) begin
        steady_cycles += gap;
        steady_lines++;
      end
    end
    line_start_cycle = pix_cycle;
    planned_gap = 0;
    line_timing_valid = 1'b1;
  endfunction

  // A pause of one to three cycles, or a configuration word to an address that
  // holds nothing, between two beats of a line.
  task automatic send_line_gap();
    int cycles;
    bit accepted;
    logic [7:0] address;
    if ($urandom_range(0, 3) == 0) begin
      address = ($urandom_range(0, 1) == 0) ? 8'($urandom_range(2, 15)) : 8'($urandom_range(32, 255));
      drive_beat({address, 24'($urandom)}, 3'b100, 1'b1, accepted);
      planned_gap += 1;
    end else begin
      cycles = $urandom_range(1, 3);
      for (int i = 0; i < cycles && !driver_abort; i++) begin
        drive_idle_cycle();
      end
      planned_gap += longint'(cycles);
    end
  endtask

  task automatic send_line(input bit start_of_frame, input int beats, input int blank);
    int run_left;
    logic [7:0] run_value;
    logic [31:0] data;
    logic [31:0] word;
    bit accepted;
    int strays;
    run_left = 0;
    run_value = '0;
    in_line = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      if (line_gaps && beat > 0 && $urandom_range(0, 63) == 0) begin
        send_line_gap();
      end
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (run_left == 0) begin
          word = stim_words[program_counter];
          program_counter++;
          run_value = word[19:12];
          run_left = int'(word[11:0]) + 1;
        end
        data[8 * pixel +: 8] = run_value;
        run_left--;
      end
      drive_beat(data, {1'b0, beat == 0, beat == 0 && start_of_frame}, beat == beats - 1, accepted);
      if (!accepted) begin
        in_line = 1'b0;
        return;
      end
      if (beat == 0) begin
        note_line_start(start_of_frame);
      end
    end
    in_line = 1'b0;
    planned_gap += longint'(beats + blank);

    // Beats after the 1,024th are discarded. None follow the last line, so
    // that they cannot move the idle close.
    strays = 0;
    if (stray_beats_after && lines_sent % 3 == 0 && stim_words[program_counter][31:28] != 4'h0) begin
      strays = $urandom_range(1, 6);
    end
    for (int i = 0; i < strays && i < blank && !driver_abort; i++) begin
      drive_beat($urandom, 3'b000, 1'($urandom_range(0, 1)), accepted);
    end
    for (int i = strays; i < blank && !driver_abort; i++) begin
      drive_idle_cycle();
    end
  endtask

  task automatic run_program();
    logic [31:0] word;
    int blank;
    int copies;
    int line_counter;
    bit done;
    bit accepted;
    driver_busy = 1'b1;
    program_counter = 0;
    blank = DEFAULT_BLANK;
    copies = 1;
    done = 1'b0;
    while (!done && !driver_abort) begin
      word = stim_words[program_counter];
      program_counter++;
      case (word[31:28])
        4'h0: done = 1'b1;
        4'h1: begin
          line_period = line_beats(word) + blank;
          line_counter = program_counter;
          for (int i = 0; i < copies && !driver_abort; i++) begin
            program_counter = line_counter;
            send_line(word[27], line_beats(word), blank);
          end
          copies = 1;
        end
        4'h3: begin
          drive_beat(stim_words[program_counter], 3'b100, 1'b1, accepted);
          program_counter++;
          planned_gap += 1;
        end
        4'h4: begin
          for (int i = 0; i < int'(word[23:0]) && !driver_abort; i++) begin
            drive_idle_cycle();
          end
          planned_gap += longint'(word[23:0]);
        end
        4'h5: blank = int'(word[15:0]);
        4'h6: ;                     // markers: the tests act on frame starts
        4'h7: begin
          report_hold_until = pix_cycle + longint'(word[23:0]);
          note($sformatf("rpt_tready low for %0d pixel cycles", word[23:0]));
        end
        4'h9: begin
          if (repeat_problem(program_counter - 1) != "") begin
            fail("case", $sformatf("program word %0d: %s", program_counter - 1, repeat_problem(program_counter - 1)));
            done = 1'b1;
          end
          copies = int'(word[23:0]);
        end
        default: begin
          fail("case", $sformatf("program word %0d cannot be sent: %h", program_counter - 1, word));
          done = 1'b1;
        end
      endcase
    end
    if (driver_abort) begin
      pix_tvalid = 1'b0;
    end else begin
      drive_idle_cycle();
    end
    driver_busy = 1'b0;
  endtask

  // Pixel beats before the first start of line must be discarded.
  task automatic send_stray_beats(input int count);
    bit accepted;
    for (int i = 0; i < count; i++) begin
      drive_beat($urandom, 3'b000, 1'($urandom_range(0, 1)), accepted);
    end
    drive_idle_cycle();
  endtask

  // DRAIN
  task automatic drain();
    longint start;
    start = pix_cycle;
    while (!records_complete() && pix_cycle - start < longint'(DRAIN_LIMIT_CYCLES)) begin
      @(negedge clk_pix);
    end
    if (!records_complete()) begin
      fail("drain", $sformatf("records still missing %0d cycles after the stream ended", DRAIN_LIMIT_CYCLES));
    end
    repeat (QUIET_CYCLES) @(negedge clk_rpt);
  endtask

  // WATCHDOG
  // Each case moves the deadline on, so that a run of several cases is
  // limited case by case.
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    while ($realtime < watchdog_ns) begin
      #(watchdog_ns - $realtime);
    end
    fail("watchdog", $sformatf("run did not finish by %0.0f ns", watchdog_ns));
    end_run();
  end

  function automatic void arm_watchdog(int passes);
    watchdog_ns = $realtime + (real'(program_cycles) * passes + 3.0 * DRAIN_LIMIT_CYCLES) * pix_period_ns;
  endfunction

  // TESTS
  task automatic standard_case(input string name, input int stray_beats);
    if (!load_case(name)) begin
      return;
    end
    arm_watchdog(1);
    reset_scoreboard();
    set_modes_from_case();
    sweep_timing = 1'b1;
    if (stray_beats > 0) begin
      send_stray_beats(stray_beats);
    end
    run_program();
    drain();
    finish_case();
  endtask

  task automatic workload_test();
    real cycles_per_line;
    real start_ns;
    mirror_passthrough = 1'b1;
    junk_when_idle = 1'b0;
    start_ns = $realtime;
    $display("FIGURE traffic_start_ns %0.1f", start_ns);
    standard_case("workload", 0);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    if (steady_lines == 0) begin
      fail("throughput", "no line periods were measured");
      return;
    end
    cycles_per_line = real'(steady_cycles) / steady_lines;
    note($sformatf("%0d line periods of %0.2f cycles at %0.3f ns", steady_lines, cycles_per_line,
                   pix_period_ns));
    $display("FIGURE line_rate_khz %0.2f", 1.0e6 / (cycles_per_line * pix_period_ns));
  endtask

  // rpt_tready is held low from the start of one frame to the start of the next.
  int stalled_frame = 0;

  task automatic hold_report_for_frame();
    wait (frames_sent > stalled_frame);
    report_stall = 1'b1;
    note($sformatf("rpt_tready low from the start of frame %0d", stalled_frame));
    wait (frames_sent > stalled_frame + 1 || !driver_busy);
    report_stall = 1'b0;
    note("rpt_tready high again");
  endtask

  task automatic stall_frame_test(input string name);
    if (!load_case(name)) begin
      return;
    end
    arm_watchdog(1);
    reset_scoreboard();
    set_modes_from_case();
    if (!case_exact) begin
      fail("case", $sformatf("%s is not exact, so the losses cannot be judged", name));
    end
    compare_exact = 1'b0;
    compare_subset = 1'b1;
    conserve_per_frame = 1'b1;
    stalled_frame = (program_frames > 1) ? 1 : 0;
    fork
      hold_report_for_frame();
    join_none
    run_program();
    drain();
    finish_case();
  endtask

  task automatic pixel_reset_test(input string name);
    bit record_on_port;
    if (!load_case(name)) begin
      return;
    end
    arm_watchdog(2);
    reset_scoreboard();
    set_modes_from_case();
    if (!case_exact) begin
      fail("case", $sformatf("%s is not exact, so the records cannot be judged", name));
    end
    compare_exact = 1'b0;
    compare_subset = 1'b1;
    driver_busy = 1'b1;
    fork
      run_program();
    join_none

    // Reset point: inside a line, with a record held on the report port.
    wait (records_received >= 2 || !driver_busy);
    report_stall = 1'b1;
    wait ((report_held && in_line) || !driver_busy);
    if (!driver_busy) begin
      fail("reset", "the stream ended before a record and a line met, so the reset was not in mid-traffic");
    end
    @(posedge clk_pix);
    #(pix_period_ns / 4.0);
    driver_abort = 1'b1;
    pix_rst_n = 1'b0;
    record_on_port = report_held;
    note($sformatf("pix_rst_n asserted in line %0d with %s", lines_sent,
                   record_on_port ? describe(report_held_data) : "no record on the port"));
    wait (!driver_busy);
    repeat (RESET_HOLD_CYCLES) @(posedge clk_pix);

    // The program restarts at once, so its first beat waits for pix_tready and
    // is taken in the first cycle after the reset ends.
    restart_stream_counts();
    driver_abort = 1'b0;
    last_ready = 1'b0;
    ready_rise_cycle = -1;
    if (record_on_port) begin
      phase_switch_pending = 1'b1;
    end else begin
      start_second_pass();
    end
    set_pix_reset(1'b1);
    driver_busy = 1'b1;
    fork
      run_program();
    join_none
    report_stall = 1'b0;
    wait (first_beat_cycle >= 0);
    if (first_beat_cycle != ready_rise_cycle) begin
      fail("reset", $sformatf("first beat taken in cycle %0d, pix_tready rose in cycle %0d", first_beat_cycle,
                              ready_rise_cycle));
    end
    wait (!driver_busy);
    if (phase_switch_pending) begin
      fail("reset", "the record held across the pixel reset never arrived");
      start_second_pass();
    end
    drain();
    finish_case();
  endtask

  task automatic report_reset_test(input string name);
    int records_before;
    int lines_before;
    if (!load_case(name)) begin
      return;
    end
    arm_watchdog(1);
    reset_scoreboard();
    set_modes_from_case();
    if (!case_exact) begin
      fail("case", $sformatf("%s is not exact, so the records cannot be judged", name));
    end
    compare_exact = 1'b0;
    compare_subset = 1'b1;
    counts_equal = 1'b0;
    strict_summary_order = 1'b0;
    driver_busy = 1'b1;
    fork
      run_program();
    join_none

    // First reset: a record is presented and lost.
    wait ((records_received >= 2 && in_line) || !driver_busy);
    report_stall = 1'b1;
    wait (report_held || !driver_busy);
    if (!driver_busy) begin
      fail("reset", "the stream ended before the first report reset point");
    end
    repeat (3) @(negedge clk_rpt);
    @(posedge clk_rpt);
    #(REPORT_PERIOD_NS / 4.0);
    rpt_rst_n = 1'b0;
    lost_record = report_held_data;
    lost_record_valid = 1'b1;
    note($sformatf("rpt_rst_n asserted with %s on the port", describe(lost_record)));
    report_stall = 1'b0;
    repeat (300) @(posedge clk_rpt);
    set_rpt_reset(1'b1);
    report_release_ns = $realtime;

    // Second reset: the FIFO has filled behind a held port.
    records_before = records_received;
    wait ((records_received >= records_before + 2 && in_line) || !driver_busy);
    report_stall = 1'b1;
    repeat (400) @(negedge clk_rpt);
    set_rpt_reset(1'b0);
    note("rpt_rst_n asserted behind a full FIFO");
    report_stall = 1'b0;
    repeat (60) @(posedge clk_rpt);
    set_rpt_reset(1'b1);
    report_release_ns = $realtime;

    // Third reset: from the start of the second frame for more than a band, so
    // that the control records of the band where the frame starts are held
    // while the next band's sweep begins.
    wait (frames_sent >= 2 || !driver_busy);
    if (!driver_busy) begin
      fail("reset", "the stream ended before the second frame");
    end
    set_rpt_reset(1'b0);
    lines_before = lines_sent;
    note("rpt_rst_n asserted at the start of the second frame");
    wait (lines_sent >= lines_before + LONG_RESET_LINES || !driver_busy);
    set_rpt_reset(1'b1);
    report_release_ns = $realtime;

    wait (!driver_busy);
    drain();
    finish_case();
    if (summary_skipped) begin
      note("a summary was lost with the FIFO contents, so the totals are not compared");
    end else begin
      if (written_total + dropped_total < longint'(expected_defect_total) ||
          written_total + dropped_total > longint'(expected_defect_total + REPORT_RESETS * FIFO_DEPTH)) begin
        fail("counts", $sformatf("written %0d + dropped %0d, the model writes %0d and %0d resets can add %0d",
                                 written_total, dropped_total, expected_defect_total, REPORT_RESETS,
                                 REPORT_RESETS * FIFO_DEPTH));
      end
      if (longint'(defects_received) > written_total ||
          longint'(defects_received + REPORT_RESETS * (FIFO_DEPTH + 1)) < written_total) begin
        fail("counts", $sformatf("%0d defect records arrived and %0d were written", defects_received,
                                 written_total));
      end
    end
  endtask

  // RUN SELECTION
  function automatic void default_modes();
    line_gaps = 1'b0;
    stray_beats_after = 1'b0;
    pile_up_stalls = 1'b0;
    frame_end_stalls = 1'b0;
    mirror_passthrough = 1'b0;
    junk_when_idle = 1'b1;
    required_causes = '0;
    report_stall = 1'b0;
    report_hold_until = 0;
    stall_countdown = 0;
    stalled_summary_index = -1;
    sweep_timing = 1'b0;
  endfunction

  // Each reset is released after RESET_HOLD_CYCLES of its own clock.
  task automatic release_resets();
    fork
      begin
        repeat (RESET_HOLD_CYCLES) @(posedge clk_pix);
        set_pix_reset(1'b1);
      end
      begin
        repeat (RESET_HOLD_CYCLES) @(posedge clk_rpt);
        set_rpt_reset(1'b1);
      end
    join
    repeat (4) @(posedge clk_pix);
  endtask

  // Both domains are reset together between the cases of one run, so that the
  // FIFO's pointers clear and every case starts as from power-up.
  task automatic restart_design();
    fork
      set_pix_reset(1'b0);
      set_rpt_reset(1'b0);
    join
    release_resets();
    restart_stream_counts();
    last_ready = 1'b0;
    ready_rise_cycle = -1;
    note("both domains reset for the next case");
  endtask

  task automatic run_test(input string test);
    default_modes();
    case (test)
      "workload": workload_test();
      "geometry", "config": begin
        line_gaps = 1'b1;
        standard_case(test, 0);
      end
      "frames": begin
        stray_beats_after = 1'b1;
        pile_up_stalls = 1'b1;
        standard_case("frames", 6);
      end
      "overflow": begin
        pile_up_stalls = 1'b1;
        standard_case("overflow", 0);
      end
      "burst": standard_case("burst", 0);
      "dense": begin
        // Two crossings a clock against one served fill the event queue.
        required_causes[CAUSE_EVENTS] = 1'b1;
        standard_case("dense", 0);
      end
      "backpressure": begin
        frame_end_stalls = 1'b1;
        standard_case("burst", 0);
        if (stalled_summary_index < 0) begin
          fail("backpressure", "no frame end was stalled");
        end
      end
      "stall_frame": stall_frame_test("burst");
      "resets_pixel": pixel_reset_test("workload");
      "resets_report": report_reset_test("frames");
      "test_mode": begin
        standard_case("overflow", 0);
      end
      default: begin
        if (file_exists({case_dir, "/", test, ".stim.hex"})) begin
          standard_case(test, 0);
        end else begin
          fail("case", $sformatf("unknown test %s", test));
        end
      end
    endcase
  endtask

  // +test takes one test or several separated by commas.
  initial begin
    string tests;
    string test;
    int first;
    bit started;
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    if ($test$plusargs("verbose")) begin
      verbose = 1'b1;
    end
    if ($test$plusargs("strict")) begin
      strict_windows = 1'b1;
    end
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    if (tests == "test_mode") begin
      raw_resets = 1'b1;
      test_mode = 1'b1;
    end
    note($sformatf("test %s, clk_pix %0.3f ns, clk_rpt %0.1f ns", tests, pix_period_ns, REPORT_PERIOD_NS));

    // Both resets are held with the clocks running, and the ports are judged
    // once every reset flop has seen a clock edge.
    repeat (4) @(posedge clk_pix);
    checks_armed = 1'b1;
    release_resets();

    first = 0;
    started = 1'b0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests.getc(i) == 8'h2C) begin
        test = tests.substr(first, i - 1);
        first = i + 1;
        if (started) begin
          restart_design();
        end
        started = 1'b1;
        run_test(test);
      end
    end
    $display("FIGURE cycles %0d", pix_cycle);
    end_run();
  end

endmodule
