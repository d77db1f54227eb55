Second mutant run
=================

The bench was sharpened for each survivor of the first run (run mutants-2, commit 20faeb9):

.. code-block:: text

    PASS  mutants: all 86.7% (26 of 30), control 95% (19 of 20)

Coverage stayed at 97.5% of lines and 95.4% of branches. The bench check took 35.6 s, 24.3 s of it simulation.

What caught the survivors
-------------------------

* A key bit lost in a list entry, and a second pair stored in the wrong slot, show once fine-pitch 45 and 135 degree
  buses fill a list past nine entries (``geometry``).
* A contour that continued across a change of class shows with small pads at the swath's west edge (``geometry``).
* A flag counted for both frame parities shows once a carry overflow in one frame is counted exactly in the next
  frame's summary (``frames``).
* A control record written into a full FIFO, and a held flag record that took the next band's frame, show with a flag
  followed at once by a summary behind a held port, and with a report reset that holds a flag across it.
* Beats after the 1,024th of a line, pauses inside lines and a dropped carry write each gained a stimulus that
  reaches them.

Survivors left
--------------

* Two mutants in the sweep's read flow control change only how fast a band is swept (500 cycles sooner, 1,000
  later). The specification sets no cycle bound that separates them from the design.
* One changes the FIFO's write hold after a pixel reset by two cycles. In that window the read side has caught up and
  the pixel side has nothing to write, so no port shows it.
* One clears bit 3 of a band's base frame number, which shows only from frame 8. Nine frames of 48 lines take about
  5 s of simulation, beyond the bench's time budget.
* One control mutant captures the strip of a dropped segment on every cycle. The strip changes only at the end of a
  pass, and a drop needs a full list in that strip, so the value is the same.

The catch rate sits exactly on the bar for all modules, so one more survivor in a later draw would fail it.
