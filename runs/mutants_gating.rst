Mutants after the group clock gates
===================================

The group clock gates rewrote the register processes of every unit, so the sign-off command drew its mutants again.
The first run (run mutants-gated-0, commit cb860d9) caught 23 of 30: three arrays written a word at a time on gated
clocks had become memories with several write clocks, which the prover behind the check cannot model, so no
survivor was tried for equivalence. With the arrays packed (run mutants-gated, commit 5609018) it gave:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 379 s
    note: all: set aside by rule, without proof, and redrawn: 6, 19
    note: survivor 0 (all): rtl/pixel_input.sv:108: u_pixel_input.set_origin is never reset
    note: survivor 2 (all): rtl/sweep_engine.sv:253: u_sweep_engine.rewind_list[0] inverted in 'if (rewind) begin'
    note: survivor 25 (all): rtl/sweep_engine.sv:582: bit 0 of 'list_free[first_list]' stuck at 0
    note: survivor 98 (control): rtl/sweep_list.sv:775: u_sweep_engine.u_list3.keyed.drop inverted as the condition of 'if (drop) begin'

That is 27 of 30 and 19 of 20. Three of the four are the survivors of release 1.0 under new numbers: 2 was 1, 25 was
24 and 98 was 101 of the control draw. The FIFO write-hold mutant (10 of release 1.0) is no longer drawn. Each
survivor was applied to a copy of the RTL and run against the testbenches.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - outcome
   * - 25 (all)
     - a segment waits until its list's input queue is empty, in place of going in while the queue holds one item
     - Killed by the sweep-time testbench, whose case ``split_pairs`` puts each strip's two 90 degree segments of
       one line into two different reads. Records are unchanged, and the last record of the two timed bands leaves
       253 and 275 cycles after the sweep bound of the specification's Throughput section. The design meets the
       bound there with 368 cycles to spare.
   * - 2 (all)
     - after a list's queue fills, the sweep waits on the other list of the pair before it reads on
     - Survives. Each list still takes the same segments in the same order, so no record changes. Only the cycle
       counts change, and in every run the mutant was faster (least slack against the bound 396 to 501 cycles in
       ``workload``, 336 to 457 in ``frames``). The specification sets no lower bound on sweep time.
   * - 0 (all)
     - the origin of the frame sets loses its reset
     - Cannot be seen at the ports. The origin appears only in the x field of a defect record, and a record needs an
       enabled rule of the same frame set. The rules reset to zero, which disables them, and the start of a frame
       loads rules and origin together, so an origin that a record uses has always been loaded. A property proof of
       the pixel input against the mutated copy showed the origins differ only while that set's rules are all zero,
       and a deliberately wrong property failed. The step from there through the rule check rests on reading the
       code.
   * - 98 (control)
     - the strip of a dropped segment captured on every list clock in place of on the drop
     - Cannot be seen at the ports. A list drops a segment only when it holds 24 entries, all inserted in the current
       pass, and the strip changes only between passes, so the strip held at every drop equals the one the design
       loads. An induction proof on the 135 degree list holds, and fails on a deliberately broken copy.

With the sweep-time testbench the draw stands at 28 of 30 and 19 of 20. The sign-off command counts an extra
testbench in its mutant check but not in ``bench``. The release record gives the final figures.

Probes beyond the mutants
-------------------------

* Cases built while looking for mutant 25 found the design late against the sweep-time bound on two legal inputs of
  48 lines with one rule: two groups of seven 2-pixel traces at a 4-pixel pitch at x = 1,000 and 1,100 left their last
  records 28 and 50 cycles after the bound, and six such traces at each place with a 135 degree bus of six traces at
  x = 1,200 left them 237 and 297 cycles late. The gated design's timing equals release 1.0's cycle for cycle, so
  release 1.0 misses these too. They were left out while the testbench was held fixed. They have since become the
  sweep-time cases ``fine_pitch`` and ``fine_pitch_bus``, whose cause and fix are in the sweep-time record.
* The FIFO's ``written_slot`` assertion fires at the first ``clk_pix`` edge when simulation starts from random
  register values (``+verilator+rand+reset+1``), because it is disabled by the synchronized resets, which are
  unknown until that edge. The sign-off bench starts from zeros, and netlists carry no assertions, so no check sees
  it. The random-start record gives its fix.
