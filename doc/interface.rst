Width-and-gap checker interface
===============================

This is what is seen at the block's ports, with every case where two requests meet on one resource. The function behind
it is in the specification (*Width-and-gap checker specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_pix``
     - in
     - 1
     -
     - south
     - pixel clock, 8.333 ns (``func``), 40 ns (``shift``)
   * - ``clk_rpt``
     - in
     - 1
     -
     - south
     - report clock, 10.0 ns (``func``), 40 ns (``shift``)
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - south
     - pixel-domain reset, active low
   * - ``rpt_rst_n``
     - in
     - 1
     - async
     - south
     - report-domain reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also forces the clock gates on
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - selects the raw reset ports in place of the synchronized resets
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - both
     - south
     - chains 0 to 7 on ``clk_pix``, chain 8 on ``clk_rpt``
   * - ``pix_tdata``
     - in
     - 32
     - ``clk_pix``
     - west
     - four pixels, pixel ``4k`` in bits 7:0 up to ``4k + 3`` in bits 31:24, or a configuration word
   * - ``pix_tuser``
     - in
     - 3
     - ``clk_pix``
     - west
     - bit 0 start of frame, bit 1 start of line, bit 2 configuration word
   * - ``pix_tlast``
     - in
     - 1
     - ``clk_pix``
     - west
     - last beat of a line or of a configuration packet (not used)
   * - ``pix_tvalid``, ``pix_tready``
     - in, out
     - 1, 1
     - ``clk_pix``
     - west
     - handshake; ``pix_tready`` is low only in reset
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - 128, 1
     - ``clk_pix``
     - west
     - pass-through bus in
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 128, 1
     - ``clk_pix``
     - east
     - pass-through bus out, exactly two cycles later
   * - ``rpt_tdata``
     - out
     - 64
     - ``clk_rpt``
     - north
     - record
   * - ``rpt_tlast``
     - out
     - 1
     - ``clk_rpt``
     - north
     - high on a summary record
   * - ``rpt_tvalid``, ``rpt_tready``
     - out, in
     - 1, 1
     - ``clk_rpt``
     - north
     - handshake

A transfer takes place on a rising clock edge with valid and ready both high. Port timing is in the specification's
limits (``pix_*`` 3.3 ns, ``pt_in_*`` and ``pt_out_*`` 4.2 ns, ``rpt_*`` 4.0 ns).

Pixel stream
------------

A line is exactly 1,024 beats. Its first beat has ``pix_tuser[1]`` set, and the first line of a frame also has
``pix_tuser[0]``. A beat with ``pix_tuser[0]`` and without ``pix_tuser[1]`` is not allowed. A beat with
``pix_tuser[2]`` set is a configuration word, never a pixel beat, and may come anywhere.
Beats after the 1,024th of a line, and pixel beats before the first start of line, are discarded. A line of another
length gives undefined measurements in the line before it, in itself and in the line after it. It also ends the segments
that cross it, so their pairs can come on the line two before it. It still counts as a line of its frame and of its
band, so every other line keeps its place. Lines may follow back to back. Many short lines in a row can close bands
faster than they are swept, and such bands are flagged (``overrun``). A frame must have at least 48 lines.

Configuration words
-------------------

A configuration word carries an address in bits 31:24 and data in bits 23:0. It is written into the shadow set on the
clock edge that accepts it. The shadow set is copied into the frame set of the new frame's parity on each start of
frame, so a word that arrives before the start of frame ``f`` applies to frame ``f``. Words to other addresses are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - data bits
     - reset
   * - ``0x00``
     - ``THRESHOLD``
     - 7:0 threshold; a pixel at or above it is copper
     - 128
   * - ``0x01``
     - ``ORIGIN``
     - 15:0 swath origin in pixels, added to reported ``x``
     - 0
   * - ``0x10`` to ``0x1F``
     - ``RULE0`` to ``RULE15``
     - 23 enable, 22 kind (0 width, 1 gap), 21:18 class mask (bit ``k`` for class ``k``), 8:0 minimum in sixteenths of
       a pixel; a minimum above 256 is stored as 256
     - 0

Records
-------

Every record is 64 bits. Bits 63:62 give its type. Unused bits are 0.

.. list-table:: Defect record (type 0)
   :header-rows: 1

   * - bits
     - field
   * - 61:60
     - orientation class
   * - 59
     - kind, 0 width, 1 gap
   * - 58:55
     - rule index
   * - 54:45
     - measured value in sixteenths of a pixel, 1,023 if larger
   * - 44:29
     - ``x`` in pixels, swath origin included (16 bits, wrapping)
   * - 28:13
     - frame line
   * - 12:5
     - frame number (low 8 bits)

.. list-table:: Band flag record (type 1)
   :header-rows: 1

   * - bits
     - field
   * - 61:56
     - causes: bit 56 ``events``, 57 ``band``, 58 ``list``, 60 ``overrun``, 61 folded (an older held flag record was
       merged into this one); bit 59 is reserved and reads 0
   * - 55:48
     - strips flagged by ``list``
   * - 47:32
     - band lines flagged by ``events``, ``band`` or ``list``
   * - 31:16
     - frame line of the band's line 0
   * - 15:8
     - frame number of the band's line 0

.. list-table:: Summary record (type 2)
   :header-rows: 1

   * - bits
     - field
   * - 61
     - folded (an older held summary was merged into this one)
   * - 55:48
     - frame number
   * - 47:32
     - defect records written to the FIFO
   * - 31:16
     - defect records dropped (drop mode, report reset)
   * - 15:0
     - band flag records raised in the frame's bands

A summary is sent for a frame when the band that holds its last processed line has been swept. A band closed by an idle
close also sends one for the frame of its last line. A summary counts the frame's records since its previous summary,
so a frame that an idle close interrupts gets more than one. ``rpt_tlast`` is high on summaries only. Within one frame
the order of defect records between the four orientation classes is free. A band's defect records come before its flag
record, which comes before the summaries of the frames that end in it. A held flag record leaves before a held summary,
so a folded flag record that holds a later band can come ahead of an older band's summary. Counts saturate at 65,535.

Resets
------

``pix_rst_n`` low alone resets the whole pixel domain: configuration (to the values above), extractor, chainer, bands,
lists, rule check and counts, and the pass-through valid bits. ``pix_tready`` and ``pt_out_valid`` are 0 from the
assertion until two ``clk_pix`` edges after release, and ``pt_in_*`` beats at those two edges are not passed. Lines that
arrive before the first start of frame after release belong to frame 255 and use the reset values. The FIFO's write
pointer is kept. The report domain sees the pixel domain's reset through a synchronizer and discards the FIFO's
contents (its read pointer takes the synchronized write pointer) for as long as it sees it. A record already presented
on ``rpt_*`` stays until it is taken.

``rpt_rst_n`` low alone resets ``report_output`` and the FIFO's read side, except the read pointer, which is kept.
``rpt_tvalid`` is 0 from the assertion until two ``clk_rpt`` edges after release, and a record that was presented is lost
and is not counted. The pixel domain sees the report domain's reset through a synchronizer. It counts the records left
in the FIFO as dropped, whatever their frames, in the summary of the frame after the one it summarized last (frame 0
if it has sent no summary since a pixel reset). While it sees the reset it writes nothing into the FIFO, counts every
defect record as dropped, and holds and folds its control records. When the report domain leaves reset its read
pointer takes the synchronized write pointer, which discards what was left.

The FIFO's pointers are cleared only while both domains are in reset. Configuration, measurements and the pass-through
bus are not affected by a reset of the report domain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - contour table entry
     - read of an entry that is being written back
     - the read returns the entry as written (bypass), so back-to-back crossings in one bin chain correctly
   * - line buffer
     - read and write of one word
     - reads on the first beat of a pair and writes on the second, so they never meet
   * - sweep list
     - retire and insert at the same position
     - one operation a clock; every retire that the segment's target line calls for comes first
   * - sweep list
     - several entries due to retire
     - the lowest key retires first
   * - segment bank
     - carry write and chainer write in one bank
     - the chainer writes, the carry write waits for a free cycle of that bank
   * - segment pair
     - chainer fills the pair still being swept (overrun)
     - the sweep stops and flags ``overrun``, the chainer writes
   * - chainer queue
     - an event while the queue holds 20 entries, or while two line tokens wait behind its head
     - the event is dropped, in order of ``x``, and flags the line; line tokens are never dropped
   * - band
     - a segment beyond the band's limit (448 at 24 list entries)
     - dropped, flags the line being processed and the band
   * - defect FIFO
     - write when full, read when empty
     - never happens: writes wait for room and reads wait for data
   * - defect FIFO
     - defect record with one free entry
     - waits, or in drop mode is dropped and counted; the last entry is for control records
   * - control records
     - a flag record or summary while one of its type is held
     - folded into the held one
   * - configuration
     - a configuration word on the beat just before a start of frame
     - the word is in the shadow set when the start of frame copies it, so it applies to that frame
   * - rule table
     - a measurement breaking several rules
     - the lowest rule index is reported
