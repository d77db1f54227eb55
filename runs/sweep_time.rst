Sweep time on dense fine-pitch traces
=====================================

Two inputs of 48 lines with one rule, built while looking for the slow-sweep mutant of the release-1.1 draw, leave
their last records after the sweep-time bound of the specification's Throughput section. They are now cases of the
sweep-time testbench, written by ``tests/sweep_time_cases.py`` into ``tests/cases/sweep_time``:

* ``fine_pitch``: two groups of seven traces 2 pixels wide at a 4-pixel pitch, at x = 1,000 and 1,100.
* ``fine_pitch_bus``: two groups of six such traces at the same places, and a 135 degree bus of six traces 5 pixels
  wide with 5-pixel gaps from x = 1,200.

In both, a bar 5 pixels high in strip 7 fails the only rule (a 6-pixel width rule of the 0 degree class) once in each
band, so that each band's last record leaves at the end of its sweep. The two groups put most of their edges into
segments of one line, since a contour table entry serves one polarity in a 32-pixel bin, and these load the 90 degree
lists of strips 1 and 2 on every line.

Cases on the release-1.1 RTL
----------------------------

Run sweep-time-1.1: ``make sweep-time`` on the RTL of release 1.1 (the sources of commit daf4b96, with the cases and
the trace of this record). The two new cases fail; ``split_pairs`` passes as in release 1.1. The bound is
``1.25 S + 450`` cycles from the start of the second line after the band's last line.

.. code-block:: text

    case                       line   bound  measured   slack  run
    fine_pitch                   19    4758      4785     -27  LATE
    fine_pitch                   35    4773      4823     -50  LATE
    fine_pitch_bus               19    5246      5484    -238  LATE
    fine_pitch_bus               35    5416      5713    -297  LATE
    split_pairs                  19    5171      4780     391  pass
    split_pairs                  35    5186      4818     368  pass

The first record of these cases gave 28 and 50 cycles (``fine_pitch``) and 237 and 297 cycles (``fine_pitch_bus``);
the cases were rebuilt from their description, and the first figure of each differs by one cycle from that record.

The family
----------

Six cases were then added at the densest input of each kind that the specification handles without a flag
(``fine_pitch_strips``, ``fine_pitch_shared``, ``fine_pitch_buses``, ``fine_pitch_rows``, ``four_lists``,
``defect_records``), a case whose inserts arrive one a clock while their queue holds one item (``tooth_rows``), and
two cases that put every width and gap of the buses and of the four busy lists into records
(``fine_pitch_buses_records``, ``four_lists_records``). The generator's docstrings say what each holds. On the
release-1.1 RTL four of the new cases are late as well, ``fine_pitch_strips`` by up to 1,102 cycles.

Where the cycles went
---------------------

``make sweep-time SWEEP_STRIPS=--strips`` prints each strip's passes from a cycle trace beside their terms of ``S``.
Every late band loses its cycles in the backward passes of the loaded strips, and in those passes the 90 degree list
sat with an empty input queue for most of the time (release-1.1 RTL, first band, strip 2):

.. code-block:: text

    case               term  cycles  trace
    fine_pitch          596    1467  reads 712 rewinds 0/0/137/0 held 604 inserts 0/0/294/0 retires 0/0/270/0
                                     room_wait 0/0/60/0 empty 1465/1464/843/1464
    fine_pitch_bus      528    1698  reads 805 rewinds 0/0/113/39 held 727 inserts 0/0/260/99 retires 0/0/240/83
                                     room_wait 0/0/60/35 empty 1696/1695/1138/1449
    fine_pitch_strips   280     727  reads 410 rewinds 0/0/51/0 held 252 inserts 0/0/136/0 retires 0/0/120/0

The lists are 0, 45, 90 and 135 degrees. No cycle went to the rule check's arbiter (``arbiter_wait`` 0), to the
defect FIFO (``fifo_wait`` 0) or to carry writes, and the waits for measurement room are small. The reads deliver two
words a clock and a list takes at most one, so the 90 degree list's input queue of two fills, and the next word for it
rewinds the reads. The reads were then held (``held``) until that queue was empty, and only then started again, so
the list stood idle for the five cycles of read latency after every rewind, and the 135 degree list, whose words
came in the same reads, stood with it. ``S`` counts the busiest list's two cycles a segment and assumes the lists work
side by side. The specification states no hold, and nothing in the architecture needs it, since the dropped word is
always the oldest one in flight.

Attempts
--------

1. The reads no longer wait after a rewind, except after a DUMP token, whose carry must be written first. The lists
   no longer wait for each other, and every case but ``fine_pitch_strips`` passed. That case stayed 444 and 466
   cycles late: its loaded strips are bound by the reads, which go back over the dropped words at every restart
   (strip 2: 625 cycles for a term of 280, 530 read cycles with 81 rewinds).
2. With attempt 1, the reads were also stopped while a list of the pass had a full queue, to waste fewer reads.
   ``fine_pitch_strips`` became worse (697 cycles late), since the list then ran dry during each refill.
3. With attempt 1, the 90 degree list's input queue holds a third item. The list keeps working longer into each
   restart and takes more words before the next one. Every case passes. The other lists keep queues of two, since
   their cases pass with margin and deeper queues on all three lists would cost, by estimate, about 0.5% of starting
   utilization. The floorplan check gave 52.39% (52.36% before).

Attempts 1 and 3 are in the RTL. In the same strips with both:

.. code-block:: text

    case               term  cycles  trace
    fine_pitch          596     808  reads 670 rewinds 0/0/126/0 held 0 inserts 0/0/294/0 retires 0/0/270/0
                                     room_wait 0/0/127/0 empty 806/805/117/805
    fine_pitch_bus      528    1034  reads 830 rewinds 0/0/117/41 held 33 inserts 0/0/260/99 retires 0/0/240/83
    fine_pitch_strips   280     530  reads 455 rewinds 0/0/62/0 held 0 inserts 0/0/136/0 retires 0/0/120/0
                                     room_wait 0/0/63/0 empty 528/527/211/527

A loaded strip still takes up to twice its term, since every restart costs the reads five cycles that ``S`` does not
count. The bound's factor and constant cover it on every case, and the least slack is 96 cycles
(``fine_pitch_strips``). The bound itself is unchanged.

Before and after
----------------

Runs sweep-time-1.1 (release-1.1 RTL) and sweep-time-fix (attempts 1 and 3), ``make sweep-time`` on every case:

.. list-table::
   :header-rows: 1

   * - case
     - line
     - bound
     - release 1.1
     - slack
     - now
     - slack
   * - ``defect_records``
     - 19
     - 6,777
     - 6,348
     - 429
     - 5,083
     - 1,694
   * - ``defect_records``
     - 35
     - 6,792
     - 6,387
     - 405
     - 5,120
     - 1,672
   * - ``fine_pitch``
     - 19
     - 4,758
     - 4,785
     - -27
     - 3,836
     - 922
   * - ``fine_pitch``
     - 35
     - 4,773
     - 4,823
     - -50
     - 3,873
     - 900
   * - ``fine_pitch_bus``
     - 19
     - 5,246
     - 5,484
     - -238
     - 4,512
     - 734
   * - ``fine_pitch_bus``
     - 35
     - 5,416
     - 5,713
     - -297
     - 4,680
     - 736
   * - ``fine_pitch_buses``
     - 19
     - 5,108
     - 5,248
     - -140
     - 4,524
     - 584
   * - ``fine_pitch_buses``
     - 35
     - 5,258
     - 5,487
     - -229
     - 4,718
     - 540
   * - ``fine_pitch_buses_records``
     - 19
     - 6,011
     - 5,249
     - 762
     - 4,543
     - 1,468
   * - ``fine_pitch_buses_records``
     - 35
     - 6,225
     - 5,487
     - 738
     - 4,732
     - 1,493
   * - ``fine_pitch_rows``
     - 19
     - 4,428
     - 4,116
     - 312
     - 3,547
     - 881
   * - ``fine_pitch_rows``
     - 35
     - 4,713
     - 4,473
     - 240
     - 3,855
     - 858
   * - ``fine_pitch_shared``
     - 19
     - 6,033
     - 6,349
     - -316
     - 5,083
     - 950
   * - ``fine_pitch_shared``
     - 35
     - 6,048
     - 6,387
     - -339
     - 5,119
     - 929
   * - ``fine_pitch_strips``
     - 19
     - 5,186
     - 6,265
     - -1,079
     - 5,070
     - 116
   * - ``fine_pitch_strips``
     - 35
     - 5,201
     - 6,303
     - -1,102
     - 5,105
     - 96
   * - ``four_lists``
     - 19
     - 5,153
     - 4,941
     - 212
     - 4,259
     - 894
   * - ``four_lists``
     - 35
     - 5,581
     - 5,514
     - 67
     - 4,704
     - 877
   * - ``four_lists_records``
     - 19
     - 5,787
     - 4,941
     - 846
     - 4,264
     - 1,523
   * - ``four_lists_records``
     - 35
     - 6,332
     - 5,514
     - 818
     - 4,705
     - 1,627
   * - ``split_pairs``
     - 19
     - 5,171
     - 4,780
     - 391
     - 4,051
     - 1,120
   * - ``split_pairs``
     - 35
     - 5,186
     - 4,818
     - 368
     - 4,088
     - 1,098
   * - ``tooth_rows``
     - 19
     - 4,971
     - 3,999
     - 972
     - 3,992
     - 979
   * - ``tooth_rows``
     - 35
     - 767
     - 289
     - 478
     - 284
     - 483

Every case gives the records that the reference model expects on both RTLs, none raises a flag (so no ``overrun``
without back-pressure), and the last record of each band leaves well within the Latency section's 34 lines (the
bound is under seven lines after the band's last line). The RTL testbench's workload still runs at 110.1 kHz.

The slow sweep that the sweep-time testbench was first added for, a first word that goes into its list only when the
list's queue is empty (mutant 25 of the release-1.1 draw), was applied by hand to a copy of the final RTL. It passes
every case but ``fine_pitch_strips``, where its last records leave 434 and 455 cycles after the bound.

Not run: an input with two strips loaded by the 90 degree list and a diagonal bus at one strip boundary. The three
attempts to build it raised the ``events`` flag (design review R35).
