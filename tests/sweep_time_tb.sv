`timescale 1ns/1ps

module sweep_time_tb;

  // SIZES AND LIMITS
  localparam int STIM_WORDS = 1 << 18;
  localparam int EXPECT_WORDS = 1 << 12;
  localparam int BEATS_PER_LINE = 1024;
  localparam int DEFAULT_BLANK = 66;
  localparam real REPORT_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 12;
  localparam int DRAIN_LIMIT_CYCLES = 30000;
  localparam int QUIET_CYCLES = 2000;
  localparam int MESSAGE_LIMIT = 8;
  localparam logic [63:0] END_MARKER = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam logic [1:0] DEFECT = 2'd0;
  localparam logic [1:0] SUMMARY = 2'd2;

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
  // rpt_tready stays high, since the sweep time bound holds only without back-pressure.
  logic         pix_rst_n = 1'b0;
  logic         rpt_rst_n = 1'b0;
  logic [31:0]  pix_tdata = '0;
  logic [2:0]   pix_tuser = '0;
  logic         pix_tlast = 1'b0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  wire  [8:0]   scan_out;
  wire  [127:0] pt_out_data;
  wire          pt_out_valid;
  logic [63:0]  rpt_tdata;
  logic         rpt_tlast;
  logic         rpt_tvalid;

  width_gap_checker dut (
    .clk_pix      (clk_pix),
    .clk_rpt      (clk_rpt),
    .pix_rst_n    (pix_rst_n),
    .rpt_rst_n    (rpt_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out),
    .pix_tdata    (pix_tdata),
    .pix_tuser    (pix_tuser),
    .pix_tlast    (pix_tlast),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pt_in_data   (128'd0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .rpt_tdata    (rpt_tdata),
    .rpt_tlast    (rpt_tlast),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tready   (1'b1)
  );

  // ERRORS
  int error_count = 0;

  function automatic void fail(string kind, string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT) begin
      $display("ERROR [%s] %s (pixel cycle %0d)", kind, message, pix_cycle);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  task automatic end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // CASE FILES
  string case_dir = "tests/cases/sweep_time";
  string case_name = "split_pairs";
  logic [31:0] stim_words [STIM_WORDS];
  logic [63:0] expect_words [EXPECT_WORDS];
  int expect_count = 0;
  longint program_cycles = 0;

  // A band's records (count of them from position first of the expected list) must all have left
  // within bound cycles of the start of the given stream line, counted from 1.
  typedef struct {
    int line;
    int bound;
    int first;
    int count;
  } sweep_t;

  sweep_t sweeps [$];

  function automatic bit read_info(string path);
    int handle;
    string line;
    string key;
    sweep_t sweep;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if ($sscanf(line, "%s %d %d %d %d", key, sweep.line, sweep.bound, sweep.first, sweep.count) == 5 &&
          key == "sweep") begin
        sweeps.push_back(sweep);
      end
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Checks the program's structure and counts its cycles for the watchdog.
  function automatic bit scan_program();
    int pc = 0;
    int blank = DEFAULT_BLANK;
    int pixels;
    logic [31:0] word;
    program_cycles = 0;
    forever begin
      if (pc >= STIM_WORDS || $isunknown(stim_words[pc])) begin
        fail("case", $sformatf("%s.stim.hex has no end word", case_name));
        return 1'b0;
      end
      word = stim_words[pc];
      pc++;
      case (word[31:28])
        4'h0: return 1'b1;
        4'h1: begin
          pixels = 0;
          while (pixels < 4 * BEATS_PER_LINE && stim_words[pc][31:28] == 4'h2) begin
            pixels += int'(stim_words[pc][11:0]) + 1;
            pc++;
          end
          if (pixels != 4 * BEATS_PER_LINE) begin
            fail("case", $sformatf("%s.stim.hex word %0d: a line of %0d pixels", case_name, pc, pixels));
            return 1'b0;
          end
          program_cycles += longint'(BEATS_PER_LINE + blank);
        end
        4'h3: begin
          pc++;
          program_cycles += 1;
        end
        4'h4: program_cycles += longint'(word[23:0]);
        4'h5: blank = int'(word[15:0]);
        4'h6: ;
        default: begin
          fail("case", $sformatf("%s.stim.hex word %0d: code %h is not driven by this bench", case_name, pc - 1,
                                 word));
          return 1'b0;
        end
      endcase
    end
  endfunction

  function automatic bit load_case();
    string stem;
    stem = {case_dir, "/", case_name};
    foreach (stim_words[i]) begin
      stim_words[i] = 'x;
    end
    foreach (expect_words[i]) begin
      expect_words[i] = 'x;
    end
    if (!read_info({stem, ".info"})) begin
      fail("case", $sformatf("cannot read %s.info", stem));
      return 1'b0;
    end
    $readmemh({stem, ".stim.hex"}, stim_words);
    $readmemh({stem, ".expect.hex"}, expect_words);
    if (!scan_program()) begin
      return 1'b0;
    end
    expect_count = -1;
    for (int i = 0; i < EXPECT_WORDS && !$isunknown(expect_words[i]); i++) begin
      if (expect_words[i] === END_MARKER) begin
        expect_count = i;
        break;
      end
    end
    if (expect_count < 0) begin
      fail("case", $sformatf("%s.expect.hex has no end marker", stem));
      return 1'b0;
    end
    if (sweeps.size() == 0) begin
      fail("case", $sformatf("%s.info times no band", stem));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // SCOREBOARD
  // Defect records are matched as a multiset. Control records come in the expected order, and
  // each defect record must arrive before the control record that follows it in the list.
  int unsigned defects_left [bit [63:0]];
  int defect_group [bit [63:0]];
  logic [63:0] controls [$];
  int control_position = 0;
  int defects_expected = 0;
  int defects_matched = 0;
  int records_received = 0;
  longint arrival_cycle [bit [63:0]];

  function automatic void load_expected();
    logic [63:0] word;
    for (int i = 0; i < expect_count; i++) begin
      word = expect_words[i];
      if (word[63:62] == DEFECT) begin
        defects_left[word] = defects_left.exists(word) ? defects_left[word] + 1 : 1;
        defect_group[word] = controls.size();
        defects_expected++;
      end else begin
        controls.push_back(word);
      end
    end
  endfunction

  function automatic void receive(logic [63:0] record, logic last);
    records_received++;
    if (!arrival_cycle.exists(record)) begin
      arrival_cycle[record] = pix_cycle;
    end
    if (last !== (record[63:62] == SUMMARY)) begin
      fail("format", $sformatf("rpt_tlast is %b on %h", last, record));
    end
    if (record[63:62] == DEFECT) begin
      if (!defects_left.exists(record) || defects_left[record] == 0) begin
        fail("records", $sformatf("defect record %h not expected (or repeated)", record));
      end else begin
        defects_left[record]--;
        defects_matched++;
        if (control_position > defect_group[record]) begin
          fail("order", $sformatf("defect record %h after the control record that follows it", record));
        end
      end
    end else if (control_position >= controls.size()) begin
      fail("records", $sformatf("control record %h not expected", record));
    end else begin
      if (record !== controls[control_position]) begin
        fail("records", $sformatf("control record %h, expected %h", record, controls[control_position]));
      end
      control_position++;
    end
  endfunction

  function automatic bit records_complete();
    return control_position >= controls.size() && defects_matched >= defects_expected;
  endfunction

  // Records are sampled on the falling edge, and each is taken on the next rising edge.
  bit listening = 1'b0;

  always @(negedge clk_rpt) begin
    if (listening && rpt_rst_n) begin
      if ($isunknown(rpt_tvalid)) begin
        fail("protocol", "rpt_tvalid is unknown");
      end else if (rpt_tvalid) begin
        if ($isunknown({rpt_tdata, rpt_tlast})) begin
          fail("protocol", $sformatf("record %h with rpt_tlast %b is unknown", rpt_tdata, rpt_tlast));
        end
        receive(rpt_tdata, rpt_tlast);
      end
    end
  end

  // PIXEL DRIVER
  longint line_start_cycles [$];

  task automatic drive_idle();
    @(negedge clk_pix);
    pix_tvalid = 1'b0;
  endtask

  // Presents a beat from a falling edge until pix_tready is high there, so that the next rising
  // edge takes it.
  task automatic drive_beat(input logic [31:0] data, input logic [2:0] user, input logic last);
    forever begin
      @(negedge clk_pix);
      pix_tvalid = 1'b1;
      pix_tdata = data;
      pix_tuser = user;
      pix_tlast = last;
      if (pix_tready === 1'b1) begin
        break;
      end
    end
  endtask

  task automatic send_line(inout int pc, input bit start_of_frame, input int blank);
    int run_left;
    logic [7:0] value;
    logic [31:0] data;
    run_left = 0;
    value = '0;
    for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (run_left == 0) begin
          value = stim_words[pc][19:12];
          run_left = int'(stim_words[pc][11:0]) + 1;
          pc++;
        end
        data[8 * pixel +: 8] = value;
        run_left--;
      end
      drive_beat(data, {1'b0, beat == 0, beat == 0 && start_of_frame}, beat == BEATS_PER_LINE - 1);
      if (beat == 0) begin
        line_start_cycles.push_back(pix_cycle);
      end
    end
    repeat (blank) drive_idle();
  endtask

  task automatic run_program();
    logic [31:0] word;
    int pc;
    int blank;
    pc = 0;
    blank = DEFAULT_BLANK;
    forever begin
      word = stim_words[pc];
      pc++;
      case (word[31:28])
        4'h0: break;
        4'h1: send_line(pc, word[27], blank);
        4'h3: begin
          drive_beat(stim_words[pc], 3'b100, 1'b1);
          pc++;
        end
        4'h4: repeat (int'(word[23:0])) drive_idle();
        4'h5: blank = int'(word[15:0]);
        default: ;
      endcase
    end
    drive_idle();
  endtask

  // FINAL CHECKS
  function automatic void check_sweep_times();
    longint last;
    longint latency;
    longint least_slack;
    least_slack = -1;
    foreach (sweeps[i]) begin
      if (sweeps[i].line > line_start_cycles.size()) begin
        fail("case", $sformatf("sweep timed from line %0d, the stream has %0d", sweeps[i].line,
                               line_start_cycles.size()));
        continue;
      end
      last = -1;
      for (int k = sweeps[i].first; k < sweeps[i].first + sweeps[i].count; k++) begin
        if (arrival_cycle.exists(expect_words[k]) && arrival_cycle[expect_words[k]] > last) begin
          last = arrival_cycle[expect_words[k]];
        end
      end
      if (last < 0) begin
        fail("sweep", $sformatf("no record of the band timed from line %0d arrived", sweeps[i].line));
        continue;
      end
      latency = last - line_start_cycles[sweeps[i].line - 1];
      note($sformatf("band timed from line %0d: last record %0d cycles after that line, bound %0d",
                     sweeps[i].line, latency, sweeps[i].bound));
      if (latency > longint'(sweeps[i].bound)) begin
        fail("sweep", $sformatf("band timed from line %0d: last record %0d cycles late", sweeps[i].line,
                                latency - longint'(sweeps[i].bound)));
      end
      if (least_slack < 0 || longint'(sweeps[i].bound) - latency < least_slack) begin
        least_slack = longint'(sweeps[i].bound) - latency;
      end
    end
    note($sformatf("least sweep slack %0d cycles", least_slack));
  endfunction

  function automatic void check_records();
    int missing;
    missing = 0;
    foreach (defects_left[record]) begin
      if (defects_left[record] != 0) begin
        missing += defects_left[record];
        fail("records", $sformatf("missing defect record %h", record));
      end
    end
    for (int i = control_position; i < controls.size(); i++) begin
      fail("records", $sformatf("missing control record %h", controls[i]));
    end
    note($sformatf("%0d records received, %0d of %0d defect records matched, %0d of %0d control records",
                   records_received, defects_matched, defects_expected, control_position, controls.size()));
  endfunction

  // WATCHDOG
  initial begin
    real limit_ns;
    wait (program_cycles > 0);
    limit_ns = real'(program_cycles + 2 * DRAIN_LIMIT_CYCLES) * pix_period_ns;
    #(limit_ns);
    fail("watchdog", $sformatf("run did not finish by %0.0f ns", limit_ns));
    end_run();
  end

  // RUN
  initial begin
    longint stream_end;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    note($sformatf("case %s, clk_pix %0.3f ns, clk_rpt %0.1f ns", case_name, pix_period_ns, REPORT_PERIOD_NS));
    if (!load_case()) begin
      end_run();
    end
    load_expected();

    // Both resets are held with the clocks running, so every reset flop sees an edge.
    repeat (RESET_CYCLES) @(posedge clk_pix);
    listening = 1'b1;
    fork
      begin
        @(posedge clk_pix);
        #(pix_period_ns / 4.0);
        pix_rst_n = 1'b1;
      end
      begin
        @(posedge clk_rpt);
        #(REPORT_PERIOD_NS / 4.0);
        rpt_rst_n = 1'b1;
      end
    join

    run_program();
    stream_end = pix_cycle;
    while (!records_complete() && pix_cycle - stream_end < longint'(DRAIN_LIMIT_CYCLES)) begin
      @(negedge clk_pix);
    end
    repeat (QUIET_CYCLES) @(negedge clk_rpt);

    check_records();
    check_sweep_times();
    end_run();
  end

endmodule
