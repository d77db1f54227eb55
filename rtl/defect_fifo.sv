// Eight-entry asynchronous FIFO for report records with Gray-coded pointers.
module defect_fifo (
  // WRITE SIDE
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [3:0]  free_count,
  output logic        report_in_reset,
  output logic        discard_valid,
  output logic [3:0]  discard_count,

  // READ SIDE
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read,

  // TEST
  input  logic        scan_en
);

  localparam logic [3:0] DEPTH = 4'd8;
  localparam logic [3:0] PIXEL_STATE_CYCLES = 4'd3;
  localparam logic [3:0] WRITE_HOLD_CYCLES = 4'd15;
  localparam logic [3:0] REPORT_STATE_CYCLES = 4'd10;

  function automatic logic [3:0] gray_from_binary(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] binary_from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [3:0] limit_to_depth(input logic [3:0] used);
    return (used > DEPTH) ? DEPTH : used;
  endfunction

  // STORAGE
  // Eight blocks write the words, each on its own gated clock, so the
  // check for a single driver is off here.
  // verilator lint_off MULTIDRIVEN
  logic [7:0][63:0] storage;
  // verilator lint_on MULTIDRIVEN

  // WRITE DOMAIN
  logic [3:0] write_pointer_gray;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_pointer_synced;          // Gray, on write_clk
  logic [3:0] read_pointer_seen;
  logic [3:0] used_next;
  logic write_reset_active;
  logic pixel_reset_state;
  logic [3:0] pixel_release_count;
  logic write_settled;
  logic [1:0] report_reset_age;

  // READ DOMAIN
  logic [3:0] read_pointer_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next_gray;
  logic [3:0] read_pointer_incremented;
  logic [3:0] write_pointer_synced;         // Gray, on read_clk
  logic pixel_reset_seen;
  logic read_reset_active;
  logic report_reset_state;
  logic [3:0] report_release_count;
  logic discard;
  logic take;
  logic available_next;
  logic [2:0] read_index;

  // SYNCHRONIZERS
  // None of them is reset, so each domain still sees the other while it is
  // itself in reset. That is what lets the pointers clear only when both are.
  sync_2ff u_write_pointer_sync [3:0] (
    .clk      (read_clk),
    .rst_n    (1'b1),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_synced)
  );

  sync_2ff u_read_pointer_sync [3:0] (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_synced)
  );

  sync_2ff u_pixel_reset_sync (
    .clk      (read_clk),
    .rst_n    (1'b1),
    .data_in  (pixel_reset_state),
    .data_out (pixel_reset_seen)
  );

  sync_2ff u_report_reset_sync (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .data_in  (report_reset_state),
    .data_out (report_in_reset)
  );

  // WRITE SIDE RESET STATE
  // The state handed to the read side stays set for three cycles after the
  // pointer clear can last happen, so the read side sees the clear first.
  // Writes wait twelve cycles more, until the read side has stopped
  // discarding.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_reset_active <= 1'b1;
      pixel_reset_state <= 1'b1;
      pixel_release_count <= '0;
    end else begin
      write_reset_active <= 1'b0;
      pixel_reset_state <= (pixel_release_count < PIXEL_STATE_CYCLES);
      if (pixel_release_count != WRITE_HOLD_CYCLES) begin
        pixel_release_count <= pixel_release_count + 4'd1;
      end
    end
  end

  // WRITE POINTER
  // Kept through a pixel reset, cleared only while the report side is also
  // seen in reset.
  assign write_pointer = binary_from_gray(write_pointer_gray);
  assign write_pointer_next = write_pointer + {3'd0, write};

  always_ff @(posedge write_clk) begin
    if (write_reset_active) begin
      if (report_in_reset) begin
        write_pointer_gray <= '0;
      end
    end else if (write) begin
      write_pointer_gray <= gray_from_binary(write_pointer_next);
    end
  end

  // one gate a word
  logic [7:0] word_clock;

  for (genvar word = 0; word < 8; word++) begin : words
    clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (write && (write_pointer[2:0] == 3'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clock[word])
    );

    always_ff @(posedge word_clock[word]) begin
      storage[word] <= write_data;
    end
  end

  assign write_settled = (pixel_release_count == WRITE_HOLD_CYCLES);

  // FREE ENTRIES
  // Counted from the next write pointer, so a write shows on the next cycle.
  // The read pointer seen here lags, which only understates the room.
  assign read_pointer_seen = binary_from_gray(read_pointer_synced);
  assign used_next = limit_to_depth(write_pointer_next - read_pointer_seen);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      free_count <= '0;
    end else begin
      free_count <= write_settled ? DEPTH - used_next : 4'd0;
    end
  end

  // REPORT RESET SEEN
  // The records still in the FIFO are counted on the second cycle of the
  // reset, once the read pointer that went with it has arrived. A report
  // reset that was already under way when this side left its own reset is
  // not counted, since the pointers may not agree until it ends.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      report_reset_age <= 2'd2;
      discard_valid <= 1'b0;
      discard_count <= '0;
    end else begin
      if (!report_in_reset) begin
        report_reset_age <= '0;
      end else if (report_reset_age != 2'd2) begin
        report_reset_age <= report_reset_age + 2'd1;
      end
      discard_valid <= report_in_reset && (report_reset_age == 2'd1) && write_settled;
      discard_count <= limit_to_depth(write_pointer - read_pointer_seen);
    end
  end

  // READ SIDE RESET STATE
  // The state handed to the write side stays set for ten cycles after
  // release. The read pointer follows the write pointer until then, which
  // also takes in writes that were still under way when a short reset came.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_reset_active <= 1'b1;
      report_reset_state <= 1'b1;
      report_release_count <= '0;
    end else begin
      read_reset_active <= 1'b0;
      report_reset_state <= (report_release_count < REPORT_STATE_CYCLES);
      if (report_release_count != REPORT_STATE_CYCLES) begin
        report_release_count <= report_release_count + 4'd1;
      end
    end
  end

  // DISCARD
  // The read pointer follows the write pointer while the pixel side is seen
  // in reset.
  assign discard = pixel_reset_seen || report_reset_state;

  // READ POINTER
  // The entry in the read register stays in the FIFO until it is taken.
  assign read_pointer = binary_from_gray(read_pointer_gray);
  assign take = read && read_valid;
  assign read_pointer_incremented = read_pointer + 4'd1;

  always_comb begin
    if (read_reset_active) begin
      read_pointer_next_gray = pixel_reset_seen ? 4'd0 : read_pointer_gray;
    end else if (discard) begin
      read_pointer_next_gray = write_pointer_synced;
    end else if (take) begin
      read_pointer_next_gray = gray_from_binary(read_pointer_incremented);
    end else begin
      read_pointer_next_gray = read_pointer_gray;
    end
  end

  always_ff @(posedge read_clk) begin
    read_pointer_gray <= read_pointer_next_gray;
  end

  // READ REGISTER
  // Loaded only from an entry that the synchronized write pointer shows as
  // written, which is the qualifier for the storage crossing. The register's
  // clock gate takes it as its enable.
  assign available_next = !discard && (read_pointer_next_gray != write_pointer_synced);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= available_next;
    end
  end

  // The index skips the Gray decode of the next pointer, since only the
  // increment matters when the register is loaded.
  assign read_index = take ? read_pointer_incremented[2:0] : read_pointer[2:0];

  logic read_register_clock;

  clock_gate u_read_register_gate (
    .clk         (read_clk),
    .enable      (available_next),
    .test_enable (scan_en),
    .gated_clk   (read_register_clock)
  );

  always_ff @(posedge read_register_clock) begin
    read_data <= storage[read_index];
  end

  // POINTER AND STORAGE CHECKS
  // The synchronizers rely on one Gray bit moving per step. The write pointer jumps only when both
  // domains clear it, and the read pointer only while the read side discards.
  write_pointer_step: assert property (@(posedge write_clk) disable iff (!write_rst_n)
      $past(write_rst_n) && !$past(write_reset_active)
      |-> $countones(write_pointer_gray ^ $past(write_pointer_gray)) <= 1);

  read_pointer_step: assert property (@(posedge read_clk) disable iff (!read_rst_n)
      $past(read_rst_n) && !$past(read_reset_active) && !$past(discard)
      |-> $countones(read_pointer_gray ^ $past(read_pointer_gray)) <= 1);

  // The read register may load any slot from the read pointer up to the synchronized write pointer
  // on every read clock, and the storage paths carry no hold check, so a write never lands there.
  // The reset ports of the top also disable the check, because the synchronized resets come from
  // flops that start at any value and show no reset until the first clock edge.
  written_slot: assert property (@(posedge write_clk)
      disable iff (!width_gap_checker.pix_rst_n || !width_gap_checker.rpt_rst_n || !write_rst_n || !read_rst_n)
      write |-> {1'b0, 3'(write_pointer - read_pointer)} >= 4'(binary_from_gray(write_pointer_synced) - read_pointer));

endmodule
