Second review of the plan
=========================

A second reading of the plan gave six cases (design review R15 to R20). Each became a directed test, and each ran on
the design as frozen (commit 444d5b7) and again after the RTL change that two of them called for (commit c3aa010).
The testbench runs were in the simulator, the expected records from the reference model.

.. list-table::
   :header-rows: 1

   * - case
     - test
     - frozen RTL
     - after the change
   * - R15, short edge under a long one
     - ``review_edges``
     - pass
     - pass
   * - R16, facing chamfers on no common line
     - ``review_chamfer``
     - fail, 0 of 2 gaps
     - fail, 0 of 2 gaps (listed)
   * - R17, row of 102 pads across a band edge
     - ``review_pads``
     - fail, carry flag
     - pass, 34 pads measured and the rest flagged by the lists
   * - R18, 300 edges a line
     - ``review_conductors``
     - fail, carry flag
     - pass, two bands flagged at their segment limit
   * - R19, rule change inside a band
     - ``review_frames``
     - pass
     - pass
   * - R20, idle pause during a held sweep
     - ``review_stall``
     - fail, overrun, 54 of 64 traces lost
     - pass

Cause and fix
-------------

* Eight carry slots a strip served conductors at a 64-pixel pitch, while a 24-entry list holds edges down to about
  23 pixels apart. The ``frames`` case had raised the carry flag all along. The carry region now holds one slot for
  each list entry (8 x 24 words of each pair), so it cannot overflow, and a band holds 832 segments instead of 960.
  The flag cause is reserved.
* An idle close was due after 8,720 cycles without a beat, even while the other pair was still being swept under
  back-pressure. Closing the band forced an overrun of that sweep. The close now waits for ``sweep_busy`` to fall,
  and a beat restarts the count.
* R16 is not fixed. A diagonal pair is found only while both segments are in a list, which needs a common line, and
  the diagonal lists carry nothing between bands. A fix would keep diagonal entries for 12 lines past their end,
  pair by overlap along the edge and carry them across bands, which takes a carry region for two more lists and a
  new pairing rule in the most timing-critical logic. It stands in ``signoff/pending`` as ``diagonal_facing``, and
  ``make known-misses`` runs its test.

Found on the way
----------------

* The row of pads meets the 24-entry lists next: 26 to 28 upright pad edges fall in each strip's window, and each
  pad leaves two one-pixel remnants in the 0 degree list, since its bottom corners are diagonal. 34 of 102 pads are
  measured, and the lines of the others are flagged (cause ``list``), which the requirements allow.
* At a band's end the flush closes every open contour, one a clock, ahead of the next line's events. With about 240
  open contours the queue fills and drops events at the new band's line 0 (cause ``events``). The model does not
  time the queue, so ``review_pads`` and ``review_conductors`` are inexact cases.
* With no carry flag left in the ``frames`` case, the mutant that counts every flag record for both frame parities
  survived, and the catch rate of the ``all`` draw fell from 26 to 25 of 30 (83.3%, bar 85%). The new case
  ``frame_numbers`` (nine frames up to frame 8, bands flagged by the group limit inside frames 6 and 7, a flag record
  held across a frame change) catches it, the base-frame bit 3 mutant and one control mutant: 27 of 30 and 18 of 20
  (commit 305467e).
