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
