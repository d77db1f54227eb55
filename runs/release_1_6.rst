Release 1.6
===========

Release 1.6 mends two design faults that directed tests at the ports of the release-1.5 RTL found (design review R89
and R90), in the base RTL, the line-length patch, the model and the specification, and lays out the three revisions
once more.

Failing tests
-------------

Each fault got a case in the project's own testbench before its mend, written from the interface and the
specification. The stimulus program gained a repeat word (code 9, a count and one line sent that many times), so the
long cases stay small. On the release-1.5 RTL (commit 0e2527a), with the new testbench and cases, each in the bench
run that holds it (run faults-1.5):

.. code-block:: text

    stall_frame,review_stall,short_line_backlog: BENCH FAIL 241 errors, exit 1, token_kept failed 9 times
        [summary] unfolded summary skips 9 frames: ... (summary: frame 41 ...)
        [geometry] flag record names no band's first line: ... (flag: frame 41 base line 17 ...)
    config,...,thin_diagonals,noisy_slivers: BENCH FAIL 100 errors, exit 1
        [geometry] conductor_10_0: 2 width records in frame 0 lines 9-10 x 99-111 value 15-17, at most 1
        [geometry] conductor_10_2: 0 width records in frame 0 lines 9-10 x 1165-1177 value 15-17, at least 1
    patched frames,frame_numbers,length_long_run: exit 1, length_mark_kept failed 424 times
        line done at the token of line 59538 reads mark 0, the token's mark 1

``short_line_backlog`` sends, after the rule words, two frames of 50,000 one-beat lines back to back, every 107th a
two-beat line whose predecessor has events at its start, then 120 frames of 48 one-beat lines. Frames 32 to 40 sent no
flag record and no summary, and frames 41 on took base lines two below their bands' first lines. ``noisy_slivers``
puts 24 one-pixel slivers, copper rows and dark rows between copper bars, into a frame whose every pixel carries a
seeded offset of -3 to +3 grey levels; 42 of its 48 windows failed. ``length_long_run`` sends six frames of 60,000
short lines and then 40 full lines.

Run alone from reset in the four-state simulator, ``short_line_backlog`` reads line-buffer words that no line has
written, and the unknown pixels reach the extractor's event valid and the chainer's queue count. In its bench run it
follows other cases, which leave defined pixels behind, and in a two-state run from random values (seed 1) it fails
on the release-1.5 RTL and passes on the mended one in the same way.

Mends
-----

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - cost, units synthesized apart
   * - R89: the chainer's lag grew without bound during long runs of short lines
     - the chainer counts the lines of its queued tokens, merged entries included, and takes events only while at
       most one line waits behind the head
     - +208 um2 in the chainer, 6 registers
   * - R90: one-pixel rows lost pieces of their lower edge under pixel noise
     - a down crossing joins a run where the row continues and the pixels above and below are on the same side of the
       threshold
     - +531 um2 in the extractor

The extractor's rule changes three records of ``workload``, whose neck shoulder gap gains a pixel of run; every other
existing case keeps its records. The sweep-time cases keep their bands, and the twelve cases pass on the mended RTL
with a least slack of 97 cycles (``fine_pitch_strips``, run sweep-time-1.6). The patch is rebased: its interface and
specification no longer except long runs of short lines from the naming bound.

Synthesis
---------

The flat synthesis of four seeds came out at 2,056,095 um2 with macros, 8,070 um2 over release 1.5's, for about 740
um2 of new logic by the units' own synthesis, and the floorplan check failed (run synthesis-tries):

.. code-block:: text

    FAIL utilization: 52.64% (cells 1238161 um2, macros 996881 um2, core 2605.9 x 1629.2 um), target 52%

The synthesis draws its cells in an order that moves the result by more than the floorplan's margin. Eight seeds at
the same four threads gave 2,048,576 um2 (52.47%, clock met by the estimate) in about the same time, and stand.

Metal script
------------

The first build of the metal level on the new base stopped in the metal script (``no net carries the pixel beat of
pix_tvalid, pix_tuser[2] and the pixel reset``): repair had put an inverter pair behind the port's input buffer, so
the beat's NOR lay five cells after ``pix_tvalid``, one past the search (commit cec42a5 searches six). The next build
routed, and sign-off's ``electrical`` check failed on one base net:

.. code-block:: text

    fail slew/func/slow_1p08V_125C: 4 pins over; worst spare_31_drive1/A 1.555 ns (at most 1.2), rebuffer11448/A 1.549 ns

``beat_start_of_frame`` comes from an X1 flop that already drives an X16 inverter, and its branch budget was 440 um.
Every buffer of the two spare groups beside it (117 and 265 um away) had gone to signals leaving those groups, so the
nearest free buffer tapped it from 823 um. Commit eab62be leaves a weak spare driver without a group buffer where its
whole wire lies within its own drive length. The tap then lies 149 um from the net, the least excess of the eight
placement seeds fell from 2,565 to 577 um, and ``electrical`` passed with 19 of 19 items on that layout.

First release runs
------------------

Run release-1.6 took a clean checkout of cec42a5, beside the folder with the specification's lock, with an empty build
folder, and ran ``make -k -j2 signoff SIGNOFF_FLAGS=--record``. The base level passed:

.. code-block:: text

    SIGNOFF PASS width_gap_checker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed: floorplan (52.47%), hold buffers (1.92%), and the routed clock check at both corners (bank
flops -0.012 to +0.030 ns from their macro). Its metal level ran the script of cec42a5 and was stopped, since that
layout was known to fail ``electrical``. A clean checkout of eab62be, whose base inputs are those of cec42a5, took the
base stages of that build as hard links and ran ``make -k metal-signoff doc/metal_change.png
SIGNOFF_FLAGS=--record`` (run release-1.6-metal).

The ECO level passed in run release-1.6:

.. code-block:: text

    SIGNOFF PASS width_gap_checker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its setup slack is +0.816 ns, hold +0.076 ns (fast, 60 ps) and +0.243 ns (slow), worst transition 0.800 ns against
0.9, hold buffers 1.93%. The metal level passed in run release-1.6-metal, with setup +0.634 ns, hold +0.096 ns
(fast), worst transition 1.103 ns (``spare_19_drive0/A``), and its equivalence, scan shift, four-state, hold-buffer and
clock checks passing:

.. code-block:: text

    SIGNOFF PASS width_gap_checker_metal: 30 passed; not applicable: rebuilt, levels, faults, record

No run of one checkout then gave SIGNOFF PASS at every level, so the release was run again whole (below). CI
(``.ci/run``, empty home folder, clean clone of eab62be) passed in 47 minutes while these runs shared the machine; its
mutant step alone took 32 minutes.

Release run
-----------

Commit 3519925 changes, after eab62be, only documents, the run record, a comment of the synthesis script and a
comment of the line-length patch's case generator. Run release-1.6-final took a clean checkout of 3519925, beside
the folder with the specification's lock, with an empty build folder, and ran ``make -k -j2 signoff
SIGNOFF_FLAGS=--record``. It rebuilt every level from synthesis to GDS, the ECO and the metal change included, and
took 115 minutes with make's exit status 0. Every level passed:

.. code-block:: text

    SIGNOFF PASS width_gap_checker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed in the same run:

.. code-block:: text

    PASS utilization: 52.47% (cells 1230642 um2, macros 996881 um2, core 2605.9 x 1629.2 um), target 52%
    PASS hold_buffers: 2915 hold cells, 28744 of 1496294 um2 of cell area, 1.92% (limit 8%)       base, metal
    PASS hold_buffers: 2934 hold cells, 28882 of 1496454 um2 of cell area, 1.93% (limit 8%)       ECO
    PASS bank2/slow: macro clock at 2.366 ns, 63 capture flops -0.012 to +0.009 ns from it (limit 0.05)
    CLOCK TREE CHECK PASSED                                   base, ECO, metal; slow and fast
    ECO CONSTRAINTS CHECK PASSED
    SCAN SHIFT PASSED: 11709 flops on 9 chains               base, ECO, metal
    FOUR-STATE RESET PASSED                                  base, ECO, metal
    eco: 21 cells added, 1 resized; 22 of 92926 instances touched, 0.02% (limit 5%)
    metal_picture: 129 changed nets, 34 spare groups, 7 macros

The equivalence proof of the metal netlist to the patched RTL ended ``EQUIVALENT``. The command's record of the
three levels, ``runs/signoff.csv``, came out byte for byte as runs release-1.6 and release-1.6-metal had written
it, and the DEF of each level equals that of those runs (the GDS files differ only in their time stamps). The
pictures ``doc/layout.png`` and ``doc/metal_change.png`` come from this run.

Figures of the three levels, in ns unless stated, from the command's reports of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal
   * - setup slack, slow (``shift``)
     - +0.816 (+6.989)
     - +0.816 (+6.989)
     - +0.634 (+6.989)
   * - hold slack, fast / slow
     - +0.096 / +0.263
     - +0.076 / +0.243 (60 ps)
     - +0.096 / +0.263
   * - worst transition, slow
     - 0.956 (limit 1.2)
     - 0.800 (limit 0.9)
     - 1.103, ``spare_19_drive0/A`` (limit 1.2)
   * - final utilization, %
     - 58.72
     - 58.73
     - 58.72
   * - power, mW; IR drop, mV
     - 41.4; 1.15
     - 41.4; 1.15
     - 41.4; 1.16
   * - coverage lines / branches, %
     - 99.2 / 97.8
     - 99.2 / 97.8
     - 99.2 / 98.2
   * - mutants caught, all / control
     - 28 / 19
     - 28 / 19
     - 28 / 19

Against release 1.5 (run release-1.5-final), the base's setup slack rose from +0.632 to +0.816 ns (``shift`` from
+6.896), hold moved from +0.101 / +0.261 to +0.096 / +0.263 ns, the worst transition from 0.908 to 0.956 ns, power
from 41.6 to 41.4 mW and IR drop from 0.98 to 1.15 mV; branch coverage rose from 97.7 to 97.8%.

CI (``.ci/run``, empty home folder, clean clone of 3519925, run ci-1.6-final) passed in 31 minutes while three runs
of the kit's extra DRC rule sets shared the machine; its mutant step took 16 minutes.

Extra DRC rule sets
-------------------

On the three GDS of run release-1.6-final, ``make signoff-drc-extra`` (base, ``DRC_LAYOUT=eco/eco``,
``DRC_LAYOUT=metal/metal``), run side by side while CI shared the machine, took about 127 minutes each (run
drc-extra-1.6). Each passed, with the SRAMs as black boxes and density not checked, in 7,663 s (base), 7,579 s (ECO)
and 7,657 s (metal). The base's report holds these items:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 7663 s
        gds/wires 0 shapes of the database are missing from the GDS
        gds/cells 0 cells differ between the GDS and the database
        deck ran 862 KLayout rules; markers in .../drc-extra-final/drc

Swath edge columns
------------------

At the swath edges the extractor's window repeats the edge pixel for its missing column (specification, *Edge
extraction*). In the RTL a line's first group takes the left column of pixel 0 from pixel 0 itself in each of the
window's three rows, and the flush slot the right column of pixel 4095 from pixel 4095. A run of CI on a clean
checkout of e60606c, outside this record, passed every test with the bottom row of pixel 0's left column taken from
pixel 1 instead (here that copy was run on two cases alone, below):

.. code-block:: text

    rtl/edge_extractor.sv, line 333
        left_bottom[3] = push_first ? new_bottom[1] : history_bottom[3];

No case had an edge between pixels 0 and 1 whose class turns on that row. The model with the same column taken
from the neighbouring pixel in one row of its Sobel sums gives the records of the true model in all 30 cases for the
bottom and top rows at pixel 0 and for every row at pixel 4095; only the centre row at pixel 0 changes records there,
in ``geometry``.

The exact case ``swath_edge_steps`` (commit 1690a8b) draws two frames of 64 lines against the standard rules. In the
first, a conductor 6 pixels wide has its left edge between pixels 0 and 1 and reaches 0.2, 0.3, 0.4 and 0.3 pixels
into pixel 0 on four groups of lines, and at the right edge a gap one pixel wide on pixel 4094 lies beside a copper
column on pixel 4095 that is 0.3 pixels short of the edge on three groups of lines. In the second, a gap 6 pixels
wide lies beside copper on pixel 0 that leaves the same parts of pixel 0 dark. On the lines next to each step the
class at the edge pixel lies near the 2/5 limit, so a window that takes the neighbouring column in any row classes
the crossing otherwise and moves or splits a record. The case's 77 records and 13 windows come from the model. It
runs in the bench's ``geometry`` run.

Run edge-column-faults took the RTL of 1690a8b and six copies of it, each with one line of the window's edge columns
changed, and ran the RTL testbench on ``swath_edge_steps`` and ``geometry`` through ``make known-misses
KNOWN_MISSES="swath_edge_steps geometry" RTL_FILES=...`` with the copy's files:

.. list-table::
   :header-rows: 1

   * - line of ``rtl/edge_extractor.sv``
     - ``swath_edge_steps``
     - ``geometry``
   * - none
     - BENCH PASS
     - BENCH PASS
   * - 333: ``left_bottom[3] = push_first ? new_bottom[1] : history_bottom[3];``
     - BENCH FAIL 28 errors
     - BENCH PASS
   * - 331: ``left_top[3] = push_first ? new_top[1] : history_top[3];``
     - BENCH FAIL 8 errors
     - BENCH PASS
   * - 332: ``left_centre[3] = push_first ? new_centre[1] : history_centre[3];``
     - BENCH FAIL 6 errors
     - BENCH PASS
   * - 326: ``right_top[2] = flush_due ? history_top[2] : new_top[0];``
     - BENCH FAIL 12 errors
     - BENCH PASS
   * - 327: ``right_centre[2] = flush_due ? history_centre[2] : new_centre[0];``
     - BENCH FAIL 24 errors
     - BENCH PASS
   * - 328: ``right_bottom[2] = flush_due ? history_bottom[2] : new_bottom[0];``
     - BENCH FAIL 12 errors
     - BENCH PASS

With line 333 changed, the records of the conductor at pixel 0 come at other lines and with other widths, as the
eight errors that the bench prints show (``defect record not expected (or repeated): ... frame 0 line 4 x 0 value 95
rule 0 width class 2``). The bench counts 27 record misses and a drain time-out: 65 of the 75 expected defect records
came, among 81. On the patched RTL of the line-length change the case passes, and with line 333 changed it fails with 28 errors in
the same way. The other five faults were run against these two cases only, not against the whole bench.

Sign-off with the new case
--------------------------

Run signoff-1.6-edges took a clean checkout of 1690a8b, beside the folder with the specification's lock, with an
empty build folder, and ran ``make -k -j2 signoff SIGNOFF_FLAGS=--record``. It rebuilt every level to GDS in 53
minutes, with make's exit status 0:

.. code-block:: text

    SIGNOFF PASS width_gap_checker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks gave the lines of run release-1.6-final: floorplan 52.47%, hold buffers 1.92% (base, metal)
and 1.93% (ECO), the clock tree at both corners, ECO constraints, scan shift of 11,709 flops on 9 chains and
four-state reset on all three netlists, 21 ECO cells added and 1 resized, and the metal netlist ``EQUIVALENT`` to
the patched RTL. ``runs/signoff.csv`` came out byte for byte as committed, and ``doc/layout.png`` made again from
this run's routed base is pixel for pixel the committed one (its file differs in its metadata alone, and was not
committed); ``doc/metal_change.png`` came out byte for byte. The setup, hold, transition, utilization, power, IR and
coverage figures of the table above are those of this run too. What differs:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.6-final
     - signoff-1.6-edges
   * - metal mutants caught, all
     - 93.3% (28 of 30)
     - 96.7% (29 of 30): mutant 0 (``set_origin`` never reset) set aside by rule and redrawn as mutant 32, caught
   * - RTL testbench, all runs: base / ECO / metal
     - about 115 s / - / about 290 s
     - 70 s / 68 s / 161 s

The base and ECO draws of this run still count mutant 0 a survivor. Why the metal draw set it aside in this run
and not in release-1.6-final was not looked into; the command printed its version as ``signoff 1.6d`` in this run,
and the earlier run's version was not recorded. The machine was shared with CI
(``.ci/run``, empty home folder, clean clone of 1690a8b, run ci-1.6-edges), which passed in 10.5 minutes, its
mutant step in 446 s.
