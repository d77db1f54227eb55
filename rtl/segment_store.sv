// Segment store with two pairs of banks, the band descriptors and the sweep's read port.
module segment_store #(
  parameter int LIST_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SEGMENTS, LINES AND BANDS
  input  logic        segment_valid,
  input  logic [63:0] segment_word,
  input  logic        line_done_valid,
  input  logic [3:0]  line_done_band_line,
  input  logic [7:0]  line_done_frame_number,
  input  logic [15:0] line_done_frame_line,
  input  logic        line_done_events,
  input  logic        band_close_valid,
  input  logic        band_close_idle,
  input  logic        band_close_frame_end,

  // CLOSED BAND
  output logic        sweep_start,
  output logic [9:0]  band_count,
  output logic [15:0] band_base_line,
  output logic [7:0]  band_base_frame,
  output logic        band_change_valid,
  output logic [3:0]  band_change_line,
  output logic [15:0] band_change_base_line,
  output logic [7:0]  band_change_frame,
  output logic        band_frame_end,
  output logic        band_idle_closed,
  output logic [15:0] band_flag_lines,
  output logic        band_flag_events,
  output logic        band_flag_band,
  input  logic        sweep_busy,
  output logic        drop_mode,
  output logic        overrun,

  // SWEEP READ PORT
  input  logic        read_enable,
  input  logic [8:0]  read_word,
  output logic [63:0] read_data_even,
  output logic [63:0] read_data_odd,
  output logic        read_data_valid,

  // CARRY WRITES
  input  logic        carry_valid,
  input  logic [9:0]  carry_address,
  input  logic [63:0] carry_data,
  output logic        carry_ready
);

  localparam logic [9:0] BAND_SEGMENTS = 10'(1024 - 24 * LIST_ENTRIES);   // below the carry region

  // WRITE ADDRESS
  logic       fill_pair;                  // pair taking the chainer's segments
  logic [9:0] write_count;
  logic       segment_write;
  logic       segment_dropped;

  assign segment_write = segment_valid & (write_count != BAND_SEGMENTS);
  assign segment_dropped = segment_valid & (write_count == BAND_SEGMENTS);

  // A carry write waits while the chainer writes the same bank.
  assign carry_ready = carry_valid & ~(segment_write & (write_count[0] == carry_address[0]));

  // BANK REQUESTS
  logic [3:0] request_enable;
  logic [3:0] request_write;
  logic [8:0] request_address [4];
  logic       even_from_chainer;
  logic       odd_from_chainer;

  assign even_from_chainer = segment_write & ~write_count[0];
  assign odd_from_chainer = segment_write & write_count[0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (b / 2 == int'(fill_pair)) begin
        if (segment_write && write_count[0] == 1'(b % 2)) begin
          request_enable[b] = 1'b1;
          request_write[b] = 1'b1;
          request_address[b] = write_count[9:1];
        end else begin
          request_enable[b] = carry_ready && carry_address[0] == 1'(b % 2);
          request_write[b] = 1'b1;
          request_address[b] = carry_address[9:1];
        end
      end else begin
        request_enable[b] = read_enable;
        request_write[b] = 1'b0;
        request_address[b] = read_word;
      end
    end
  end

  // The request registers run on the free clock. Each gate is on for the access and, after a
  // read, for the cycle in which the read data is captured.
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [8:0]  bank_address [4];
  logic [3:0]  bank_gate_enable;
  logic [63:0] write_data_even;           // banks 0 and 2
  logic [63:0] write_data_odd;            // banks 1 and 3

  // The gates stay open in reset, so that the capture registers see clock edges while reset is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
      bank_gate_enable <= 4'b1111;
    end else begin
      bank_enable <= request_enable;
      bank_write <= request_write;
      bank_gate_enable <= request_enable | (bank_enable & ~bank_write);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_address[b] <= request_address[b];
    end
    write_data_even <= even_from_chainer ? segment_word : carry_data;
    write_data_odd <= odd_from_chainer ? segment_word : carry_data;
  end

  // BANKS
  logic [3:0]  bank_clock;
  logic [63:0] bank_read_data [4];
  logic [63:0] bank0_capture;
  logic [63:0] bank1_capture;
  logic [63:0] bank2_capture;
  logic [63:0] bank3_capture;

  clock_gate u_bank_gate0 (
    .clk         (clk),
    .enable      (bank_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[0])
  );

  clock_gate u_bank_gate1 (
    .clk         (clk),
    .enable      (bank_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[1])
  );

  clock_gate u_bank_gate2 (
    .clk         (clk),
    .enable      (bank_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[2])
  );

  clock_gate u_bank_gate3 (
    .clk         (clk),
    .enable      (bank_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[3])
  );

  sram_sp_512x64 u_bank0 (
    .clk        (bank_clock[0]),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data_even),
    .read_data  (bank_read_data[0])
  );

  sram_sp_512x64 u_bank1 (
    .clk        (bank_clock[1]),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data_odd),
    .read_data  (bank_read_data[1])
  );

  sram_sp_512x64 u_bank2 (
    .clk        (bank_clock[2]),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data_even),
    .read_data  (bank_read_data[2])
  );

  sram_sp_512x64 u_bank3 (
    .clk        (bank_clock[3]),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data_odd),
    .read_data  (bank_read_data[3])
  );

  // read data capture, each on its bank's branch of the clock
  always_ff @(posedge bank_clock[0]) begin
    bank0_capture <= bank_read_data[0];
  end

  always_ff @(posedge bank_clock[1]) begin
    bank1_capture <= bank_read_data[1];
  end

  always_ff @(posedge bank_clock[2]) begin
    bank2_capture <= bank_read_data[2];
  end

  always_ff @(posedge bank_clock[3]) begin
    bank3_capture <= bank_read_data[3];
  end

  // READ PORT
  logic       read_access;                // request registered, bank accessed
  logic       read_return;                // read data captured at the end of this cycle
  logic       read_pair_access;
  logic       read_pair_return;
  logic       read_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_return <= 1'b0;
      read_data_valid <= 1'b0;
      read_pair_access <= 1'b0;
      read_pair_return <= 1'b0;
      read_pair <= 1'b0;
    end else begin
      read_access <= read_enable;
      read_return <= read_access;
      read_data_valid <= read_return;
      read_pair_access <= ~fill_pair;
      read_pair_return <= read_pair_access;
      read_pair <= read_pair_return;
    end
  end

  assign read_data_even = read_pair ? bank2_capture : bank0_capture;
  assign read_data_odd = read_pair ? bank3_capture : bank1_capture;

  // BAND BEING FILLED
  logic [15:0] base_line;
  logic [7:0]  base_frame;
  logic        change_valid;
  logic [3:0]  change_line;
  logic [15:0] change_base_line;
  logic [7:0]  change_frame;
  logic [15:0] flag_lines;
  logic        flag_events;
  logic        flag_band;
  logic        line_overflow;               // a segment of the current line was dropped
  logic        past_line_eight;

  // next values, so that a line done in the closing cycle still counts
  logic [15:0] next_base_line;
  logic [7:0]  next_base_frame;
  logic        next_change_valid;
  logic [3:0]  next_change_line;
  logic [15:0] next_change_base_line;
  logic [7:0]  next_change_frame;
  logic [15:0] next_flag_lines;
  logic        next_flag_events;
  logic        next_flag_band;
  logic [9:0]  next_count;

  always_comb begin
    next_base_line = base_line;
    next_base_frame = base_frame;
    next_change_valid = change_valid;
    next_change_line = change_line;
    next_change_base_line = change_base_line;
    next_change_frame = change_frame;
    next_flag_lines = flag_lines;
    next_flag_events = flag_events | (line_done_valid & line_done_events);
    next_flag_band = flag_band | segment_dropped;
    next_count = write_count + {9'd0, segment_write};
    if (line_done_valid) begin
      if (line_done_band_line == 4'd0) begin
        next_base_line = line_done_frame_line;
        next_base_frame = line_done_frame_number;
      end else if (!change_valid && line_done_frame_number != base_frame) begin
        next_change_valid = 1'b1;
        next_change_line = line_done_band_line;
        next_change_base_line = line_done_frame_line;
        next_change_frame = line_done_frame_number;
      end
      if (line_done_events || line_overflow || segment_dropped) begin
        next_flag_lines[line_done_band_line] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pair <= 1'b0;
      write_count <= 10'd0;
      change_valid <= 1'b0;
      flag_lines <= 16'd0;
      flag_events <= 1'b0;
      flag_band <= 1'b0;
      line_overflow <= 1'b0;
      past_line_eight <= 1'b0;
      sweep_start <= 1'b0;
      overrun <= 1'b0;
      drop_mode <= 1'b0;
    end else begin
      sweep_start <= band_close_valid;
      overrun <= band_close_valid & sweep_busy;
      drop_mode <= sweep_busy & past_line_eight;

      if (band_close_valid) begin
        fill_pair <= ~fill_pair;
        write_count <= 10'd0;
        change_valid <= 1'b0;
        flag_lines <= 16'd0;
        flag_events <= 1'b0;
        flag_band <= 1'b0;
        line_overflow <= 1'b0;
        past_line_eight <= 1'b0;
      end else begin
        write_count <= next_count;
        change_valid <= next_change_valid;
        flag_lines <= next_flag_lines;
        flag_events <= next_flag_events;
        flag_band <= next_flag_band;
        if (line_done_valid) begin
          line_overflow <= 1'b0;
        end else if (segment_dropped) begin
          line_overflow <= 1'b1;
        end
        if (line_done_valid && line_done_band_line >= 4'd8) begin
          past_line_eight <= 1'b1;
        end
      end
    end
  end

  // BAND START AND FRAME CHANGE
  // loaded by the line done that sets their next values
  logic base_load;
  logic change_load;
  logic base_clock;
  logic change_clock;

  assign base_load = line_done_valid & (line_done_band_line == 4'd0);
  assign change_load = line_done_valid & (line_done_band_line != 4'd0) & ~change_valid
                       & (line_done_frame_number != base_frame);

  // open while rst_n is low, so that the reset acts without a reset edge
  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  // open while rst_n is low, so that the reset acts without a reset edge
  clock_gate u_change_gate (
    .clk         (clk),
    .enable      (change_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (change_clock)
  );

  always_ff @(posedge base_clock or negedge rst_n) begin
    if (!rst_n) begin
      base_line <= 16'd0;
      base_frame <= 8'd0;
    end else begin
      base_line <= line_done_frame_line;
      base_frame <= line_done_frame_number;
    end
  end

  always_ff @(posedge change_clock or negedge rst_n) begin
    if (!rst_n) begin
      change_line <= 4'd0;
      change_base_line <= 16'd0;
      change_frame <= 8'd0;
    end else begin
      change_line <= line_done_band_line;
      change_base_line <= line_done_frame_line;
      change_frame <= line_done_frame_number;
    end
  end

  // DESCRIPTOR OF THE CLOSED BAND
  logic descriptor_clock;

  // open while rst_n is low, so that the reset acts without a reset edge
  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (band_close_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock or negedge rst_n) begin
    if (!rst_n) begin
      band_count <= 10'd0;
      band_base_line <= 16'd0;
      band_base_frame <= 8'd0;
      band_change_valid <= 1'b0;
      band_change_line <= 4'd0;
      band_change_base_line <= 16'd0;
      band_change_frame <= 8'd0;
      band_frame_end <= 1'b0;
      band_idle_closed <= 1'b0;
      band_flag_lines <= 16'd0;
      band_flag_events <= 1'b0;
      band_flag_band <= 1'b0;
    end else begin
      band_count <= next_count;
      band_base_line <= next_base_line;
      band_base_frame <= next_base_frame;
      band_change_valid <= next_change_valid;
      band_change_line <= next_change_line;
      band_change_base_line <= next_change_base_line;
      band_change_frame <= next_change_frame;
      band_frame_end <= band_close_frame_end;
      band_idle_closed <= band_close_idle;
      band_flag_lines <= next_flag_lines;
      band_flag_events <= next_flag_events;
      band_flag_band <= next_flag_band;
    end
  end

endmodule
