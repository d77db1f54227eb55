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
