Release 1.2
===========

Release 1.2 meets the sweep-time bound of the specification's Throughput section on every sweep-time case. The sweep's
reads now restart at once after a word finds its list's queue full, and the 90 degree list keeps a third queue item
(sweep-time record). Every gated group with a reset now sees clock edges while its reset is low, and the FIFO's
``written_slot`` assertion holds from any start (random-start record). The ECO script now puts a moved base cell back
in its orientation as well as its place.

Run release-1.2 built both revisions from a clean checkout of commit 063a0f8, which stood beside the folder with the
specification's lock, with an empty build folder, and ran in turn:

* ``make -k -j2 signoff SIGNOFF_FLAGS=--record``: both levels from synthesis to GDS, the sign-off command whole on
  each, and every own check (floorplan, hold-buffer share, clock and bank check, scan shift and four-state reset on both
  final netlists, ECO constraints, equivalence of the ECO netlist);
* after it, ``make signoff-drc-extra`` on the base GDS and ``make signoff-drc-extra DRC_LAYOUT=eco/eco`` on the ECO's,
  side by side;
* ``make views``.

``runs/signoff.csv`` is the command's record of this run. An earlier start of the same run, from commit 2e218e9, was
stopped when its ECO stage failed its placement check (DPL-0033): a resized cell that legalization had moved into a
row of the other orientation had gone back to its place in the new orientation. Commit 063a0f8 restores the
orientation too, and only changes the ECO script.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS width_gap_checker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` was judged in both and passed. ``record`` is not applicable in a run that writes the record. The lines of the
own checks:

.. code-block:: text

    PASS utilization: 52.39% (cells 1227482 um2, macros 996881 um2, core 2605.9 x 1629.2 um), target 52%
    FLOORPLAN CHECK PASSED                                          (start and placed)
    PASS hold_buffers: 3338 hold cells, 33000 of 1493522 um2 of cell area, 2.21% (limit 8%)
    PASS hold_buffers: 3369 hold cells, 33225 of 1493901 um2 of cell area, 2.22% (limit 8%)
    PASS clk_pix/slow: 11743 registers, insertion delay 1.955 to 2.297 ns (mean 2.119), skew 0.342 ns
    PASS clk_pix/fast: 11743 registers, insertion delay 0.875 to 1.017 ns (mean 0.939), skew 0.142 ns
    PASS bank1/slow: macro clock at 2.159 ns, 63 capture flops -0.007 to +0.029 ns from it (limit 0.05)
    SCAN SHIFT PASSED: 11888 flops on 9 chains                     (base and ECO)
    FOUR-STATE RESET PASSED                                         (base and ECO)
    ECO CONSTRAINTS CHECK PASSED                                    (both modes)
    Verdict: EQUIVALENT (exit 0)                                    (ECO netlist against the RTL)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - base
     - ECO
   * - starting utilization
     - 52.36%
     - 52.39%
     - the base's
   * - setup slack, slow, ``func`` and ``shift``
     - +0.793 and +7.038 ns
     - +0.552 and +7.032 ns
     - +0.550 and +7.032 ns
   * - hold slack, fast and slow (40 and 60 ps)
     - +0.091 and +0.257 ns, ECO +0.071 and +0.237 ns
     - +0.098 and +0.256 ns
     - +0.078 and +0.237 ns
   * - worst transition, slow (limit 1.2 and 0.9 ns)
     - 0.276 and 0.789 ns
     - 1.000 ns
     - 0.795 ns
   * - logic cells, registers, clock gates (synthesis)
     - 59,195, 11,851, 251
     - 59,424, 11,888, 252
     - the same netlist
   * - cell area after routing, hold cells
     - 1,494,795 um2, 1.99%
     - 1,493,522 um2, 2.21%
     - 1,493,901 um2, 2.22%
   * - final cells over the core (``utilisation_pct``)
     - 58.7%
     - 58.7%
     - 58.7%
   * - cells added and resized by the ECO
     - 25 and 5, 0.03%
     -
     - 51 and 11, 0.07% of 91,853 instances
   * - power on the workload, typical corner
     - 42.3 mW (clock 10.9, SRAMs 12.3)
     - 41.8 mW (clock 10.4, SRAMs 12.3)
     - 41.8 mW
   * - static IR drop, worst rail
     - 0.95 mV, 0.079%
     - 0.91 mV, 0.076%
     - 0.91 mV, 0.076%
   * - port skew, slow, ``func``, ``clk_pix`` and ``clk_rpt``
     - 0.157 and 0.016 ns
     - 0.130 and 0.059 ns
     - the same
   * - coverage, lines and branches
     - 97.5% and 95.8%
     - 97.5% and 95.8%
     - the same
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - line rate on the workload
     - 110.1 kHz
     - 110.1 kHz
     - the same

The worst setup path runs from a neighbour read of the 135 degree list to the enable of one of its pair-slot gates,
through none of the logic that this release changed. The worst transition of the base revision, 1.00 ns, stays under its 1.2 ns limit, and the
ECO takes the 14 base pins over 0.9 ns under that limit.

Mutants
-------

The sign-off command drew its mutants again, since the sweep's distribution and the list queue changed. With the
sweep-time testbench the draw stands at 28 of 30 and 19 of 20, and by the design's own testbench alone at 27 of 30
(90.0%) and 19 of 20:

.. code-block:: text

    note: survivor 0 (all): rtl/pixel_input.sv:109: u_pixel_input.set_origin is never reset
    note: survivor 2 (all): rtl/sweep_engine.sv:255: u_sweep_engine.rewind_list[0] inverted in 'if (rewind) begin'
    note: survivor 99 (control): rtl/sweep_list.sv:864: u_sweep_engine.u_list3.keyed.drop inverted as the condition of 'if (drop) begin'

* 0 and 99 are survivors 0 and 98 of release 1.1 under the same reasons (mutant record after the group clock gates):
  the origin reaches a port only through an enabled rule of its frame set, which loads with it, and the strip held at a
  drop always equals the one that the design loads.
* 2 now concerns only the hold after a DUMP token, since no other rewind holds the reads. Inverting bit 0 of the held
  list makes the reads wait on the 0 or the 90 degree list's queue in place of the diagonal list's. The re-read word
  then waits behind the DUMP token in that list's own queue, so the list still writes its carry before it takes the
  word, and only the cycle count changes, always downwards. The specification sets no lower bound on sweep time.
* The slow sweep of release 1.1 (a first word that goes in only when its list's queue is empty) is drawn again as
  mutant 26 and is caught by the sweep-time case ``fine_pitch_strips``.

Extra DRC rule sets
-------------------

The whole runs leave out the kit's extra rule sets. After the whole run had ended, ``make signoff-drc-extra`` ran the
main and extra sets, 862 rules, alone on each GDS, the two side by side (run drc-extra-1.2):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4134 s      (base GDS, no marker)
    PASS  drc          3 of 3 items passed, 4145 s      (ECO GDS, no marker)

The density rules were not run.

Views
-----

``make views`` then wrote both revisions' views (GDS, abstract LEF, Liberty at the three corners, netlist, SPEF and the
SDC of each mode) into ``views/base`` and ``views/eco`` of the build folder. Each Liberty view was written in a session
of its own. The fast view's clock-to-output arcs are its own, not the slow corner's: ``rpt_tvalid`` rises 0.90 ns
after the clock in the fast view against 2.11 ns in the slow one, for the smallest load and slew.

Not run
-------

* The kit's density rules.
* The SRAM macros are black boxes to DRC and LVS.
* Power rests on a run without cell delays, so glitch power is left out, and the drop is static with the TopMetal2
  pins as ideal sources. Clock power while a reset is held was not measured.
* In ``rtl``, 57 of 37,933 compare points rest on 20,000 random cycles instead of a proof.
* No run reaches the sweep's overrun abort (its branches are in the coverage report's unreached list).
