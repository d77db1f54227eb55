// Conductor width-and-gap checker for one 4,096-pixel swath.
module width_gap_checker #(
  parameter int LIST_ENTRIES = 24
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_pix,
  input  logic         clk_rpt,
  input  logic         pix_rst_n,
  input  logic         rpt_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // PIXEL INPUT
  input  logic [31:0]  pix_tdata,
  input  logic [2:0]   pix_tuser,     // [0] start of frame, [1] start of line, [2] configuration
  input  logic         pix_tlast,
  input  logic         pix_tvalid,
  output logic         pix_tready,

  // PASS-THROUGH BUS
  input  logic [127:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [127:0] pt_out_data,
  output logic         pt_out_valid,

  // DEFECT OUTPUT
  output logic [63:0]  rpt_tdata,
  output logic         rpt_tlast,
  output logic         rpt_tvalid,
  input  logic         rpt_tready
);

  // RESETS
  logic pixel_reset_n;
  logic report_reset_n;

  reset_sync u_pix_reset_sync (
    .clk       (clk_pix),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pixel_reset_n)
  );

  reset_sync u_rpt_reset_sync (
    .clk       (clk_rpt),
    .rst_n_in  (rpt_rst_n),
    .test_mode (test_mode),
    .rst_n_out (report_reset_n)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // PIXEL INPUT
  logic                   beat_valid;
  logic [31:0]            beat_data;
  logic                   beat_start_of_line;
  logic                   beat_start_of_frame;
  logic [7:0]             frame_number;
  logic [1:0][7:0]        set_threshold;
  logic [1:0][15:0]       set_origin;
  logic [1:0][15:0][14:0] set_rules;

  pixel_input u_pixel_input (
    .clk                 (clk_pix),
    .rst_n               (pixel_reset_n),
    .scan_en             (scan_en),
    .pix_tdata           (pix_tdata),
    .pix_tuser           (pix_tuser),
    .pix_tlast           (pix_tlast),
    .pix_tvalid          (pix_tvalid),
    .pix_tready          (pix_tready),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_start_of_line  (beat_start_of_line),
    .beat_start_of_frame (beat_start_of_frame),
    .frame_number        (frame_number),
    .set_threshold       (set_threshold),
    .set_origin          (set_origin),
    .set_rules           (set_rules)
  );

  // EDGE EXTRACTOR
  logic             sweep_busy;
  logic [1:0]       event_valid;
  logic [1:0][31:0] event_data;
  logic             event_overflow;
  logic             token_valid;
  logic             token_idle_close;
  logic [7:0]       token_frame_number;
  logic [15:0]      token_frame_line;

  edge_extractor u_edge_extractor (
    .clk                 (clk_pix),
    .rst_n               (pixel_reset_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_start_of_line  (beat_start_of_line),
    .beat_start_of_frame (beat_start_of_frame),
    .frame_number        (frame_number),
    .set_threshold       (set_threshold),
    .sweep_busy          (sweep_busy),
    .event_valid         (event_valid),
    .event_data          (event_data),
    .event_overflow      (event_overflow),
    .token_valid         (token_valid),
    .token_idle_close    (token_idle_close),
    .token_frame_number  (token_frame_number),
    .token_frame_line    (token_frame_line)
  );

  // CONTOUR CHAINER
  logic        segment_valid;
  logic [63:0] segment_word;
  logic        line_done_valid;
  logic [3:0]  line_done_band_line;
  logic [7:0]  line_done_frame_number;
  logic [15:0] line_done_frame_line;
  logic        line_done_events;
  logic        band_close_valid;
  logic        band_close_idle;
  logic        band_close_frame_end;

  contour_chainer u_contour_chainer (
    .clk                    (clk_pix),
    .rst_n                  (pixel_reset_n),
    .scan_en                (scan_en),
    .event_valid            (event_valid),
    .event_data             (event_data),
    .event_overflow         (event_overflow),
    .token_valid            (token_valid),
    .token_idle_close       (token_idle_close),
    .token_frame_number     (token_frame_number),
    .token_frame_line       (token_frame_line),
    .segment_valid          (segment_valid),
    .segment_word           (segment_word),
    .line_done_valid        (line_done_valid),
    .line_done_band_line    (line_done_band_line),
    .line_done_frame_number (line_done_frame_number),
    .line_done_frame_line   (line_done_frame_line),
    .line_done_events       (line_done_events),
    .band_close_valid       (band_close_valid),
    .band_close_idle        (band_close_idle),
    .band_close_frame_end   (band_close_frame_end)
  );

  // SEGMENT STORE
  logic        sweep_start;
  logic [9:0]  band_count;
  logic [15:0] band_base_line;
  logic [7:0]  band_base_frame;
  logic        band_change_valid;
  logic [3:0]  band_change_line;
  logic [15:0] band_change_base_line;
  logic [7:0]  band_change_frame;
  logic        band_frame_end;
  logic        band_idle_closed;
  logic [15:0] band_flag_lines;
  logic        band_flag_events;
  logic        band_flag_band;
  logic        drop_mode;
  logic        overrun;
  logic        read_enable;
  logic [8:0]  read_word;
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;
  logic        read_data_valid;
  logic        carry_valid;
  logic [9:0]  carry_address;
  logic [63:0] carry_data;
  logic        carry_ready;

  segment_store #(
    .LIST_ENTRIES (LIST_ENTRIES)
  ) u_segment_store (
    .clk                    (clk_pix),
    .rst_n                  (pixel_reset_n),
    .scan_en                (scan_en),
    .segment_valid          (segment_valid),
    .segment_word           (segment_word),
    .line_done_valid        (line_done_valid),
    .line_done_band_line    (line_done_band_line),
    .line_done_frame_number (line_done_frame_number),
    .line_done_frame_line   (line_done_frame_line),
    .line_done_events       (line_done_events),
    .band_close_valid       (band_close_valid),
    .band_close_idle        (band_close_idle),
    .band_close_frame_end   (band_close_frame_end),
    .sweep_start            (sweep_start),
    .band_count             (band_count),
    .band_base_line         (band_base_line),
    .band_base_frame        (band_base_frame),
    .band_change_valid      (band_change_valid),
    .band_change_line       (band_change_line),
    .band_change_base_line  (band_change_base_line),
    .band_change_frame      (band_change_frame),
    .band_frame_end         (band_frame_end),
    .band_idle_closed       (band_idle_closed),
    .band_flag_lines        (band_flag_lines),
    .band_flag_events       (band_flag_events),
    .band_flag_band         (band_flag_band),
    .sweep_busy             (sweep_busy),
    .drop_mode              (drop_mode),
    .overrun                (overrun),
    .read_enable            (read_enable),
    .read_word              (read_word),
    .read_data_even         (read_data_even),
    .read_data_odd          (read_data_odd),
    .read_data_valid        (read_data_valid),
    .carry_valid            (carry_valid),
    .carry_address          (carry_address),
    .carry_data             (carry_data),
    .carry_ready            (carry_ready)
  );

  // SWEEP ENGINE
  logic [3:0]       measure_valid;
  logic [3:0]       measure_ready;
  logic [3:0][54:0] measure_data;
  logic             band_done_valid;
  logic             band_done_ready;
  logic [15:0]      done_flag_lines;
  logic [7:0]       done_flag_strips;
  logic             done_flag_events;
  logic             done_flag_band;
  logic             done_flag_list;
  logic             done_flag_overrun;
  logic [15:0]      done_base_line;
  logic [7:0]       done_base_frame;
  logic             done_summary_first;
  logic [7:0]       done_summary_first_frame;
  logic             done_summary_second;
  logic [7:0]       done_summary_second_frame;

  sweep_engine #(
    .LIST_ENTRIES (LIST_ENTRIES)
  ) u_sweep_engine (
    .clk                       (clk_pix),
    .rst_n                     (pixel_reset_n),
    .scan_en                   (scan_en),
    .sweep_start               (sweep_start),
    .band_count                (band_count),
    .band_base_line            (band_base_line),
    .band_base_frame           (band_base_frame),
    .band_change_valid         (band_change_valid),
    .band_change_line          (band_change_line),
    .band_change_base_line     (band_change_base_line),
    .band_change_frame         (band_change_frame),
    .band_frame_end            (band_frame_end),
    .band_idle_closed          (band_idle_closed),
    .band_flag_lines           (band_flag_lines),
    .band_flag_events          (band_flag_events),
    .band_flag_band            (band_flag_band),
    .overrun                   (overrun),
    .sweep_busy                (sweep_busy),
    .read_enable               (read_enable),
    .read_word                 (read_word),
    .read_data_even            (read_data_even),
    .read_data_odd             (read_data_odd),
    .read_data_valid           (read_data_valid),
    .carry_valid               (carry_valid),
    .carry_address             (carry_address),
    .carry_data                (carry_data),
    .carry_ready               (carry_ready),
    .measure_valid             (measure_valid),
    .measure_ready             (measure_ready),
    .measure_data              (measure_data),
    .band_done_valid           (band_done_valid),
    .band_done_ready           (band_done_ready),
    .done_flag_lines           (done_flag_lines),
    .done_flag_strips          (done_flag_strips),
    .done_flag_events          (done_flag_events),
    .done_flag_band            (done_flag_band),
    .done_flag_list            (done_flag_list),
    .done_flag_overrun         (done_flag_overrun),
    .done_base_line            (done_base_line),
    .done_base_frame           (done_base_frame),
    .done_summary_first        (done_summary_first),
    .done_summary_first_frame  (done_summary_first_frame),
    .done_summary_second       (done_summary_second),
    .done_summary_second_frame (done_summary_second_frame)
  );

  // RULE CHECK
  logic        fifo_write;
  logic [63:0] fifo_write_data;
  logic [3:0]  fifo_free;
  logic        report_in_reset;
  logic        discard_valid;
  logic [3:0]  discard_count;

  rule_check u_rule_check (
    .clk                       (clk_pix),
    .rst_n                     (pixel_reset_n),
    .scan_en                   (scan_en),
    .measure_valid             (measure_valid),
    .measure_ready             (measure_ready),
    .measure_data              (measure_data),
    .band_done_valid           (band_done_valid),
    .band_done_ready           (band_done_ready),
    .done_flag_lines           (done_flag_lines),
    .done_flag_strips          (done_flag_strips),
    .done_flag_events          (done_flag_events),
    .done_flag_band            (done_flag_band),
    .done_flag_list            (done_flag_list),
    .done_flag_overrun         (done_flag_overrun),
    .done_base_line            (done_base_line),
    .done_base_frame           (done_base_frame),
    .done_summary_first        (done_summary_first),
    .done_summary_first_frame  (done_summary_first_frame),
    .done_summary_second       (done_summary_second),
    .done_summary_second_frame (done_summary_second_frame),
    .set_origin                (set_origin),
    .set_rules                 (set_rules),
    .drop_mode                 (drop_mode),
    .fifo_write                (fifo_write),
    .fifo_write_data           (fifo_write_data),
    .fifo_free                 (fifo_free),
    .report_in_reset           (report_in_reset),
    .discard_valid             (discard_valid),
    .discard_count             (discard_count)
  );

  // DEFECT FIFO
  logic        fifo_read_valid;
  logic [63:0] fifo_read_data;
  logic        fifo_read;

  defect_fifo u_defect_fifo (
    .write_clk       (clk_pix),
    .write_rst_n     (pixel_reset_n),
    .write           (fifo_write),
    .write_data      (fifo_write_data),
    .free_count      (fifo_free),
    .report_in_reset (report_in_reset),
    .discard_valid   (discard_valid),
    .discard_count   (discard_count),
    .read_clk        (clk_rpt),
    .read_rst_n      (report_reset_n),
    .read_valid      (fifo_read_valid),
    .read_data       (fifo_read_data),
    .read            (fifo_read),
    .scan_en         (scan_en)
  );

  // REPORT OUTPUT
  report_output u_report_output (
    .clk        (clk_rpt),
    .rst_n      (report_reset_n),
    .scan_en    (scan_en),
    .fifo_valid (fifo_read_valid),
    .fifo_data  (fifo_read_data),
    .fifo_read  (fifo_read),
    .rpt_tdata  (rpt_tdata),
    .rpt_tlast  (rpt_tlast),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready)
  );

  // PASS-THROUGH
  passthrough_pipe u_passthrough_pipe (
    .clk       (clk_pix),
    .rst_n     (pixel_reset_n),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid)
  );

endmodule
