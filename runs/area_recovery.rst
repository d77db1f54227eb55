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

Attempt 4: narrower extractor and chainer
-----------------------------------------

Release 1.3 starts at 52.48% with its 15 spare groups (3,484 um2), which leaves about 1,000 um2 below the 52.5% that
the outline allows. A denser spare rule needs some 4,000 to 8,000 um2 more, so we looked for registers that hold
more than their values need. Each register costs a 49 um2 flop before the scan swap, and the extractor and
chainer held several such fields: values carried down a pipeline that a later stage can find again,
bits that are always 0, and copies of a field that another register of the same stage already holds. Five changes
took out 192 registers. Each kept every output of its unit, cycle by cycle, and was proved against the unit at the
commit before it with ``make unit-equivalence`` (*Tools*, section *Unit proofs*), which compares the SRAM pins as
ports.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - registers
     - unit area change (um2)
   * - 907a1e4
     - the extractor's slot loads the odd beat's word from buffer 0's address register and its threshold and
       processed flag from the line registers, which still hold them one cycle later, in place of a pair stage
     - -18
     - -886
   * - b64cefc
     - one group number for both extractor lanes in the lane and word stages, and the first-group flag found from
       the class stage's group number
     - -22
     - -314
   * - cbfe905
     - the pixel class found ahead of the gradient stage register, which held both 11-bit gradients of each unit
       for a class stage that read only the class
     - -80
     - -2,985
   * - 4b75e7f
     - the crossing key found in the chainer's combine stage in place of the read stage, so that the data and
       combine stages no longer carry it, and bits 63 and 6:0 of the segment word register tied to 0
     - -40
     - -1,482
   * - 0b94081
     - the chainer's read, data, combine and decide stages keep 21 payload bits, and take x16[15:9] and the
       polarity from the operation's address, which for an event holds exactly these
     - -32
     - -2,273

The unit figures come from ``make unit-sizes`` after each commit. Its draw moves a unit by a few hundred um2 between
runs of the same RTL (the extractor came out at 399,331 to 399,746 um2 with the macros), which is why the second
row gained less than its registers. By unit, standard cells without macros (runs area-start and area-end):

.. list-table::
   :header-rows: 1

   * - unit
     - registers before
     - registers after
     - area before (um2)
     - area after (um2)
   * - edge extractor
     - 1,244
     - 1,124
     - 103,676
     - 99,126
   * - contour chainer
     - 2,106
     - 2,034
     - 155,932
     - 152,339

The flat synthesis (``make synth``) fell from 2,051,336 to 2,044,756 um2 with the macros, 6,580 um2, and from 11,888
to 11,696 registers. The clock is still met by the estimate, with 0.02 ns against 0.010 ns before, and the latest
path stays in a list. The class now follows the Sobel sums in the same cycle, and a timing report of the units kept
apart puts that path among the longest of the design, so the extractor is the first place to look if setup
tightens after routing. A flat synthesis after the three extractor commits alone (run area-extractor) came out at
2,052,406 um2 with
120 fewer registers: the four draws of the high-effort synthesis moved the lists by more than the extractor gained,
so only the unit figures tell the gain of each step.

The floorplan check of the final netlist passes:

.. code-block:: text

    PASS utilization: 52.25% (cells 1221603 um2, macros 996881 um2, core 2605.9 x 1629.2 um), target 52%

The starting utilization falls from 52.48% (release-1.3, cells 1,230,965 um2) to 52.25%, spare groups included,
which leaves 10,397 um2 below 52.5%. The floorplan check gains more than the flat synthesis, since each register
that goes takes its scan flop with it.

Two further changes were dropped:

* The class stage keeps the down and across distances of every pixel, though an event divides by only one of them.
  Keeping one (except for pixel 3, whose data an empty lane sends) would save 32 registers, but its proof ended
  ``INCONCLUSIVE`` after 971 s at two reset cycles and was not retried, so the change is out.
* The chainer's decide stage holds the key of the entry as read and of the last write-back (32 registers), which are
  functions of the contours beside them. Finding them in the decide stage would put the key's multiplication in
  series with the drift compare that decides a crossing, so it was not tried.

The proofs, the function run and the extra runs were these (run area-end at 0b94081):

* Each change: ``EQUIVALENT`` in mode ``replace`` against the unit before it and against its own netlist. The
  payload change needed the reset held for five clocks (``UNIT_RESET_CYCLES=5``), until the chainer's pipeline had
  filled. A copy of the chainer that took x16[14:8] from the address in place of x16[15:9] failed its proof in
  27 s (``NOT-EQUIVALENT (exit 1)``, first difference at ``segment_word[33]``).
* ``signoff run signoff/width_gap_checker.toml --only lock,design,bench,coverage,mutants``: all five passed. The twelve
  bench runs passed, coverage stays 97.5% of lines and 95.8% of branches, and the mutants 90.0% of the full draw and
  95.0% of the control draw by the design's own testbench, with the same three survivors as at release 1.2 (the
  full draw now numbers the rewind one 1, and redrew 6 and 19 by rule).
* ``make sweep-time``: the twelve cases pass, least slack 96 cycles (``fine_pitch_strips``), as before.
* ``make random-start``: seeds 1, 2, 3, 4 and 11 pass, with no failed assertion.

Routing, the ECO and metal revisions, the gate-level runs and the whole sign-off were not run on this RTL. The
line-length patch, which also changes the chainer, still applies to it (``git apply --check``), but the patched
RTL was neither simulated nor proved.
