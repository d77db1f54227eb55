Diagonal pairing
================

Design review R16 had left two faults of the diagonal lists open. Two short 45 or 135 degree edges that face each
other on no common line (chamfered pad corners 9.9 pixels apart under a 12-pixel rule) were neither measured nor
flagged, and two diagonal edges that share lines but face each other only in part were measured at the distance
between their lines. Both come from one cause: a diagonal pair was found only while both segments were in a list on
the same line. The fix was worked out in the specification and the model first, reviewed on its own, and then built.

Attempts in the model
---------------------

Each attempt was judged on the model's records for every test case against those of the RTL as it stood, and on the
list and carry-slot peaks.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - attempt
     - rule
     - result
   * - 1
     - Diagonal entries linger 11 lines past their upper end and pair only where the edges overlap along their
       direction. Each diagonal segment ending on line 5 or below is written through to shared carry slots as it is
       read.
     - ``review_chamfer`` found both gaps (9.94 and 10.0 pixels). ``geometry`` lost widths of 5.9 pixels on its
       diagonal traces: an edge split at a 32-pixel bin left its lingering first piece between the new piece and
       its partner, which blocked the pair. ``workload`` filled the 24 shared carry slots in two bands, because
       every piece and every segment of one line was carried.
   * - 2
     - As 1, and a segment that continues an entry of the same edge (same polarity and parity, key within 4
       sixteenths, abutting lines) replaces it. The lists write their entries to the shared slots when the pass
       reaches line 5, so only merged entries are carried.
     - ``geometry`` measured every trace again. ``workload`` still needed more than 24 shared slots in two bands
       (class 1 and class 3 lists held 17 and 16 entries).
   * - 3
     - As 2, after the review (R21 to R30): a 12-line linger, carry from line 4, each diagonal list with its own
       ``LIST_ENTRIES`` slots a strip, one neighbour looked past at an insert, a 48-pixel strip margin for
       diagonal segments, and the write of the slots at line 2 (segments of one line can follow those that close one
       line higher).
     - Every case is exact where it was. The carry cannot overflow. ``frames`` reaches 24 entries in its 135 degree
       list without dropping one, from the corner pieces of ten bars.
   * - 3, RTL
     - The lists and the engine as specified, with the pair compare one cycle after the operation.
     - Every bench run passes, the new review cases included. Random item streams into one list matched the model
       (about 40,000 items). Synthesis: 71,203 cells and 11,851 registers, against 56,076 and 11,231 before.
   * - 3, layout
     - The same, at the outline fixed at RTL freeze.
     - Starting utilization 56.34% (cells 1,394,940 um2). Global routing left 50 tracks of overflow on 50 gcell
       edges, in the list columns near x = 1,040 um, and detailed routing ended with no marker. The flow's
       extraction gives setup +0.569 ns at the slow corner.

Capacity
--------

Lingering keeps an entry for up to 12 more lines, so every true end of an edge (a pad corner, a chamfer, a trace end)
holds a list entry for longer. A 45 degree bus of 6-pixel traces fits the 24-entry lists at a 38-pixel pitch (peak
24, nothing dropped) and overflows at 32 pixels, where all three bands are flagged (``review_diagonal_bus``). The diagonal carry region
takes 384 addresses of each pair, so a band holds 448 segments at 24 entries where it held 832.

Area
----

One diagonal list synthesizes to about twice the cells of the 90 degree list (``make unit-sizes``):

.. list-table::
   :header-rows: 1

   * - list
     - cells
     - logic cells
     - registers
   * - 90 degree
     - 6,151
     - 5,396
     - 1,072
   * - 0 degree
     - 6,254
     - 5,753
     - 1,180
   * - 45 degree and 135 degree, each
     - 12,461 and 12,688
     - 11,916 and 12,064
     - 1,273

Of the 6,500 cells that a diagonal list gained, the key compare of the continuation takes about 2,000, the four
overlap compares 1,500, the second neighbour on each side 1,200 and the linger compare 400; the rest is the seven more
bits an entry and the dump. The design no longer fits the 52% starting utilization of the frozen outline, and the
pending list carries the miss.

What was not done
-----------------

* A pair with two non-overlapping entries between its edges is made only when one of them retires, and is lost if
  they outlive it. The specification states it.
* Corner-to-corner spacing is measured by no list (R24).
