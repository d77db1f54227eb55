Area recovery
=============

Release 1.0 started at 56.34% utilization in the outline fixed at RTL freeze, against the specification's 52%. The
floorplan check counts the standard cells of the scan netlist on the floorplan database plus the macros, over the
core of 4,245,563 um2, so 52.5% allows 1,232,000 um2 of cells and 52% allows 1,210,800. Release 1.0 had 1,394,940.
Each attempt below was judged at synthesis, at the floorplan check and at global routing before the next one.

Where the area was
------------------

The synthesis report of release 1.0 held 11,851 flops (580,700 um2 before the scan swap), 13,507 ``a22oi_1`` and
11,900 ``inv_1``, and 3,480 ``mux4_1``. The kit has no flop with an enable, so every register that holds its value
took an and-or-invert select with an inverter in front of each bit (16.3 um2), and every list entry bit a placed
four-way multiplexer (38.1 um2) whose first input was the hold. About 5,900 flops had a plain enable and the 3,700
list entry bits had the hold leg.

Attempt 1: group clock gates
----------------------------

Register groups that load on one condition were put behind clock gates of their own (the specification's
"Clocks and resets"), in two steps: the units outside the lists (70 gates, commit 9619e70, run gate-units), then
the lists (173 gates, commit cb860d9, run gate-lists). An entry gate opens when its entry shifts or loads, so an
entry's select lost its hold input and became a one-hot and-or of its three sources, about 20 um2 a bit. Each unit
was proved equal to its RTL before the change, with the gates taken as enables, and all twelve testbench runs passed
unchanged. The changed part of the specification was reviewed first (design review R31 to R34).

By unit, from ``make unit-sizes`` (units kept apart, default synthesis effort), standard cells without macros:

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells before
     - logic cells after
     - area before (um2)
     - area after (um2)
   * - 45 and 135 degree lists
     - 12,064 and 11,916
     - 13,192 and 12,502
     - 195,697 and 194,178
     - 178,293 and 174,584
   * - 0 degree list
     - 5,753
     - 6,068
     - 127,939
     - 112,220
   * - 90 degree list
     - 5,396
     - 6,048
     - 122,857
     - 105,870
   * - contour chainer
     - 9,698
     - 7,491
     - 177,315
     - 156,512
   * - edge extractor
     - 6,243
     - 5,525
     - 110,728
     - 103,573
   * - sweep control
     - 4,819
     - 3,914
     - 78,815
     - 68,608
   * - pixel input
     - 2,579
     - 1,520
     - 57,893
     - 47,721
   * - rule check
     - 3,282
     - 2,561
     - 52,968
     - 45,693
   * - defect FIFO and report port
     - 2,672
     - 1,205
     - 55,602
     - 40,164
   * - segment store
     - 1,735
     - 1,494
     - 41,276
     - 38,876

The lists gained logic cells, since the placed multiplexer became two cells a bit, and lost area.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis area with macros (um2)
     - starting utilization
     - setup WNS at global routing (ns)
     - clock buffers after the tree
   * - release-1.0
     - 2,219,291
     - 56.34%
     - +0.334
     - 2,601 and 35
   * - gate-units
     - 2,146,534
     - 54.62%
     - +0.622
     - 3,665 and 86
   * - gate-lists
     - 2,075,793
     - 52.96%
     - +0.417
     - 5,491 and 66

The gates doubled the clock buffers of ``clk_pix``, since each gate's branch is built and balanced against the free
branches, and the tree's insertion delay rose from about 2.27 ns to 2.65 ns at the slow corner. The tree still met
its bound (skew 128 ps by the tree builder). Gating alone stopped at 52.96%, as the review had feared (R31).

The first mutant run after the change caught 23 of 30. The event queue, the rule check's slots and the FIFO words
were unpacked arrays written word by word on gated clocks. They became memories with several write clocks, which the
mutant check's prover cannot model, so no survivor was tried for equivalence. Packed, they gave 27 of 30 and 19 of
20 (run mutants-gated).

Attempt 2: synthesis effort
---------------------------

Only the pair and insert paths of the lists are near the period, so synthesis was given more effort instead of
the default. On the gated RTL, high effort gave 2,067,102 um2, high effort with four seeds 2,061,860 (0.03 ns by
the estimate), and the highest effort 2,066,596 for a slack of 0.009 ns (run synthesis-effort). A goal of area on
the whole design gave the default netlist back unchanged. High effort with four seeds went into the flow (commit
1c51b0f): 52.63% at the floorplan check (run effort-4), +0.363 ns at global routing.

The routed layout of that netlist, with sign-off's timing checks alone (run effort-4-timing), met setup by 0.754 ns
and hold by 0.013 ns, the latter a removal check at the report reset's synchronizer. The clock of the report side
now runs through two gates, and its tree is 0.24 ns deeper at the fast corner. The flow's constraints take hold
checks off the reset ports, so the hold stage after routing now repairs the two sign-off modes (commit 23e9c75).

Attempt 3: the diagonal lists
-----------------------------

After the gates, the two diagonal lists were still 175,000 um2 each against 106,000 and 112,000 for the others. A
unit synthesis put about 31,000 um2 of each in the per-entry due and compare logic, 27,000 to 30,000 in the four
neighbour reads and 15,000 in the four copies of the distance, overlap and pair logic. Four rewrites kept every
output exactly and were proved per list against the RTL before them (commit e81ab15, run diagonal-narrow):

.. list-table::
   :header-rows: 1

   * - change
     - 45 degree list (um2)
     - 135 degree list (um2)
   * - the two left reads are neighbours, one even and one odd, so each is selected among half the entries
     - -3,461
     - -3,764
   * - ``lower`` taken from the floor compare that the near test already makes
     - -697
     - -869
   * - both candidate pairs formed, so that looking past a neighbour only chooses
     - -812
     - -740
   * - one select picks the lane and the slot of a pair write
     - -429
     - -311

Each figure is a mean over eight seeds of the list alone, since one draw moves a list by 1,000 to 2,000 um2. One
subtraction per entry in place of the compare and the two equalities came out 2,000 to 2,700 um2 larger and was
dropped, and sharing the right reads too cost the pair path 0.03 to 0.12 ns.

With all three attempts the flat synthesis is 2,050,516 um2 with the macros (0.03 ns by the estimate), and the
floorplan check passes:

.. code-block:: text

    PASS utilization: 52.36% (cells 1226133 um2, macros 996881 um2, core 2605.9 x 1629.2 um), target 52%

Global routing met setup by 0.595 ns and hold by 0.088 ns at the fast corner. The release record has the signed-off
figures.

Before the release the whole sign-off ran on the layout of attempt 2 with the new hold stage (run preview-1.1, commit
23e9c75): both levels passed every check but ``record``, which fails by design in a run without ``--record`` after a
design change. Hold came to 0.096 ns at the fast corner in the base and 0.076 ns in the ECO, and the power on the
workload to 41.6 mW.
