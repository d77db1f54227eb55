Routed base revision
====================

The release run (run release-1, commit b49b27b, then 1e16b8a for the sign-off settings) rebuilt the base from a clean
checkout through synthesis, placement, clock trees, routing and the GDS merge, then ran the sign-off command whole.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - hold WNS slow
     - hold WNS fast
     - other
   * - clock tree, before repair
     - 0.406
     - -0.704 (TNS -142.1)
     - -0.327 (TNS -56.6)
     - scan_en tree fanout 8
   * - clock tree, after repair
     - 0.802
     - 0.125
     - 0.100
     - area 2,396,290 um2, 56%
   * - global route
     - 0.797
     - 0.165
     - 0.091
     - overflow 0; tightest gcell at 81%
   * - detailed route and fill
     - 0.813
     - 0.024
     - 0.039
     - 0 markers, 0 antenna violations

Slack is the flow's own estimate in ns, with its extraction. The clock check of the routed layout gives:

.. code-block:: text

    PASS clk_pix/slow: 11041 registers, insertion delay 1.559 to 1.741 ns (mean 1.650), skew 0.182 ns
    PASS clk_rpt/slow: 153 registers, insertion delay 0.954 to 0.978 ns (mean 0.972), skew 0.025 ns
    PASS clk_pix/fast: 11041 registers, insertion delay 0.709 to 0.778 ns (mean 0.748), skew 0.069 ns
    PASS clk_rpt/fast: 153 registers, insertion delay 0.416 to 0.429 ns (mean 0.426), skew 0.013 ns
    PASS hold_buffers: 1245 hold cells, 15348 of 1405267 um2 of cell area, 1.09% (limit 8%)

Global routing first overflowed 2,851 tracks on 2,358 gcell edges and cleared them in its own iterations, so no
layer adjustment was needed. Metal3 carries the most (31% of its tracks).

Sign-off
--------

The whole run passed every check that had finished when this record was written. The crossings and structure
checks failed first on five unlisted crossings and the unread ``pix_tlast``; with those listed in the configuration
(commit 1e16b8a) both passed on the same layout (7 of 7 and 5 of 5). DRC, with the kit's extra rule sets, was still
running after 70 minutes: its well and latch-up sets (NW, PWB, LU) are the slow ones, and on an earlier layout they had
not ended after two hours. The parts that had finished (extra rule sets 1, 2, 3 and 5, and the well table) reported no
violation, while the main deck's back end and extra sets 0 and 4 were still running. DRC is therefore open,
not passed.

.. code-block:: text

    PASS  design       14 of 14      PASS  slack        42 of 42
    PASS  size         2 of 2        PASS  clocks       16 of 16
    PASS  bench        16 of 16      PASS  constrained  19 of 19
    PASS  placement    3 of 3        PASS  exceptions   3 of 3
    PASS  grid         7 of 7        PASS  sdc          23 of 23
    PASS  antenna      1 of 1        PASS  mutants      2 of 2
    PASS  parasitics   3 of 3        PASS  power        4 of 4
    PASS  electrical   19 of 19      PASS  ir           2 of 2
    PASS  equiv        6 of 6        PASS  routing      6 of 6
    PASS  corners      12 of 12      PASS  rtl          7 of 7
    PASS  macros       11 of 11      PASS  lvs          11 of 11
    PASS  coverage     3 of 3        PASS  gatesim      24 of 24

Sign-off's timing at each mode and corner, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - 0.824
     - 0.115
   * - func
     - typical
     - 2.384
     - 0.094
   * - func
     - fast
     - 2.960
     - 0.068
   * - shift
     - slow
     - 6.568
     - 0.115
   * - shift
     - fast
     - 7.671
     - 0.068

Power on the workload is 61.8 mW, and the worst static drop 1.08 mV (0.09%) with the TopMetal2 pins as ideal sources.

Decisions on the way
--------------------

* Wires on Metal1 between the dense pins of the scan flops and 4:1 muxes left about 1,000 spacing markers that no
  round of the router could move, so signal routing starts on Metal2 and Metal1 only reaches the pins.
* Line buffer 1 and bank 0 first abutted on their pinless edges. The DRC deck found their Metal2 shapes 0.05 um apart
  (M2.b asks 0.21 um) and their n-wells closer than NW.b1's 1.8 um (1,292 and 258 markers), so the bank row now
  starts on the first cell row at least 1.8 um higher, a gap of about 5.2 um.
* At the tool's shortest buffer spacing of 150 um the trunks to the far corners took 37 levels and 4.5 ns of insertion
  delay. With buffers up to 1 mm apart they took 11 levels and 1.9 ns.
