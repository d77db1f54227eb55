FIFO check from a random start
==============================

The FIFO's ``written_slot`` assertion checks that a write never lands on a slot that the read register may still
load, that is, a slot from the read pointer up to the synchronized write pointer. It was disabled only by the
synchronized resets of the two domains. These come from the ``reset_sync`` flops, which in a simulation from random
register values can start high while the reset ports are already low, and which show the reset only at their first
clock edge. The check was then live on random pointers before either reset had acted. The RTL runs start from X and
the netlists carry no assertions, so no run so far could see it.

Fix
---

The assertion is now also disabled while ``pix_rst_n`` or ``rpt_rst_n`` of the top is low. The testbench holds both
ports low from time 0 with the clocks running, so the check starts only after both resets have cleared the pointers,
and after that the extra terms add nothing, since each synchronized reset falls with its port. Writes after a reset of
one domain alone are checked as before. The design's logic is unchanged, and the synthesis reference netlist written
by the equivalence step is identical before and after.

The SVA forms that would follow the reset history inside the property (``until``, ``always``, unbounded repetition)
are not supported by Verilator 5.046, which sign-off uses for the testbench, so the reset ports are reached by an
upward name. Verilator lints the testbench with it.

Random start
------------

``make random-start`` runs the RTL testbench on the ``overflow`` case, which fills the FIFO behind held report
ports, with every register and SRAM word of the design drawn from a seed. We checked that the draw reaches the RTL
with a small probe module that prints FIFO registers 1 ns into the run:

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

Open
----

* Seeds 3, 4 and 11 fail the ``overflow`` case with the same 39 errors and no failed assertion, and seeds 3 and 4 also
  fail ``burst``. The first error is a lost flag record of frame 0 (band line 17), followed by wrong summary counts and
  records out of order. Drawing only the registers of ``contour_chainer`` and its instances from seed 3 is enough
  to fail ``burst``, while drawing the FIFO, rule check, report port, sweep engine,
  segment store, event queue or contour table alone passes. A register of the chainer without a reset probably
  reaches the records from some starts, which the four-state runs would hide where X takes the else branch. The
  register was not found, and the design is not changed here. ``make random-start RANDOM_START_SEEDS="3 4 11"`` repeats it.
* The original assertion did not fire in seeds 1 to 11 (``burst`` for 1 to 7, ``overflow`` for 6 to 11), because
  the rule check did not write in the first cycles of
  those draws, so the failure before the fix was not reproduced in the simulator.
* The check still relies on the testbench holding both reset ports low from time 0. A start with the ports high is
  not covered.
