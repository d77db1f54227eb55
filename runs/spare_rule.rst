Spare rule
==========

The metal revision of release 1.3 missed the 1.2 ns transition limit on 22 pins, every one on a logic output or a
flop's ``Q`` that drove from one group to another, or on a base net that the change extended by 1,170 um. The ``inv_2``
repeaters that crossed 521 to 564 um all met it. We set the rule again from how far each kind drives, measured on
the routed base in sign-off's own extraction.

Wire per micron
---------------

Run spare-reach-1.3 rebuilt the base of release 1.3 (commit d8463f7, which changes no design or flow file since
2c80bbc) and ran ``make spare-reach`` on its routed DEF and sign-off's slow-corner extraction:

.. code-block:: text

    1237 routed nets over 500 um
    capacitance fF/um: mean 0.160, median 0.155, 90th percentile 0.209
    resistance ohm/um: mean 0.96, median 0.87, 90th percentile 1.40
    reach at the 90th percentile, 0.33 ns in, 20 fF of pins:
    kind           1.2 ns    1.0 ns
    nor2_1         350 um    270 um
    xor2_1         340 um    260 um
    a21oi_1        340 um    260 um
    nand2_1        530 um    420 um
    inv_1          800 um    650 um
    mux2_1         790 um    640 um
    sdfrbpq_1      790 um    640 um
    buf_4         1700 um   1520 um

The flow's own extraction of the same layout gives 0.142 fF/um and 0.49 ohm/um (means), so sign-off sees 12% more
capacitance and about twice the resistance, vias included. Against release 1.3's metal revision the figures hold:
its NAND over 546 um reached 1.23 ns (reach 530 um), its NOR over 516 um 1.33 ns (350 um), its multiplexer over
1,054 um 1.35 ns (790 um). The XOR used as a buffer over 529 um reached 1.21 ns, less than the 340 um predicts, so the
figures err on the safe side there. Beyond 1,000 um the wire's resistance binds the X4 buffer before its drive does.

Pitch
-----

With only the buffers leaving a group, the pitch is bound by how far a buffer reaches to the far end of a neighbour,
round the macros. We leave 0.2 ns of the limit for coupling and a second load, so the join must stay within 1,520 um.
The floorplan stage alone, at several pitches (commit 6131806 with the pitch changed):

.. list-table::
   :header-rows: 1

   * - pitch (um)
     - groups
     - farthest row point (um)
     - longest join (um)
     - spare area (um2)
     - starting utilization
   * - 380
     - 34
     - 360
     - 1,324
     - 9,500
     - 52.62%
   * - 400
     - 31
     - 360
     - 1,284
     - 8,662
     - 52.60%
   * - 420
     - 26
     - 420
     - 1,354
     - 7,265
     - 52.56%
   * - 450
     - 26
     - 420
     - 1,924
     - 7,265
     - 52.56%
   * - 500
     - 24
     - 450
     - 1,924
     - 6,706
     - 52.55%

At 450 um the neighbours across the segment bank row take the way round the banks' east end, and the join passes
what a buffer drives. The trial below took 400 um. Once the narrower extractor and chainer had given back 9,362 um2
of the scan netlist (area record), the floorplan stage of the merged RTL gave:

.. list-table::
   :header-rows: 1

   * - pitch (um)
     - groups
     - farthest row point (um)
     - longest join (um)
     - starting utilization
   * - 330
     - 39
     - 340
     - 1,274
     - 52.43%
   * - 340 to 380
     - 34
     - 360
     - 1,274 to 1,324
     - 52.40%
   * - 400
     - 31
     - 360
     - 1,284
     - 52.38%

We took 380 um: 34 groups, 9,500 um2, 52.40%, which leaves about 4,000 um2 under 52.5% for the draw of a later
synthesis, since one draw moves the netlist by 1,000 to 2,000 um2. The three groups over release 1.3's count of 31
went to the extractor band and the list band.

Trial
-----

Run spare-trial-1 took the rule through the flow to GDS with the present RTL (commit 6131806). The chain stitcher put
each group's nearest design flop at most 61 um from its second flop. Global routing met setup by 0.312 ns and hold
by 0.094 ns at the fast corner, and the final layout met setup by 0.485 ns and hold by 0.080 ns (release 1.3's base,
rebuilt: 0.524 and 0.095 ns), with 0 routing markers. The starting utilization of 52.60% fails the floorplan check
until area is recovered.

The floorplan check's new items were seen failing on a copy of the trial's placed DEF with two groups moved and a
spare flop moved 400 um from its successor, and on the trial with a join limit of 1,000 um:

.. code-block:: text

    FAIL spare_reach: farthest row point 550 um from a group round the macros, reach 360 um
    FAIL spare_hops: longest scan hop from a spare flop 374 um (limit 80 um) {spare_05_flop1 is followed by ...}
    FAIL spare_joins: longest join to a neighbouring group 1284 um round the macros, strong drivers reach 1000 um

Scan hops
---------

The limit on a spare flop's scan hop was first 80 um, from the 61 um of the trial. On the merged RTL the stitcher
found successors up to 83 um away, and the floorplan check failed (run preview-1.4):

.. code-block:: text

    FAIL spare_hops: longest scan hop from a spare flop 82 um (limit 80 um) {spare_05_flop1 is followed by
      u_passthrough_pipe.out_data\[97\]$_DFF_P_ 82 um away} {spare_25_flop1 is followed by ...}

The limit had no reason beyond the first trial, so it now follows from the flop's drive: a hop of 100 um is 21 fF, a
ninth of the 0.19 pF that an ``sdfrbpq_1`` drives within 1.2 ns, and leaves the rest for the wire that a change gives
its output.
