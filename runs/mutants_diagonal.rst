Mutants after the diagonal pairing
==================================

The diagonal pairing rewrote the sweep lists and much of the sweep engine, so the sign-off command drew its mutants
again from the new RTL. The first run on it (run mutants-4, commit 21e53e6, the bench of commit 3df92bf) gave:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 262 s
    all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Each survivor was applied by hand to a copy of the RTL and run through all twelve bench runs, before and after the
bench changes below.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - outcome
   * - 30 (all)
     - one bit of the last line that a continued 45 degree entry hands to the segment that continues it, in entry 11,
       stuck at 1
     - Killed by the new case ``continued_diagonal``: the eleventh entry is continued from the band before, and its
       last line decides whether two edges face each other. The mutant reports a gap of 8.1 pixels that the model
       does not (``BENCH FAIL 2 errors``).
   * - 24 (all)
     - the sweep engine takes a list's queue as full when one item is free
     - Survives. It only slows the sweep: the least slack against the sweep-time bound fell from 336 to 167 cycles in
       ``frames`` and by 35 cycles or less in most runs, against bounds of 1,400 to 3,400 cycles. It writes no wrong
       data. A band whose sweep sits at the bound would show it, but the bound carries 25% and 450 cycles of margin
       over a rough estimate, and was not tightened to meet one mutant.
   * - 1 (all)
     - after a rewind, the sweep waits for the partner list's queue in place of the full list's own
     - Survives. The sweep gets faster (least slack 396 to 501 cycles in ``workload``), it cannot deadlock, since
       nothing is pushed while it waits, and no record changes. The specification sets no lower bound on sweep time.
   * - 10 (all)
     - the FIFO's write hold after a pixel reset ends one count early as well as on time
     - Survives. A record needs a band sweep, at least 16 lines after the pixel reset ends, so no write falls in the
       hold. The hold also gates the drop count of a report reset; at the specified clocks the read side has caught
       up by count 9 to 11, before either count, so the dropped count is the same. Only a report clock stopped or
       far slower than the pixel clock across a short pixel reset could show it, which was not simulated.
   * - 101 (control)
     - the strip of a dropped segment captured on every list clock in place of on the drop
     - Equivalent at the ports. The strip changes only at the end of a pass, which also clears every entry, and a drop
       needs a full list, so at least 24 list clocks without a drop recapture the new strip first.

With ``continued_diagonal`` the draw stands at 27 of 30 and 19 of 20; the release record gives the final figures.
