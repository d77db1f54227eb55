Line-length tests
=================

In the metal revision a line that is not exactly 1,024 beats long raises the band flag cause ``length`` (bit 59), as
the *Pixel stream* and *Line length* sections of the patched interface description state (``eco/line_length.patch``).
A line ended early by a start of line, or followed by pixel beats without start of line, is bad. It names itself and
the two lines after it, and each named line that is processed sets its band line in the flag record. An idle close
that finds a line open raises the cause in its own band without a line. The model, the cases and the testbench of the
change were written from an earlier text of that interface alone, are part of the patch, and were run on the frozen
RTL, where every test that expects ``length`` must fail, and then on the patched RTL.

Model and stimulus
------------------

The model implements the rule in ``pixel_input.py`` and ``edge_extractor.py``. The named lines travel with the line
tokens and line-done words to the band descriptor and the rule check. ``check_model.py`` has five new checks whose
records were worked out by hand: a short line inside a band, two long lines across a band edge, stray beats before the
first line, short first and last lines of a frame, and a short line ended by an idle close.

Two program words were added. A line word carries a beat count in bits 10:0 for a short line, and word ``0x8`` sends
a number of pixel beats without start of line, with random data. The testbench used to add the ``frames`` case's
stray beats by itself (six before the first line, one to six after every third line). These now stand in the case's
stimulus, so the model sees them.

The model still leaves out the following:

* The model ends an open line at an idle close, as the earlier text said, where the patched RTL and interface leave
  it open and count it bad only once it turns out short or long. The two give the same records whenever the next
  pixel beat after the close starts a line, as in every case; no case continues a line after a close, and the
  interface asks that no line pause that long.
* Pixel beats that continue a short line are refused, so the rule for a pixel beat of the open line on the cycle of
  the idle close is not modelled. A start of line on that cycle is taken first, and its close then raises nothing.
* Discarded beats do not restart the idle count, as in the present RTL.
* Resets are not modelled. The held and folded flag records of ``length_report_reset`` are folded by the generator
  from its cycle estimate of each band's records.
* The measurements of named lines are undefined. The new cases keep copper four lines or more away from them, so no
  defect record depends on what the RTL does there.

Tests
-----

Every new case is exact and is added to an existing bench run, since the bench allows twelve runs.

.. list-table::
   :header-rows: 1

   * - case
     - bench run
     - what it checks
     - flags expected (band base line: band lines)
   * - ``length_lines``
     - ``backpressure``
     - short line 8 and long line 26 inside bands, short line 17 as the first line of a band, short line 36 and long
       line 37 in a row, long line 48 as the last line of a band
     - 1: ``0380``, 17: ``0e07``, 33: ``8078``, 49: ``0003``
   * - ``length_frames``
     - ``backpressure``
     - short first line of frame 0, short line 30 ended by an idle close, long first line of frame 1 in a band that
       started in frame 0; frame 0 gets two summaries
     - 1: ``0003``, 17: ``0000``, 30: ``0007``, 46: ``0006``
   * - ``length_pixel_reset``
     - ``resets_pixel``
     - pixel reset 512 cycles into line 5, after long line 3, then the program again with a short first line
     - 1: ``001f``
   * - ``length_stray_start``
     - ``resets_pixel``
     - pixel reset 512 cycles into line 21, after long line 20, then the program again, which starts with five stray
       beats; lines 0 to 2 must raise nothing
     - 17: ``0038``
   * - ``length_report_reset``
     - ``resets_report``
     - report reset from line 30 to line 52 (512 cycles into each), which holds the flags of the bands from lines 17
       and 33 and folds them; short line 53 is the first after the release
     - 33: ``0078`` folded (causes ``101000``), 49: ``0070``

The testbench takes the reset points from the case's ``.info`` file. It now accepts a second unfolded summary of a
frame when the expected records hold one, since an idle close inside a frame sends the frame's summary and the frame's
end sends another, and a frame's defect count starts again after its summary. The flag format check takes bit 59 as a
cause, and accepts a ``length`` flag without a line.

The exact folded record could not be seen on the present RTL, which raises no ``length``. We checked the mechanism
with a scratch copy of ``length_report_reset`` (not committed) whose bad lines were replaced by bars one pixel wide at
a 2-pixel pitch, which raise ``events`` in the same bands. With the reset from line 30 to line 53 it passed on the
present RTL: the folded record ``61000ff000210000`` (causes ``100001``) came 202.5 ns after the release and the summary
counted three flags. The committed case releases one line earlier, and the generator keeps every band's records at
least 2,000 cycles from either end of the reset.

Results on the frozen RTL (run length-tests-1)
----------------------------------------------

The RTL is the frozen one of release 1.2, without the change. The runs used the ``known-misses`` target, first with
the twelve bench runs of ``design.json`` and then with each changed or new test alone, on one simulation thread
(``SIMULATION_THREADS=1``), from an X start. The column before is sign-off's ``bench`` group on the frozen RTL with
the model change alone, where all twelve runs passed.

.. list-table::
   :header-rows: 1

   * - bench run
     - before (frozen tests)
     - after (patched tests)
   * - the eight runs without a new test or a changed case
     - BENCH PASS
     - BENCH PASS
   * - ``frames,frame_numbers``
     - BENCH PASS
     - BENCH FAIL 12 errors
   * - ``backpressure`` (now with ``length_lines,length_frames``)
     - BENCH PASS
     - BENCH FAIL 12 errors
   * - ``resets_pixel`` (now with ``length_pixel_reset,length_stray_start``)
     - BENCH PASS
     - BENCH FAIL 4 errors
   * - ``resets_report`` (now with ``length_report_reset``)
     - BENCH PASS
     - BENCH FAIL 3 errors

Alone, ``backpressure``, ``resets_pixel`` and ``resets_report`` pass, and ``length_lines``, ``length_frames``,
``length_pixel_reset``, ``length_stray_start`` and ``length_report_reset`` fail with 5, 7, 2, 2 and 3 errors. Every
error is a missing ``length`` flag or a summary whose flag count is 0. Every defect record matches, and so does every
other control record, including the two summaries of frame 0 in ``length_frames``:

.. code-block:: text

    length_lines
    [records] control record 0 missing: 4800038000010000 (flag: frame 0 base line 1 causes 001000 lines 0380 strips 00)
    [records] control record 1 missing: 48000e0700110000 (flag: frame 0 base line 17 causes 001000 lines 0e07 strips 00)
    [records] control record 2 missing: 4800807800210000 (flag: frame 0 base line 33 causes 001000 lines 8078 strips 00)
    [records] control record 3 missing: 4800000300310000 (flag: frame 0 base line 49 causes 001000 lines 0003 strips 00)
    [records] control record 4 is 8000000400000000 (summary: frame 0 written 4 dropped 0 flags 0 folded 0),
      expected 8000000400000004 (summary: frame 0 written 4 dropped 0 flags 4 folded 0)
    length_frames
    [records] control record 0 missing: 4800000300010000 (flag: frame 0 base line 1 causes 001000 lines 0003 strips 00)
    [records] control record 1 missing: 4800000000110000 (flag: frame 0 base line 17 causes 001000 lines 0000 strips 00)
    [records] control record 2 is 8000000c00000000 (summary: frame 0 written 12 dropped 0 flags 0 folded 0),
      expected 8000000c00000002 (summary: frame 0 written 12 dropped 0 flags 2 folded 0)
    [records] control record 3 missing: 48000007001e0000 (flag: frame 0 base line 30 causes 001000 lines 0007 strips 00)
    [records] control record 4 missing: 48000006002e0000 (flag: frame 0 base line 46 causes 001000 lines 0006 strips 00)
    [records] control record 5 is 8000000000000000 (summary: frame 0 written 0 dropped 0 flags 0 folded 0),
      expected 8000000000000002 (summary: frame 0 written 0 dropped 0 flags 2 folded 0)
    [records] control record 6 is 8001000800000000 (summary: frame 1 written 8 dropped 0 flags 0 folded 0),
      expected 8001000800000001 (summary: frame 1 written 8 dropped 0 flags 1 folded 0)
    length_pixel_reset
    [records] control record 0 missing: 4800001f00010000 (flag: frame 0 base line 1 causes 001000 lines 001f strips 00)
    [records] control record 1 is 8000000800000000 (summary: frame 0 written 8 dropped 0 flags 0 folded 0),
      expected 8000000800000001 (summary: frame 0 written 8 dropped 0 flags 1 folded 0)
    length_stray_start
    [records] control record 0 missing: 4800003800110000 (flag: frame 0 base line 17 causes 001000 lines 0038 strips 00)
    [records] control record 1 is 8000000800000000 (summary: frame 0 written 8 dropped 0 flags 0 folded 0),
      expected 8000000800000001 (summary: frame 0 written 8 dropped 0 flags 1 folded 0)
    length_report_reset
    [records] control record 0 missing: 6800007800210000 (flag: frame 0 base line 33 causes 101000 lines 0078 strips 00)
    [records] control record 1 missing: 4800007000310000 (flag: frame 0 base line 49 causes 001000 lines 0070 strips 00)
    [records] control record 2 is 8000000800000000 (summary: frame 0 written 8 dropped 0 flags 0 folded 0),
      expected 8000000800000003 (summary: frame 0 written 8 dropped 0 flags 3 folded 0)

The testbench's note of the pixel reset counts lines from 1 (``pix_rst_n asserted in line 6`` for stream line 5).

Sign-off's ``design`` group passes (14 of 14 items). Its ``bench`` group fails on the four runs above (12 of 16
items), each at the first missing ``length`` flag, for example ``control record 0 missing: 4800fffe00010000`` in
``frames,frame_numbers``.

Frames
------

Every band of ``frames`` now holds a named line, so its expected records gain nine flag records and the flag counts
of its three summaries. The 155 defect records are unchanged, since the model discards the extra beats as before.
Band line 0 of the first band (frame 0 line 1) is the only processed line that no bad line names.

.. list-table::
   :header-rows: 1

   * - band
     - flag record added
     - summary before
     - summary after
   * - frame 0 lines 1, 17, 33
     - ``4800fffe00010000``, ``4800ffff00110000``, ``4800ffff00210000``
     - ``8000003b00000000``
     - ``8000003b00000003``
   * - frame 1 lines 2, 18, 34
     - ``4800ffff00020100``, ``4800ffff00120100``, ``4800ffff00220100``
     - ``8001003100000000``
     - ``8001003100000004``
   * - frame 2 lines 3, 19, 35
     - ``4800ffff00030200``, ``4800ffff00130200``, ``48001fff00230200``
     - ``8002002f00000000``
     - ``8002002f00000004``

Frames 1 and 2 count four flags, since the band where each starts holds lines of the frame before. All twelve records
fail on the present RTL (``MISSES records 12``), and ``frame_numbers`` in the same run passes. No other case's
expected records changed, and the regenerated sweep-time cases are identical.

Results on the patched RTL (run length-tests-2)
-----------------------------------------------

On the patched RTL, sign-off's ``design`` and ``bench`` groups passed, 14 of 14 and 16 of 16 items, with the twelve
bench runs taking 96 s together and the workload at 110.1 kHz. The simulation assertion ``length_mark_kept`` in the
chainer held in every run. The metal level of the release run judges the same sources again (``runs/release_1_3.rst``).

Not checked
-----------

* The frames run now meets the testbench's pile-up stalls before the flag record of each frame's last band, which it
  never did; it passes, but no check looks at the stalls themselves.
* Every band of ``frames`` is now flagged, so its eight ``sweep`` lines are gone and its band sweeps are no longer
  timed (8 of 8 were before, least slack 519 cycles).
* ``resets_report`` runs the ``frames`` stimulus, which now carries the stray beats. It compares records as a subset,
  so it does not check the ``length`` flags.
* By the interface, the measurements of every named line are undefined, and in ``frames`` that is every line. The
  case still expects its 155 defect records exactly.
* The same-cycle rules of the idle close, pixel beats that continue a short line, and a second reset of either
  domain with ``length`` pending are not tested.
* The bench runs took 73 s in all before the change, against 40 s allowed. The new cases add 455,000 pixel cycles
  (about 3.8 ms of simulated time). At the 300 to 440 us a second of sign-off's other runs that is about 10 s more,
  an estimate, since the failing runs stop at their first error.

Release 1.2's other runs on the patched RTL (run patched-runs-1.3)
------------------------------------------------------------------

The sweep-time and random-start runs of release 1.2 are not part of a sign-off level. They were run on the patched
RTL of the release, in a clean checkout of commit 2c80bbc with ``patch -p1 < eco/line_length.patch`` applied, by
``make sweep-time random-start``:

.. code-block:: text

    12 cases, all pass                                        (sweep-time; least slack 96 cycles, fine_pitch_strips)
    seed 1: BENCH PASS, exit 0, 0 failed assertions
    seed 2: BENCH PASS, exit 0, 0 failed assertions
    seed 3: BENCH PASS, exit 0, 0 failed assertions
    seed 4: BENCH PASS, exit 0, 0 failed assertions
    seed 11: BENCH PASS, exit 0, 0 failed assertions

Every timed band has the bound, measured cycle and slack of release 1.2's RTL, since the change does not touch the
sweep. The random-start runs compile the assertions in, ``length_mark_kept`` among them.

The corrected rule (runs ll-corrected-13 and ll-corrected-rtl)
--------------------------------------------------------------

Design review R52 found that the release-1.3 rule names the wrong lines: a bad line ``B`` corrupts the windows of
centre lines ``B - 1``, ``B`` and ``B + 1``, while the rule named ``B``, ``B + 1`` and ``B + 2``. The corrected
interface (section *Line length*, with *Naming*, *Idle close* and *Resets and held records*) names those three lines,
gives the cases at band starts, frame ends, idle closes and resets, and tells a host how to read a folded flag record.
We changed the model and the cases from that text alone. The runs below took the cases of this branch on the
release-1.3 patched RTL, where every test that expects the new naming or fold must fail, and then on the corrected
RTL of branch ``corrected-rtl`` (commit 59e4c76), whose ``rtl/`` was put over a copy of this branch.

Model
~~~~~

The extractor now decides every idle close before it names anything, since a close ends the watch for stray beats.
A line is short when the next start of line finds it open, and long when a stray beat comes before both the next
start of line and a close. A processed line ``c`` is named when ``c - 1``, ``c`` or ``c + 1`` is bad. Lines 0 and
``N - 1`` of a frame are never centre lines, so the interface's frame-end table follows from this without a rule of
its own, and no bad line names a line of another frame. The line done that a close makes is named when the line
before the pause had a stray beat before the close or is still open, or when one of the two lines before it is bad.
A close no longer raises ``length`` without a line.

The generator now refuses a short line whose next start of line comes less than 320 cycles after its own start, the
interface's inexact window, in an exact case. ``check_model.py`` has eight length checks worked out by hand from the
interface's table, and all eight fail on the model of the release-1.3 patch.

Testbench
~~~~~~~~~

* Every exact case lists in its ``.info`` file the processed lines that the model's flag records name (``named``).
  At the end of each case the testbench reads the flag records that it received as the interface tells a host to.
  An unfolded record names its band lines. A folded one, or the first after a report reset, names every processed
  line from the base line of the flag record before it up to its own band's line 15. A listed line that no record
  names fails the case (``[host]``). Band lines are counted on the lines that the testbench sent.
* A flag record with ``length`` must name a line.
* ``report_reset_after N LINE`` puts the report domain in reset as soon as ``N`` records have been taken and releases
  it 512 cycles into stream line ``LINE``.
* A defect record of a frame after that frame's summary is accepted when the case expects a second summary of the
  frame, which an idle close inside the frame sends.

New tests
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - bench run
     - what it checks
     - flags expected (base line: band lines)
   * - ``length_band_edges``
     - ``backpressure``
     - line 17 short and line 49 long, each first in its band after a sparse band with four defect records; line 80
       short and line 96 long, each last in its band; line 25 short and line 57 long inside bands
     - 1: ``8000``, 17: ``0383``, 33: ``8000``, 49: ``0383``, 65: ``c000``, 81: ``c001``, 97: ``0001``
   * - ``length_frame_ends``
     - ``resets_pixel``
     - six frames of 48 lines, one bad line at each boundary: frame 0 line 45 short, frame 1 line 46 long, frame 2
       line 47 short, frame 4 line 0 long, frame 5 line 1 short
     - frame 0 33: ``3800``, frame 1 35: ``0c00``, frame 2 37: ``0200``, frame 3 39: ``0100`` (frame 4 line 1),
       frame 4 41: ``00c0`` (frame 5 lines 1, 2)
   * - ``length_idle``
     - ``backpressure``
     - a whole line 20, a pause of 10,000 cycles, three stray beats, then line 21; long line 30 before a pause; long
       line 0 of frame 1 before a pause, whose close ends the band of frame 0 line 46
     - 20: ``0200`` (line 29, named by the close), 30: ``0003``, frame 1 1: ``0001``; frame 0 has three summaries
   * - ``length_fold``
     - ``resets_report``
     - long line 8; short line 49, first in its band, names line 48 of the band from 33, whose four defect records
       (strip 0) are read before the report reset starts at the ninth record; bars in strips 1 to 7 keep that band's
       sweep going, so its flag record is held and the one of the band from 49 folds into it; release in line 70
     - 1: ``01c0``, then folded 49: ``8003`` (causes ``101000``)
   * - ``length_reset_held``
     - ``resets_pixel``
     - long line 46 of frame 0, whose mark the start of frame 1 holds for its line done; pixel reset 512 cycles into
       frame 1 line 0, then the program again, whose line 1 must not take the held mark
     - 33: ``3000``

Expectations that moved
~~~~~~~~~~~~~~~~~~~~~~~

Only control records changed. Every defect record of these cases is as before.

.. list-table::
   :header-rows: 1

   * - case
     - flag record (base line)
     - before
     - after
     - why
   * - ``frames``
     - frame 0 line 1
     - ``fffe``
     - ``ffff``
     - the long stream line 2 (frame 0 line 2) now names line 1
   * - ``frames``
     - frame 2 line 35
     - ``1fff``
     - ``0fff``
     - line 47 of frame 2 was named only as ``B + 2`` of the long line 45
   * - ``length_lines``
     - 1, 17, 33, 49
     - ``0380``, ``0e07``, ``8078``, ``0003``
     - ``81c0``, ``0703``, ``c03c``, ``0001``
     - short 8 names 7 to 9; short 17, first in its band, names line 16 of the band before; long 48, last in its
       band, names 47 and 48 and line 0 of the next band
   * - ``length_frames``
     - 1, 17, 30, 46
     - ``0003``, ``0000``, ``0007``, ``0006``
     - ``0001``, ``1000``, ``0003``, ``0002``
     - a bad line 0 names line 1 alone; the close that finds line 30 open names line 29 instead of raising ``length``
       without a line; the long line 0 of frame 1 names frame 1 line 1 alone
   * - ``length_pixel_reset``
     - 1
     - ``001f``
     - ``000f``
     - short line 0 names line 1, long line 3 names 2 to 4
   * - ``length_stray_start``
     - 17
     - ``0038``
     - ``001c``
     - long line 20 names 19 to 21
   * - ``length_report_reset``
     - 33 (folded), 49
     - ``0078``, ``0070``
     - ``003c``, ``0038``
     - lines 19 to 21, 36 to 38 and 52 to 54; the stimulus's line 53 now ends at beat 400, not 100, which lay in the
       inexact window

``frames``, ``frame_numbers``, ``overflow`` and the length cases gained their ``named`` lines, and ``length_idle``'s
band closed by the close after frame 1 line 0 is timed from the first line after that close. No other case changed,
and the regenerated sweep-time cases are identical.

Failing run on the release-1.3 patch (run ll-corrected-13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each changed or new test ran alone on this branch's RTL, the release-1.3 patch, with ``make known-misses`` and the
simulator (Poppy, one thread), which goes on after an error:

.. list-table::
   :header-rows: 1

   * - test
     - result
     - misses
   * - ``length_band_edges``
     - BENCH FAIL 14 errors
     - records 8, host 6
   * - ``length_frame_ends``
     - BENCH FAIL 8 errors
     - records 5, host 3
   * - ``length_idle``
     - BENCH FAIL 4 errors
     - records 3, host 1
   * - ``length_fold``
     - BENCH FAIL 3 errors
     - records 3
   * - ``length_lines``
     - BENCH FAIL 9 errors
     - records 4, host 5
   * - ``length_frames``
     - BENCH FAIL 6 errors
     - records 4, host 1, format 1
   * - ``length_pixel_reset``
     - BENCH FAIL 1 errors
     - records 1
   * - ``length_stray_start``
     - BENCH FAIL 2 errors
     - records 1, host 1
   * - ``length_report_reset``
     - BENCH FAIL 3 errors
     - records 2, host 1
   * - ``frames``
     - BENCH FAIL 3 errors
     - records 2, host 1
   * - ``resets_report``
     - BENCH FAIL 2 errors
     - records 2
   * - ``length_summary_fold``
     - BENCH FAIL 9 errors
     - records 2, host 7
   * - ``length_reset_held``
     - BENCH FAIL 2 errors
     - records 1, host 1

Some of the lines, from the logs of ``length_band_edges``, ``length_idle``, ``length_fold`` and ``length_frames``:

.. code-block:: text

    [records] control record 0 missing: 4800800000010000 (flag: frame 0 base line 1 causes 001000 lines 8000 strips 00)
    [records] control record 1 is 4800070700110000 (flag: frame 0 base line 17 causes 001000 lines 0707 strips 00),
      expected 4800038300110000 (flag: frame 0 base line 17 causes 001000 lines 0383 strips 00)
    [host] frame 0 line 16 is named by the model and by no flag record as a host reads them
    [records] control record 1 is 4800000700140000 (flag: frame 0 base line 20 causes 001000 lines 0007 strips 00),
      expected 4800020000140000 (flag: frame 0 base line 20 causes 001000 lines 0200 strips 00)
    [records] control record 1 is 4800000700310000 (flag: frame 0 base line 49 causes 001000 lines 0007 strips 00),
      expected 6800800300310000 (flag: frame 0 base line 49 causes 101000 lines 8003 strips 00)
    [format] flagged lines disagree with the causes in 4800000000110000 (flag: frame 0 base line 17 causes 001000
      lines 0000 strips 00)

The release-1.3 RTL flags line 20 of ``length_idle`` as long from the beats after the pause, never names line 15 of
the band before a bad first line, names frame 3 line 1 for the short last line of frame 2, and sends the flag record
of the band from 49 unfolded in ``length_fold``, since the band from 33 raises nothing. Sign-off's ``bench`` group
on the same sources gave 12 of 16 items: the four runs that hold a changed or new test failed at their first error
and the other eight passed, the workload at 110.1 kHz.

Results on the corrected RTL (run ll-corrected-rtl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``rtl/`` of commit 59e4c76 over this branch, every test of the table above passed alone but
``length_summary_fold`` (below), with no failed assertion in any log, ``length_mark_kept`` and ``length_mark_sent``
among them. ``length_fold`` reset the report domain after the ninth record with no record on the port, and the
folded record ``6800800300310000`` came 192.5 ns after the release. ``length_reset_held`` was also run on a scratch
copy of the corrected RTL whose pixel reset leaves ``held_mark`` and ``mark_pending`` as they were: it failed there
with ``control record not expected: 4800000100010000``, line 1 of the second pass taking the held mark. Sign-off's
``bench`` group passed, 16 of 16 items:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.3 tests on the release-1.3 patch
     - this branch on the corrected RTL
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - workload line rate
     - 110.1 kHz
     - 110.1 kHz (167 line periods of 1,090 cycles)
   * - all runs together
     - 85 s
     - 122 s
   * - longest run
     - 17 s (``frames,frame_numbers``)
     - 24 s (``resets_pixel`` with four length cases), 23 s (``frames,frame_numbers``)

The sweep-time run (12 cases, least slack 96 cycles in ``fine_pitch_strips``, as in release 1.3) and the five
random-start runs (``BENCH PASS, exit 0, 0 failed assertions`` each) passed on the corrected RTL too.

The host reading after an early summary (run ll-int-bench)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``length_summary_fold`` failed on the corrected RTL, and the fault lay in the interface's reading rule, not in the
RTL. An idle close after line 8 of frame 0 sends frame 0's summary while the frame goes on. ``rpt_tready`` is then
low from line 38 to line 78: eight defect records and the flag record of the band from 24 fill the FIFO and the port,
the flag record of the band from 40 is held, and the one from 56 folds into it, with no report reset. The records
matched the model exactly. The interface then let the host start a folded record's lines at the first line of the
frame after the last summary, here frame 1, so the folded record named nothing of frame 0:

.. code-block:: text

    [host] frame 0 line 47 is named by the model and by no flag record as a host reads them
    ...
    [host] frame 0 line 65 is named by the model and by no flag record as a host reads them
    NOTE 9 named lines, 6 not named by the 2 flag records received

A summary does not show whether it ended its frame, so the shortcut was dropped from the interface and from the
testbench's host reading: a folded record now names every processed line from the base line of the flag record
received before it. The interface also says that, with no flag record since the last pixel reset, the lines start
at the first line after that reset. The case joined the report-reset run. Run ll-int-bench put the corrected RTL
(with the later change that takes the idle close from ``token_idle_close`` alone), the cases and this reading
together and ran sign-off's ``bench`` group: 16 of 16 items passed, the workload at 110.1 kHz, the runs 160 s in all.
Run ll-int-bench-2 did the same once the change had been carried onto the narrower extractor and chainer: 16 of 16
items, 110.1 kHz, 128 s.

Not checked
~~~~~~~~~~~

* The model leaves out resets, so the first pass of a pixel reset case is compared as a subset only. A pixel reset
  with a held mark is tested only at a frame start, not at an idle close.
* The same-edge rules of the close (a start of line or a stray beat on the edge between the deciding and the acting
  edge, or on the acting edge) are not tested, nor is a line that a close finds open and that then goes on to its
  1,024th beat.
* No test is about the inexact window. The generator keeps every short line out of it, so the mark check in the
  chainer would fail if the timing broke.
* The host reading maps band lines through the testbench's own count of processed lines, where a host needs the
  frame length.
* Mutants, coverage and the gate-level runs were not run on the corrected RTL. The bench runs now take 122 s in all,
  against the 40 s that sign-off notes as slowing the mutant and gate-level groups. The sweep-time and random-start
  runs above were made on commit 59e4c76, before the idle close was taken from ``token_idle_close`` alone.
