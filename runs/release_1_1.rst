Release 1.1
===========

Run release-1.1 built both revisions from a clean checkout of commit daf4b96 with an empty build folder, at the
outline fixed at RTL freeze, and ran in turn:

* ``make -k -j2 signoff SIGNOFF_FLAGS=--record``: both levels from synthesis to GDS, the sign-off command whole on
  each, and every own check (floorplan, hold-buffer share, clock and bank check, scan shift and four-state reset on both
  final netlists, ECO constraints, equivalence of the ECO netlist);
* ``make signoff-drc-extra`` on the base GDS and ``make signoff-drc-extra DRC_LAYOUT=eco/eco`` on the ECO's;
* ``make views``, which wrote the views of both revisions into ``views/base`` and ``views/eco``.

``runs/signoff.csv`` is the command's record of this run. The locked testbench and cases are those of release 1.0,
unchanged, and no run of them failed.

The ECO level's sign-off command was stopped twice by the machine running out of memory, while both extra DRC runs
held most of it, the first time beside the base level's whole run too. Each stop left no verdict. The make steps
before it (the ECO layout, GDS, equivalence, gate-level runs, hold-buffer share and constraints check) had passed.
The same command, ``signoff run signoff/width_gap_checker_eco.toml -D build=build/width_gap_checker --record``, was
then run again on the same build once only the last rule set of each extra DRC run was left (run release-1.1-eco).

The checkout stood outside the folder that holds the specification's lock, so the base level's whole run found
nothing to compare and marked ``lock`` not applicable. ``signoff run --only lock`` on the same checkout, with the lock
in reach, then passed at both levels (3 of 3 and 2 of 2 items).

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS width_gap_checker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The lines of the own checks:

.. code-block:: text

    PASS utilization: 52.36% (cells 1226133 um2, macros 996881 um2, core 2605.9 x 1629.2 um), target 52%
    FLOORPLAN CHECK PASSED                                          (start and placed)
    PASS hold_buffers: 2773 hold cells, 29740 of 1494795 um2 of cell area, 1.99% (limit 8%)
    PASS hold_buffers: 2794 hold cells, 29907 of 1494997 um2 of cell area, 2.00% (limit 8%)
    PASS clk_pix/slow: 11706 registers, insertion delay 2.370 to 2.752 ns (mean 2.551), skew 0.382 ns
    PASS clk_pix/fast: 11706 registers, insertion delay 1.025 to 1.171 ns (mean 1.097), skew 0.146 ns
    PASS bank1/slow: macro clock at 2.618 ns, 63 capture flops -0.012 to +0.040 ns from it (limit 0.05)
    SCAN SHIFT PASSED: 11851 flops on 9 chains                     (base and ECO)
    FOUR-STATE RESET PASSED                                         (base and ECO)
    ECO CONSTRAINTS CHECK PASSED                                    (both modes)
    Verdict: EQUIVALENT (exit 0)                                    (ECO netlist against the RTL)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - base
     - ECO
   * - starting utilization
     - 56.34%
     - 52.36%
     - the base's
   * - setup slack, slow, ``func`` and ``shift``
     - +0.558 and +6.382 ns
     - +0.793 and +7.038 ns
     - +0.793 and +7.038 ns
   * - hold slack, fast and slow (40 and 60 ps)
     - +0.065 and +0.210 ns, ECO +0.045 and +0.190 ns
     - +0.091 and +0.257 ns
     - +0.071 and +0.237 ns
   * - worst transition, slow (limit 1.2 and 0.9 ns)
     - 0.277 and 0.796 ns
     - 0.276 ns
     - 0.789 ns
   * - logic cells, registers, clock gates (synthesis)
     - 67,726, 11,851, 8
     - 59,195, 11,851, 251
     - the same netlist
   * - cell area after routing, hold cells
     - 1,617,761 um2, 1.14%
     - 1,494,795 um2, 1.99%
     - 1,494,997 um2, 2.00%
   * - final cells over the core (``utilisation_pct``)
     - 61.6%
     - 58.7%
     - 58.7%
   * - cells added and resized by the ECO
     - 42 and 4
     -
     - 25 and 5, 0.03% of 91,957 instances
   * - power on the workload, typical corner
     - 63.5 mW (clock 15.4, SRAMs 12.3)
     - 42.3 mW (clock 10.9, SRAMs 12.3)
     - 42.3 mW
   * - static IR drop, worst rail
     - 1.14 mV, 0.095%
     - 0.95 mV, 0.079%
     - 0.95 mV, 0.079%
   * - port skew, slow, ``clk_pix`` and ``clk_rpt``
     - 0.076 and 0.013 ns
     - 0.157 and 0.016 ns
     - 0.157 and 0.016 ns
   * - coverage, lines and branches
     - 97.5% and 96.1%
     - 97.5% and 95.8%
     - the same
   * - mutants caught
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The power fell by a third, most of it in the registers' own clock pins, which the gates hold still between loads
(sequential power 34.3 to 17.9 mW). The clock tree grew from 2,636 to 5,544 buffers, since each gate's branch is
built and balanced against the free ones, and its insertion delay by about 0.3 ns. The mutant figures count the
sweep-time testbench. By the design's own testbench alone, as at a release under ``--release``, they are 27 of 30
(90.0%) and 19 of 20. The survivors are 0 and 2 of the full draw and 98 of the control draw (``runs/mutants_gating.rst``).

Extra DRC rule sets
-------------------

The whole runs leave out the kit's extra rule sets. ``make signoff-drc-extra`` ran the main and extra sets alone on each
GDS (run drc-extra-1.1). The two ran side by side, and beside the whole runs for part of the time:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 5157 s      (base GDS, no marker)
    PASS  drc          3 of 3 items passed, 5089 s      (ECO GDS, no marker)

The density rules were not run.

Not run
-------

* The kit's density rules.
* The SRAM macros are black boxes to DRC and LVS.
* Power rests on a run without cell delays, so glitch power is left out, and the drop is static with the TopMetal2
  pins as ideal sources.
* In ``rtl``, 62 of 37,822 compare points rest on 20,000 random cycles instead of a proof.
