`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARKER_BITS = 64;         // pattern bits beyond a chain's length
  localparam real PERIOD_NS = 40.0;
  localparam real TIME_LIMIT_NS = 2.0e6;
  localparam int MESSAGE_LIMIT = 8;

  // CLOCKS
  // Both clocks shift in phase, since no chain mixes them.
  logic clock = 1'b0;

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // DESIGN UNDER TEST
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  wire          pix_tready;
  wire  [127:0] pt_out_data;
  wire          pt_out_valid;
  wire  [63:0]  rpt_tdata;
  wire          rpt_tlast;
  wire          rpt_tvalid;

  width_gap_checker dut (
    .clk_pix      (clock),
    .clk_rpt      (clock),
    .pix_rst_n    (1'b1),
    .rpt_rst_n    (1'b1),
    .scan_en      (scan_en),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pix_tdata    (32'd0),
    .pix_tuser    (3'd0),
    .pix_tlast    (1'b0),
    .pix_tvalid   (1'b0),
    .pix_tready   (pix_tready),
    .pt_in_data   (128'd0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .rpt_tdata    (rpt_tdata),
    .rpt_tlast    (rpt_tlast),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tready   (1'b0)
  );

  // PATTERNS
  int   scan_flops;
  int   expected [CHAINS];
  int   measured [CHAINS];
  bit   stream [CHAINS][];
  logic observed [CHAINS][];
  logic unloaded [CHAINS][];
  int   failures = 0;

  // Each chain gets its own sequence, so that swapped chains fail too.
  function automatic void fill(int chain, int cycles);
    bit [31:0] state = (32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1))) | 32'd1;
    stream[chain] = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stream[chain][cycle] = state[0];
      state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'd0);
    end
  endfunction

  // The first delay after which scan_out repeats the stream unchanged to the end of the
  // shift, over at least the given window.
  function automatic int measure(int chain, int window);
    int cycles = observed[chain].size();
    for (int delay = 0; delay + window <= cycles; delay++) begin
      int cycle = delay;
      while (cycle < cycles && observed[chain][cycle] === stream[chain][cycle - delay]) cycle++;
      if (cycle == cycles) return delay;
    end
    return -1;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= MESSAGE_LIMIT) $error("%s", message);
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int cycles;
    automatic int measured_total = 0;

    // EXPECTED LENGTHS
    if (!$value$plusargs("scan_flops=%d", scan_flops)) $fatal(1, "no +scan_flops given");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected[chain]))
        $fatal(1, "no +chain_length%0d given", chain);
      if (expected[chain] > longest) longest = expected[chain];
    end
    if (longest == 0) longest = scan_flops;
    cycles = 2 * (longest + MARKER_BITS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      fill(chain, cycles);
      observed[chain] = new[cycles];
      unloaded[chain] = new[longest];
    end

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // CAPTURE AND UNLOAD
    @(negedge clock);
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clock);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      if (cycle > 0) @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) unloaded[chain][cycle] = scan_out[chain];
    end

    // LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int window = (expected[chain] > 0 ? expected[chain] : longest) + MARKER_BITS;
      measured[chain] = measure(chain, window);
      if (measured[chain] < 0) begin
        fail($sformatf("chain %0d: scan_out never repeats %0d bits of its pattern (%0d flops traced)",
                       chain, window, expected[chain]));
      end else begin
        measured_total += measured[chain];
        if (measured[chain] != expected[chain])
          fail($sformatf("chain %0d: %0d cycles from scan_in to scan_out, %0d flops traced", chain,
                         measured[chain], expected[chain]));
        else
          $display("chain %0d: %0d flops, %0d pattern bits out unchanged", chain, measured[chain],
                   cycles - measured[chain]);
      end
    end
    if (measured_total != scan_flops)
      fail($sformatf("%0d flops shift on the chains, the netlist has %0d scan flops", measured_total, scan_flops));

    // CAPTURE
    // A flop has changed where the unloaded bit is known and differs from the bit shifted in.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int changed = 0;
      automatic int unknown = 0;
      if (expected[chain] == 0 || measured[chain] != expected[chain]) continue;
      for (int cycle = 0; cycle < expected[chain]; cycle++) begin
        if ($isunknown(unloaded[chain][cycle])) unknown++;
        else if (unloaded[chain][cycle] !== stream[chain][cycles - expected[chain] + cycle]) changed++;
      end
      $display("chain %0d: capture changed %0d of %0d flops, %0d unknown", chain, changed, expected[chain], unknown);
      if (changed == 0) fail($sformatf("chain %0d: the capture cycle changed no flop", chain));
    end

    if (failures > 0) $fatal(1, "SCAN SHIFT FAILED: %0d errors", failures);
    $display("SCAN SHIFT PASSED: %0d flops on %0d chains", measured_total, CHAINS);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $fatal(1, "SCAN SHIFT FAILED: time limit of %0.0f ns reached", TIME_LIMIT_NS);
  end

endmodule
