Random start
============

FIFO check
----------

The FIFO's ``written_slot`` assertion checks that a write never lands on a slot that the read register may still
load, that is, a slot from the read pointer up to the synchronized write pointer. It was disabled only by the
synchronized resets of the two domains. These come from the ``reset_sync`` flops, which in a simulation from random
register values can start high while the reset ports are already low, and which show the reset only at their first
clock edge. The check was then live on random pointers before either reset had acted. The RTL runs start from X and
the netlists carry no assertions, so no run so far could see it.

The assertion is now also disabled while ``pix_rst_n`` or ``rpt_rst_n`` of the top is low. The testbench holds both
ports low from time 0 with the clocks running, so the check starts only after both resets have cleared the pointers,
and after that the extra terms add nothing, since each synchronized reset falls with its port. Writes after a reset of
one domain alone are checked as before. The design's logic is unchanged, and the synthesis reference netlist written
by the equivalence step is identical before and after.

The SVA forms that would follow the reset history inside the property (``until``, ``always``, unbounded repetition)
are not supported by Verilator 5.046, which sign-off uses for the testbench, so the reset ports are reached by an
upward name. Verilator lints the testbench with it.

Target
------

``make random-start`` runs the RTL testbench on the ``overflow`` case, which fills the FIFO behind held report
ports, with every register and SRAM word of the design drawn from a seed. Its default seeds are 1, 2, 3, 4 and 11,
which hold every seed that has failed. We checked that the draw reaches the RTL with a small probe module that
prints FIFO registers 1 ns into the run:

.. code-block:: text

    X start   wp=xxxx rp=xxxx wps=xxxx rps=xxxx wsync=x rsync=x wra=x count=x
    seed 1    wp=0010 rp=0101 wps=1011 rps=1010 wsync=1 rsync=0 wra=0 count=15
    seed 2    wp=1001 rp=0011 wps=0110 rps=0000 wsync=0 rsync=0 wra=1 count=12

Here ``wp`` and ``rp`` are the Gray pointers, ``wps`` and ``rps`` their synchronized copies, ``wsync`` and ``rsync``
the synchronized resets, ``wra`` the write side's reset state and ``count`` its release count.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - seed 1
     - seed 2
   * - ``make random-start``
     - fixed
     - BENCH PASS, 0 failed assertions
     - BENCH PASS, 0 failed assertions
   * - the same, FIFO free count one entry too high
     - broken copy
     - BENCH FAIL 20 errors, 1 failed assertion
     - BENCH FAIL 20 errors, 1 failed assertion

The two seeds took 18.7 s together on one thread each, 7.4 and 8.0 s a run. A random start runs about four times slower than a four-state start (``burst``: 14 s against 3.3 s). The broken
copy sets ``free_count`` to ``DEPTH + 1 - used_next``, so the rule check writes once into a full FIFO. In both seeds
the simulator reports exactly one failure of ``written_slot`` (``width_gap_checker_tb.dut.u_defect_fifo``, at
517,820,589 ps), after both resets and the first pile-up stall, between these testbench lines:

.. code-block:: text

    NOTE rpt_tready low for 3000 cycles with 8 defect records left before control records 2 and 3
    [records] control record 2 missing: 4100010000210000 (flag: frame 0 base line 33 causes 000001 lines 0100 ...

The commands were ``make random-start`` and, for the broken copy, the same target with ``RTL_FILES`` pointing at the
copy. The four-state runs of ``resets_pixel``, ``resets_report``, ``test_mode`` and ``overflow`` still pass with the
new assertion.

Chainer's current line
----------------------

Seeds 3, 4 and 11 failed the ``overflow`` case with the same 39 errors, and seeds 3 and 4 also failed ``burst``
(76 and 81 errors). The first errors of seed 3 were:

.. code-block:: text

    [records] control record 1 missing: 420037c000110000 (flag: frame 0 base line 17 causes 000010 lines 37c0 strips 00)
    [records] control record 2 missing: 4100010000210000 (flag: frame 0 base line 33 causes 000001 lines 0100 strips 00)
    [records] control record 3 is 8000000000000001 (summary: frame 0 written 0 dropped 0 flags 1 folded 0),
      expected 8000001000000003 (summary: frame 0 written 16 dropped 0 flags 3 folded 0)

The cause is the chainer's current line (``current_valid``, ``current_band_line``, ``current_frame_number`` and
``current_frame_line``). These flops have an asynchronous reset, but they sit behind the group gate
``u_current_gate``, which opens only when a token finishes. The testbench holds ``pix_rst_n`` low from time 0. When
the second stage of the pixel reset synchronizer also starts at 0, the chainer's ``rst_n`` is low from the start and
never falls, so the reset branch can run only at an edge of the gated clock, and the gate stays shut through the
whole reset. Registers on the free-running clock clear at its first edge, and the unit gates were made to reset
open for the same reason (*Lists that missed their reset*). The group gates added later brought the gap back. In
silicon the flops clear at the reset level, so this is a gap between the RTL and the netlist.

We printed the synchronizer and the current line 1 ps into each run and at the release of the pixel reset, and
traced the chainer's tokens. ``cur`` gives the current line's valid bit, band line, frame and line, and ``ld`` the
line-done output. In seed 3 the current line keeps its start value through the reset:

.. code-block:: text

    PROBE t0 port=0 first=1 second=0 pixrst=0 cur v=1 bl=2 f=1 l=30384 step=6
    PROBE release cur v=1 bl=2 f=1 l=30384 step=0
    PROBE c=2224 step=4 tf=1 head=40000001 cur v=1 bl=2 f=1 l=30384
    PROBE c=2229 step=0 tf=0 head=0ce434e4 cur v=1 bl=0 f=0 l=1 | ldv=1 ld bl=2 f=1 l=30384 ev=0 bcv=0 idle=0 fe=1

The first token (frame 0, line 1, band line 0) found ``current_valid`` set, so the chainer sent a line-done for
band line 2 of frame 1, line 30,384, with the frame end set, ahead of the first real line. From a zero or X start
``current_valid`` is 0 at this token, which then only loads the current line. A seed fails exactly when the second
stage starts at 0 and ``current_valid`` starts at 1:

.. list-table::
   :header-rows: 1

   * - seed
     - second stage at start
     - ``current_valid`` at start
     - current line at release
     - before the fix
     - after the fix
   * - 1, 5, 6, 7, 10
     - 1
     - 0
     - cleared
     - BENCH PASS
     - BENCH PASS
   * - 8, 9, 12
     - 1
     - 1
     - cleared
     - BENCH PASS
     - BENCH PASS
   * - 2
     - 0
     - 0
     - start value, not valid
     - BENCH PASS
     - BENCH PASS
   * - 3, 4, 11
     - 0
     - 1
     - start value, valid
     - BENCH FAIL 39 errors
     - BENCH PASS

In seed 2 the random band line, frame and line are overwritten by the first token before any use.

The gate's enable is now ``token_finish | ~rst_n``, so the gated clock runs while the reset is low and the reset
branch clears the current line at the first clock edge. The flops and their reset values are unchanged, and after
the release the enable is ``token_finish`` as before. The change adds one gate on the enable.

The runs below are ``make random-start`` on the overflow case, one seed at a time, on one simulation thread each
while layout runs shared the machine.

.. list-table::
   :header-rows: 1

   * - seed
     - before
     - after
     - time after (s)
   * - 1
     - BENCH PASS
     - BENCH PASS
     - 11.0
   * - 2
     - BENCH PASS
     - BENCH PASS
     - 9.9
   * - 3
     - BENCH FAIL 39 errors
     - BENCH PASS
     - 8.6
   * - 4
     - BENCH FAIL 39 errors
     - BENCH PASS
     - 8.7
   * - 5
     - BENCH PASS
     - BENCH PASS
     - 7.6
   * - 6
     - BENCH PASS
     - BENCH PASS
     - 9.1
   * - 7
     - BENCH PASS
     - BENCH PASS
     - 9.1
   * - 8
     - BENCH PASS
     - BENCH PASS
     - 10.7
   * - 9
     - BENCH PASS
     - BENCH PASS
     - 10.9
   * - 10
     - BENCH PASS
     - BENCH PASS
     - 11.4
   * - 11
     - BENCH FAIL 39 errors
     - BENCH PASS
     - 11.4
   * - 12
     - BENCH PASS
     - BENCH PASS
     - 11.3

Every run had exit status 0 on a pass and no failed assertion. Before the fix the twelve seeds took 110 s in one
call, and seeds 3, 4 and 11 alone 10.2 to 11.2 s each. The default set of five seeds takes 39 s after the fix. The
``burst`` case passes at seeds 3 and 4 (12.5 and 13.7 s). All twelve run groups of the sign-off bench also pass from
the random start of seed 3, with no failed assertion (8 to 60 s a group).

Sign-off's ``design`` and ``bench`` groups pass with the fix (14 of 14 and 16 of 16 items, runs 85 s in all). From an
X start the RTL testbench passes ``overflow``, ``burst``, ``resets_pixel``, ``resets_report`` and ``test_mode``. The
four-state reset check is not weakened, because the new term is the reset itself. While the reset is low the enable
is 1 and the flops are held at their reset values, and after the release it is ``token_finish``, which was known
before. The four-state testbench run on the RTL fails its first sample at 0.5 ns with the same two errors before and
after the change, since the RTL clears only at the first clock edge. It is meant for the netlist, whose flops clear
at once.

The other gated groups
----------------------

Eight other group gates had flops with an asynchronous reset and stayed shut through the reset in seed 3: the edge
extractor's ``earlier`` and ``run`` groups, both frame sets of the pixel input, the segment store's base, change and
descriptor registers, and the sweep engine's band registers. They kept their start values through the reset:

.. code-block:: text

    PROBE ee beat_count=0 line_number=ffff line_processed=0 line_threshold=128 earlier=01 run_open=1
    PROBE pi thr0=170 thr1=158 origin0=4d9d rules0=45a3c201ce3e76bd11dd9f74a52b215d2f2fbd36842dbb70dff1cae11578
    PROBE ss base_line=47377 base_frame=4 change_line=10 band_count=384 band_base_frame=31 band_change_valid=0 band_frame_end=1
    PROBE se done_base_line=23718 done_base_frame=117 first=1 second=1 carried_now=8b92ade846cf diagonal_now=876cb427b195cb463117fd60

No run changed its result from them, but nothing showed that each is loaded before use in every case. Every gate whose
group has a reset now takes the same term, eleven gates in all with the extractor's count and line gates, and the
specification's section on clocks and resets states the rule (design review R44 to R51). Seeds 1 to 12 of
``make random-start`` pass with it, and so do sign-off's ``design`` and ``bench`` groups. The release run then
repeated synthesis, equivalence, timing and the gate-level four-state run with the new terms (release record).

Open
----

* The original FIFO assertion did not fire in seeds 1 to 11 (``burst`` for 1 to 7, ``overflow`` for 6 to 11),
  because the rule check did not write in the first cycles of those draws, so the failure before that fix was not
  reproduced in the simulator.
* The checks still rely on the testbench holding both reset ports low from time 0. A start with the ports high is
  not covered.
* Whether a reset synchronizer starts at 0 is left to the seed, so each domain meets a reset that never falls in
  only part of the seeds.
