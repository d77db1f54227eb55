Release 1.0
===========

Run release-1.0 built both revisions from a clean checkout of commit 246cac4 with an empty build folder, at the
outline fixed at RTL freeze, and ran in turn:

* ``make -k -j2 signoff SIGNOFF_FLAGS=--record``: both levels from synthesis to GDS, the sign-off command whole on
  each, and every own check (floorplan, hold-buffer share, clock and bank check, scan shift and four-state reset on both
  final netlists, ECO constraints, equivalence of the ECO netlist);
* ``make signoff-drc-extra`` on the base GDS and ``make signoff-drc-extra DRC_LAYOUT=eco/eco`` on the ECO's;
* ``make views``, which wrote the views of both revisions into ``views/base`` and ``views/eco``.

``runs/signoff.csv`` is the command's record of this run. A rehearsal of the same flow (rehearsal-1.0, commit 702ce92,
differing only in a comment of the hold stage and in documents) gave the same figures to the last digit, since the
layout repeats exactly at a fixed thread count; it failed only the ``record`` check, because it ran without
``--record`` against the figures of release-2.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS width_gap_checker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The lines of the own checks:

.. code-block:: text

    OPEN utilization: 56.34% (cells 1394940 um2, macros 996881 um2, core 2605.9 x 1629.2 um), target 52% (listed in signoff/pending)
    FLOORPLAN CHECK PASSED with 1 open item listed in signoff/pending
    FLOORPLAN CHECK PASSED
    PASS hold_buffers: 1660 hold cells, 18520 of 1617761 um2 of cell area, 1.14% (limit 8%)
    PASS hold_buffers: 1701 hold cells, 18819 of 1618069 um2 of cell area, 1.16% (limit 8%)
    PASS clk_pix/slow: 11706 registers, insertion delay 1.817 to 2.077 ns (mean 1.956), skew 0.259 ns
    PASS clk_pix/fast: 11706 registers, insertion delay 0.798 to 0.905 ns (mean 0.858), skew 0.107 ns
    PASS bank1/slow: macro clock at 1.972 ns, 63 capture flops +0.019 to +0.041 ns from it (limit 0.05)
    SCAN SHIFT PASSED: 11851 flops on 9 chains                     (base and ECO)
    FOUR-STATE RESET PASSED                                         (base and ECO)
    ECO CONSTRAINTS CHECK PASSED                                    (both modes)
    Verdict: EQUIVALENT (exit 0)                                    (ECO netlist against the RTL)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, slow, ``func`` and ``shift``
     - +0.558 and +6.382 ns
     - +0.558 and +6.382 ns
   * - hold slack, fast and slow (40 and 60 ps)
     - +0.065 and +0.210 ns
     - +0.045 and +0.190 ns
   * - worst transition, slow (limit 1.2 and 0.9 ns)
     - 0.277 ns
     - 0.796 ns
   * - logic cells, registers (synthesis)
     - 67,726, 11,851
     - the same netlist
   * - cell area, hold cells
     - 1,617,761 um2, 1.14%
     - 1,618,069 um2, 1.16%
   * - cells added and resized by the ECO
     -
     - 42 and 4, 0.047% of 97,872 instances
   * - power on the workload, typical corner
     - 63.5 mW (clock 15.4, SRAMs 12.3)
     - 63.5 mW
   * - static IR drop, worst rail
     - 1.14 mV, 0.095%
     - 1.14 mV, 0.095%
   * - coverage, lines and branches
     - 97.5% and 96.1%
     - 97.5% and 96.1%
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The final cells, tree, repair and hold buffers included, fill 61.6% of the core by sign-off's own figure
(``utilisation_pct``), against the 56.34% of the starting figure. The ECO's hold repair needed only 42 buffers, since
the base's own hold stage leaves 50 ps above its 40 ps of uncertainty at the flow's extraction.

Extra DRC rule sets
-------------------

The whole runs leave out the kit's extra rule sets. ``make signoff-drc-extra`` ran the main and extra sets alone on each
GDS (run drc-extra-1.0), with no marker:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4237 s      (base GDS)
    PASS  drc          3 of 3 items passed, 4122 s      (ECO GDS)

Both ran side by side with the base and ECO whole runs' own DRC for part of the time. The slowest set, the flat well,
buried-layer and active rules on one thread, took 3,881 s on the base GDS. The density rules were not run.

Not run
-------

* The kit's density rules.
* The SRAM macros are black boxes to DRC and LVS.
* Power rests on a run without cell delays, so glitch power is left out, and the drop is static with the TopMetal2
  pins as ideal sources.
* In ``rtl``, 61 of 37,822 compare points rest on 20,000 random cycles instead of a proof.
