First mutant run
================

The sign-off command's mutants check ran once the testbench passed (run mutants-1, on the RTL before the list
padding). It failed:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 390 s
        fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent, 1 set aside)
        note: all: set aside by rule, without proof, and redrawn: 19

The control-logic draw reached 70% (14 of 20), which is its bar. Coverage passed in the same run, with 97.5% of
lines and 95.7% of branches. The survivors sit in count and flag
fields that the bench did not check exactly (summary counts, band flag strips, frame numbers), in the sweep's read
flow control, and in reset hand-off counters. Each gets a better test.
