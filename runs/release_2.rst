Second release run, both revisions
==================================

Run release-2 rebuilt both revisions from a clean checkout of commit c1b52cb with ``make -k -j2 signoff
SIGNOFF_FLAGS=--record``: synthesis, layout to GDS, the ECO on the routed base, the project's own checks, and the
sign-off command whole on each. Both gave SIGNOFF PASS, and the figures went to ``runs/signoff.csv``. The kit's extra
DRC rule sets were left out of both whole runs (see below).

.. code-block:: text

    SIGNOFF PASS width_gap_checker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` reads the specification's limits from outside the checkout and is not applicable in a clean clone; the
project's copy of the limits is the one that the configuration includes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, slow corner (func / shift)
     - 0.835 / 6.377 ns
     - 0.835 / 6.377 ns
   * - hold slack, fast corner (func / shift)
     - 0.0076 / 0.0076 ns at 40 ps
     - 0.072 / 0.072 ns at 60 ps
   * - hold slack, slow corner
     - 0.108 ns
     - 0.210 ns
   * - cells added and resized
     -
     - 191 and 34, 0.29% of 78,739
   * - hold cells, share of cell area
     - 1,168, 1.05%
     - 1,359, 1.14%
   * - cell area, utilization of the core
     - 1,410,845 um2, 56.7%
     - 1,412,291 um2, 56.7%
   * - power on the workload
     - 62.9 mW
     - 62.9 mW
   * - static drop, worst rail
     - 1.03 mV, 0.086%
     - 1.03 mV, 0.086%
   * - clock skew (sign-off), port skew
     - 0.190 ns, 0.104 ns
     - 0.190 ns, 0.104 ns
   * - logic cells, registers
     - 52,590, 11,231
     - 52,590, 11,231
   * - mutants caught (all / control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - line and branch coverage
     - 97.5%, 95.8%
     - 97.5%, 95.8%

The base's worst hold end is segment bank 3's data input ``A_DIN[63]`` at the fast corner. The ECO's repairs at
60 ps lift it with the rest.

The project's own checks on the routed base:

.. code-block:: text

    PASS hold_buffers: 1168 hold cells, 14760 of 1410845 um2 of cell area, 1.05% (limit 8%)
    PASS clk_pix/slow: 11086 registers, insertion delay 1.560 to 1.805 ns (mean 1.701), skew 0.246 ns
    PASS clk_rpt/slow: 153 registers, insertion delay 0.943 to 0.971 ns (mean 0.965), skew 0.028 ns
    PASS bank0/slow: macro clock at 1.605 ns, 63 capture flops -0.010 to +0.015 ns from it (limit 0.05)
    PASS bank1/slow: macro clock at 1.779 ns, 63 capture flops -0.013 to -0.003 ns from it (limit 0.05)
    PASS bank2/slow: macro clock at 1.739 ns, 63 capture flops +0.001 to +0.011 ns from it (limit 0.05)
    PASS bank3/slow: macro clock at 1.711 ns, 63 capture flops +0.010 to +0.023 ns from it (limit 0.05)
    PASS clk_pix/fast: 11086 registers, insertion delay 0.716 to 0.791 ns (mean 0.761), skew 0.075 ns

The scan shift run flushed all nine chains of both final netlists, and the four-state run found no control output
unknown after reset.

Failures on the way
-------------------

Two rehearsals failed before this run: release-2a from commit 580b91a and release-2b from commit f2ccc72.

.. list-table::
   :header-rows: 1

   * - run
     - failed
     - cause
     - fix
   * - release-2a
     - clock check: bank 1's flops +0.026 to +0.060 ns from the macro (limit 0.05)
     - the tree's skew bound of 0.15 ns left room for it; the tree step's estimate showed the same spread
     - bound of 0.10 ns (commit f2ccc72): tree skew 90 to 56 ps, banks within 0.031 ns
   * - release-2a
     - ``rtl``: 8 of 11,248 registers unmatched
     - the unpacked first-pixel arrays are named ``lane_first[l][b]`` by synthesis and flat by the RTL reader,
       and bits 0 and 1 could not be paired by behaviour either; the equivalence checker proved the netlist equal
     - packed arrays (commit ff8af55), ``rtl`` 7 of 7
   * - release-2b
     - ``electrical``: one pin at 1.323 ns (limit 1.2)
     - 325 um of Metal5 on an and-or-invert; the platform's Metal5 capacitance (0.086 fF/um) is a third to two
       thirds of what extraction finds here
     - Metal5 at 0.2 fF/um in the estimates, and the repair at global routing keeps 20% in hand (commit cb6ddd3)

What was not run or not judged
------------------------------

* The kit's extra DRC rule sets (the second deck with its latch-up and well tables) are left out of both whole runs
  with ``extra_rules = false``, as the command itself does at a release of over 10,000 cells, since on the first
  routed base they took 20 to 81 minutes a set and one set had not ended after 100 minutes. ``make signoff-drc-extra``
  ran the main and extra sets on both GDS of this run afterwards (run drc-extra-2). Both passed:

  .. code-block:: text

      PASS  drc          3 of 3 items passed, 6639 s      (base GDS)
      PASS  drc          3 of 3 items passed, 6586 s      (ECO GDS)

  The slowest set, 179 rules of the well, buried-layer and active tables that the kit runs flat on one thread, took
  6,020 s, and the latch-up set 3,970 s. The density rules were not run.
* The SRAM macros are black boxes to DRC and LVS.
* Power rests on a run without cell delays, so glitch power is left out. The drop is static with the TopMetal2 pins
  as ideal sources.
* In ``rtl``, 57 of 35,962 compare points rest on 20,000 random cycles instead of a proof.
* Three mutants of the ``all`` draw and two of the control draw survive (the run record of the second review gives
  their reasons).
