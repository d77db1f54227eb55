// Cycle trace of the sweep, bound into the sweep-time testbench for runs on the RTL. It prints one line for each
// pass of each strip of each band: the cycles of the pass, the read requests, the rewinds of the reads by the list
// whose queue was full, the cycles in which the reads were held, in SETTLE and in TOKEN, the cycles in which a carry
// write or a defect record waited, and for each list (0, 45, 90 and 135 degrees) its inserts, its retirements, the
// cycles in which its head waited for room for measurements, the cycles with an empty input queue, the measurements
// that the rule check took and the cycles in which a measurement waited for the rule check's arbiter. It reads the
// RTL's internal signals, so it serves RTL runs only, and it checks nothing.
module sweep_trace;

  localparam logic [3:0] NO_PASS = 4'hF;

  int         band = 0;
  logic [3:0] pass = NO_PASS;
  longint     start = 0;
  int         reads, held, settle, token, carry_wait, fifo_wait;
  int         rewinds [4];
  int         inserts [4];
  int         retires [4];
  int         room_wait [4];
  int         empty [4];
  int         measures [4];
  int         arbiter_wait [4];

  function automatic string four(input int values [4]);
    return $sformatf("%0d/%0d/%0d/%0d", values[0], values[1], values[2], values[3]);
  endfunction

  function automatic void clear_counts();
    reads = 0;
    held = 0;
    settle = 0;
    token = 0;
    carry_wait = 0;
    fifo_wait = 0;
    for (int list = 0; list < 4; list++) begin
      rewinds[list] = 0;
      inserts[list] = 0;
      retires[list] = 0;
      room_wait[list] = 0;
      empty[list] = 0;
      measures[list] = 0;
      arbiter_wait[list] = 0;
    end
  endfunction

  function automatic void print_pass(input longint now);
    if (pass != NO_PASS) begin
      $display("TRACE band %0d strip %0d %s cycles %0d reads %0d rewinds %s held %0d settle %0d token %0d carry_wait %0d fifo_wait %0d inserts %s retires %s room_wait %s empty %s measures %s arbiter_wait %s",
               band, pass[3:1], pass[0] ? "forward" : "backward", now - start, reads, four(rewinds), held, settle,
               token, carry_wait, fifo_wait, four(inserts), four(retires), four(room_wait), four(empty),
               four(measures), four(arbiter_wait));
    end
  endfunction

  always @(posedge sweep_time_tb.clk_pix) begin
    logic [3:0] now_pass;
    if (sweep_time_tb.pix_rst_n) begin
      // IDLE, ABORT, FINISH and DONE belong to no pass
      if (sweep_time_tb.dut.u_sweep_engine.state == 3'd0 || sweep_time_tb.dut.u_sweep_engine.state >= 3'd5) begin
        now_pass = NO_PASS;
      end else begin
        now_pass = {sweep_time_tb.dut.u_sweep_engine.strip, sweep_time_tb.dut.u_sweep_engine.forward};
      end
      if (now_pass != pass) begin
        print_pass(sweep_time_tb.pix_cycle);
        if (now_pass == NO_PASS) begin
          band++;
        end
        pass = now_pass;
        start = sweep_time_tb.pix_cycle;
        clear_counts();
      end
      reads += int'(sweep_time_tb.dut.u_sweep_engine.issue);
      if (sweep_time_tb.dut.u_sweep_engine.rewind) begin
        rewinds[sweep_time_tb.dut.u_sweep_engine.rewind_list]++;
      end
      held += int'(sweep_time_tb.dut.u_sweep_engine.blocked);
      settle += int'(sweep_time_tb.dut.u_sweep_engine.state == 3'd3);
      token += int'(sweep_time_tb.dut.u_sweep_engine.state == 3'd4);
      carry_wait += int'(sweep_time_tb.dut.u_sweep_engine.carry_valid & ~sweep_time_tb.dut.u_sweep_engine.carry_ready);
      fifo_wait += int'(sweep_time_tb.dut.u_rule_check.record_pending);
      // the 0 degree list counts a lookup's modify as its insert
      inserts[0] += int'(sweep_time_tb.dut.u_sweep_engine.u_list0.ranged.insert
                         | sweep_time_tb.dut.u_sweep_engine.u_list0.ranged.modify);
      inserts[1] += int'(sweep_time_tb.dut.u_sweep_engine.u_list1.keyed.insert);
      inserts[2] += int'(sweep_time_tb.dut.u_sweep_engine.u_list2.keyed.insert);
      inserts[3] += int'(sweep_time_tb.dut.u_sweep_engine.u_list3.keyed.insert);
      retires[1] += int'(sweep_time_tb.dut.u_sweep_engine.u_list1.keyed.retire);
      retires[2] += int'(sweep_time_tb.dut.u_sweep_engine.u_list2.keyed.retire);
      retires[3] += int'(sweep_time_tb.dut.u_sweep_engine.u_list3.keyed.retire);
      room_wait[0] += int'((sweep_time_tb.dut.u_sweep_engine.u_list0.ranged.state == 2'd1)
                           & ~sweep_time_tb.dut.u_sweep_engine.u_list0.ranged.modify);
      room_wait[1] += int'(sweep_time_tb.dut.u_sweep_engine.u_list1.head_valid
                           & ~sweep_time_tb.dut.u_sweep_engine.u_list1.head_end
                           & ~sweep_time_tb.dut.u_sweep_engine.u_list1.keyed.room);
      room_wait[2] += int'(sweep_time_tb.dut.u_sweep_engine.u_list2.head_valid
                           & ~sweep_time_tb.dut.u_sweep_engine.u_list2.head_end
                           & ~sweep_time_tb.dut.u_sweep_engine.u_list2.keyed.room);
      room_wait[3] += int'(sweep_time_tb.dut.u_sweep_engine.u_list3.head_valid
                           & ~sweep_time_tb.dut.u_sweep_engine.u_list3.head_end
                           & ~sweep_time_tb.dut.u_sweep_engine.u_list3.keyed.room);
      for (int list = 0; list < 4; list++) begin
        empty[list] += int'(sweep_time_tb.dut.u_sweep_engine.queue_count[list] == 2'd0);
        measures[list] += int'(sweep_time_tb.dut.u_sweep_engine.measure_valid[list]
                               & sweep_time_tb.dut.u_sweep_engine.measure_ready[list]);
        arbiter_wait[list] += int'(sweep_time_tb.dut.u_sweep_engine.measure_valid[list]
                                   & ~sweep_time_tb.dut.u_sweep_engine.measure_ready[list]);
      end
    end
  end

endmodule

bind sweep_time_tb sweep_trace u_sweep_trace ();
