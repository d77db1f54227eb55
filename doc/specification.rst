Width-and-gap checker specification
===================================

The block checks conductor widths and gaps in one 4,096-pixel swath of a line-scan image of a bare printed circuit board.
Four pixels arrive on every clock of ``clk_pix`` (120 MHz). We threshold them, find the copper edges with sub-pixel
precision, link the edges from line to line into straight segments of four orientation classes, and sweep each class with
a sorted active list. Two facing edges of opposite polarity give a conductor width or a gap. Every value below its rule
becomes a 64-bit defect record on the report stream, which runs on ``clk_rpt`` (100 MHz, asynchronous to ``clk_pix``).
A 129-bit pass-through bus crosses the block from west to east with exactly two register stages.

The ports, the configuration words and the record formats are in the interface description (*Width-and-gap checker
interface*). This document gives the function, the pipeline, the memories, the clocks and the floorplan, and derives
the main sizes and margins. The reference model in ``model/`` implements this document and is the arbiter where the RTL
and the text could be read two ways.

Units and coordinates
---------------------

* A pixel is 8 bits. A pixel is copper when its value is at least the threshold ``T``.
* ``x`` is the pixel column in the swath (0 to 4,095). Sub-pixel positions are in sixteenths of a pixel, so ``x16``
  runs from 0 to 65,535 and the centre of pixel ``x`` lies at ``x16 = 16x``.
* Lines are counted from the start of each frame (``frame line``, 16 bits, wrapping). Line numbers grow down the image.
* A band is 16 consecutive processed lines. ``band line`` (0 to 15) is the line's place in its band.
* Orientation classes are coded 0 to 3 for 0, 45, 90 and 135 degrees. The angle of an edge is measured from the x axis
  towards growing line numbers, so a 45 degree edge runs from upper left to lower right and keeps ``x - y`` constant.
* Polarity 1 (rising) means that copper lies on the side of the growing key: right of a vertical or diagonal edge, below
  a horizontal one. Polarity 0 (falling) is the opposite.

Function
--------

Configuration
~~~~~~~~~~~~~

Configuration words ride the pixel stream, flagged in ``pix_tuser[2]``, and are written into the shadow set as they
arrive. At every start of frame the shadow set is copied into the frame set of that frame's parity (frame number bit 0).
Every later stage uses the frame set that belongs to the frame of the data it handles. A packet that arrives before the
start of frame ``f`` therefore applies to frame ``f``, and a packet inside frame ``f`` applies to frame ``f + 1``.

Two frame sets are enough while frame ``f - 1`` has left the block before frame ``f + 1`` starts. The last records of a
frame leave at most two bands and two lines after its last line (derived under *Latency*), so every frame must have at
least 48 lines. Shorter frames are not supported, and their records may use the next set's rules.

Edge extraction
~~~~~~~~~~~~~~~

The extractor holds the two lines before the current one. When line ``y`` arrives, line ``c = y - 1`` is the centre of
a 3x3 window with rows ``top = c - 1``, ``centre = c`` and ``bottom = c + 1 = y``. Centre lines 1 to ``N - 2`` of a frame
of ``N`` lines are processed. At the swath edges the missing column repeats the edge pixel.

At every centre pixel ``x`` the Sobel gradient is

* ``gx = (top[x+1] + 2 centre[x+1] + bottom[x+1]) - (top[x-1] + 2 centre[x-1] + bottom[x-1])``
* ``gy = (bottom[x-1] + 2 bottom[x] + bottom[x+1]) - (top[x-1] + 2 top[x] + top[x+1])``

and, with ``ax = |gx|`` and ``ay = |gy|``, its class is

* 2 (90 degrees) if ``5 ay <= 2 ax``,
* else 0 (0 degrees) if ``5 ax <= 2 ay``,
* else 3 (135 degrees) if ``gx`` and ``gy`` are both non-negative or both negative,
* else 1 (45 degrees).

The limits 2/5 stand for tan 22.5 degrees (0.414) and keep the classifier free of multipliers.

A horizontal crossing ``H(x)`` lies between ``centre[x]`` and ``centre[x+1]`` (``x`` from 0 to 4,094) when exactly one of
them is copper. A vertical crossing ``V(x)`` lies between ``centre[x]`` and ``bottom[x]`` on the same condition. The
fraction of a crossing from value ``a`` to value ``b`` is ``floor(16 |T - a| / |b - a|)``, limited to 15, and is computed
by a pipelined four-bit restoring divider. The polarity is 1 when ``b`` is copper.

A pixel on a ridge or valley one pixel across sees a nearly symmetric window, so its class says nothing about the edges
beside it. With ``s(x)`` true when ``centre[x] >= T``, pixel ``x`` is thin when ``s(x - 1)`` and ``s(x + 1)`` both
differ from ``s(x)``. The edge pixels of the swath repeat themselves and are never thin. Crossings are classified as
follows:

* ``H(x)`` takes the class of ``x + 1`` when ``x`` is thin, and the class of ``x`` otherwise. The two edges of a thin
  diagonal then take the classes of the pixels on either side of the ridge, which mirror each other.
* ``V(x)`` is horizontal when ``x`` has class 0, or when ``s(x - 1) = s(x) = s(x + 1)`` and ``top[x]`` and
  ``bottom[x]`` are on the same side of ``T``, as below a line or gap one pixel high. That test reads the threshold
  alone, so it holds under pixel noise, where the gradient of such a pixel is noise. The ridge pixel of a thin
  diagonal has its row neighbours on the other side, so its ``V(x)`` is not horizontal.

The crossings then become events, at most one for each pixel.

* ``H(x)`` of class 1, 2 or 3 becomes a crossing event at ``x16 = 16x + fraction``, unless ``V(x)`` joins a run.
* ``H(x)`` of class 0 is dropped, since that edge is found by the vertical crossings.
* A horizontal ``V(x)`` joins a run. A run is a maximal set of consecutive pixels with such a crossing and the same
  polarity. It becomes one run event with its first and last pixel, its polarity and the fraction of its first pixel.
  A long horizontal edge therefore costs one event.
* Any other ``V(x)`` is dropped, since that edge is found by the horizontal crossings.

Events leave in order of ``x``, with a run counted at its last pixel. The extractor takes pixels ``4g`` to ``4g + 3`` in
one clock (group ``g``). The extractor handles four pixels a clock and
passes at most two events a clock. Further events in the same clock are dropped and flag the line (cause ``events``).
A pattern of one conductor every four pixels is the densest that loses nothing here.

Contour chaining
~~~~~~~~~~~~~~~~

Run events become 0 degree segments at once, with no chaining. Crossing events are linked to open contours held in the
contour table, 256 entries addressed by ``{x[11:5], polarity}``, so each entry serves one polarity in a 32-pixel bin.
An entry holds the class, the first point (``x16`` and band line) and the low five bits of the last pixel column of one
open contour. Two 256-bit registers mark each entry open, and touched in the current line.

For a crossing at pixel ``x = x16 >> 4`` with class ``k`` and polarity ``p``, the chainer reads the entry and decides:

* Open and not yet touched in this line: the crossing continues the contour if the classes agree, the last column is
  within one pixel of ``x``, and the crossing's key (below) is within 4 sixteenths of the contour's first key. The entry
  then takes ``x`` as its last column. Otherwise the contour is closed (last line is the previous line) and a new one
  starts at the crossing.
* Open and already touched in this line: the crossing becomes a segment of one line, and the entry is kept.
* Not open: a new contour starts at the crossing.

At the end of every line, each open contour that was not touched is closed, in order of table address (the closing
scan). At the end of a band, at a change of frame and at an idle close (see *Bands*), after the line's closing scan, a
second scan (the flush) closes every contour still open, also in order of address. The segments of one line are
therefore written in a fixed order: one segment for each event in turn (a run's segment, a closed contour, or a segment
of one line), then the closing scan, then the flush where there is one. The key drift limit of a quarter pixel closes a segment
when an edge bends, so each segment's key holds within a quarter pixel along its whole length. A contour that moves into
the next bin also starts a new segment.

The key of a point in class ``k`` at ``x16`` and band line ``b`` is

* class 2: ``x16``
* class 1: ``((x16 - 16 b + 256) * 181) >> 8``
* class 3: ``((x16 + 16 b) * 181) >> 8``
* class 0: ``16 b + fraction`` (the run's line)

The diagonal keys are the perpendicular offset, since ``181/256`` is ``1/sqrt(2)`` within 0.02%. They fit 16 bits
(at most 46,504), and ``y`` counts from the band's first line, so they never wrap. A segment's key is its first point's key.

The chainer takes one event a clock through a 32-entry queue that accepts two events a clock. Line tokens go through the
same queue, so that each line's events stay between its own token and the next. An event takes an entry only while the
queue holds fewer than 20 entries and at most one line waits behind the head, counting every line of a merged token
entry (below). Otherwise it is dropped and flags the line (cause ``events``). The queue never stalls the input. Its
closing scan and flushes take one clock for each contour they close. The queue sustains 1,090 events a line on average
over a band, which is one conductor every 7.5 pixels. At a band's end the flush closes every open contour ahead of the
next line's events. About 240 open contours, as 300 edges a line give, hold those events back long enough for the queue
to fill, so some are dropped and flag the new band's line 0 (cause ``events``).

The extractor sends the token of centre line ``c`` with the start of line ``c + 1``, however short that line is, and
lines of one beat bring a token every clock. A token is never dropped:

* A token of the next line of the same frame, with no event queued since the last token, extends that token's entry,
  which then stands for a run of lines. Events dropped inside such a run flag every line of the run but its last.
  The head entry and the first token after an idle close are never extended.
* The chainer's line-done step steps through the lines of an entry. With no contour open and no event in its pipeline
  the scans would close nothing, so the line done leaves at once, with its band close, one line a clock.
* An entry is therefore needed only by a token that follows an event, an idle close or the start of a frame. When an
  event is taken the queue holds at most 20 entries and at most two lines, the head's and the one whose events
  arrive. Behind them come at most one token that follows events and one entry for each frame that starts while the
  chainer works through what is queued. That work is at most ``2 x 20`` clocks for events, 4 x 12 for the steps of
  tokens with contours open and 256 for contours that the events or earlier lines left open, some 350 clocks. Every
  line that arrives later adds one clock of work and arrives at least a clock after the last, so the work queued
  never grows past that figure until the chainer is back within a line of the stream, whatever the line lengths. A
  frame has at least 48 lines of at least one clock, so at most 9 frames start in that time, and the queue holds at
  most 30 entries. A line done therefore comes at most some 350 clocks after the token of the next line.

The segment store takes a line done and a band close in any clock, together or apart. Such bursts close bands faster
than they can be swept, and each band whose sweep is cut short is flagged (cause ``overrun``).

Chaining has a tighter limit than the queue. Each table entry holds one contour, so two edges of the same polarity in one
32-pixel bin leave the second as segments of one line, one on every line. The table therefore chains at most 256 open
edges a line, and a crossing that finds its entry taken is never lost. A band of 448 segments holds 28 such edges on each
of its 16 lines. Conductors at a pitch of 32 pixels or more chain fully, and finer pitches are measured correctly only
while the band's segment count stays within its limit. Above that, the band is flagged (cause ``band``).

Bands
~~~~~

Bands count processed lines on the line stream and are not restarted at a start of frame. A band holds up to
``1024 - 24 LIST_ENTRIES`` segments (448 at 24 entries). A further segment is dropped and flags the band (cause ``band``). When no pixel beat has arrived for 8,720
cycles (eight line periods) and the sweep of the other pair has finished, the open band is closed early (idle close).
Every cycle without a pixel beat counts, blanking and configuration beats included, and a band is open once a line token
has been sent since the last idle close. The next processed line then starts a new band. While the other pair is still
being swept the idle close waits, and a beat that arrives first restarts the count, so the band goes on filling. An idle
close therefore never cuts a sweep short. A frame may start inside a band, and the band's descriptor records the band line
where the new frame's first line lies.

Segments are written in the order in which their contours close. This is the order of their last line except for
segments of one line, which can come ahead of the segments that close at the end of the previous line. The sweep
allows for this (below).

Sweep
~~~~~

The sweep covers a band in eight strips of 512 pixels. Strip ``s`` takes every horizontal and vertical segment whose
reference pixel lies in ``[512 s - 16, 512 s + 528)``, and every diagonal segment whose reference pixel lies in
``[512 s - 48, 512 s + 560)``. The 16-pixel margin is the largest rule value, so every pair whose lower-key edge lies in
the strip's core ``[512 s, 512 s + 512)`` is found. The reference pixels of a diagonal pair lie up to 43 pixels apart,
since the pair's entries can start up to 31 lines apart along the edge (below), so the diagonal margin is 48 pixels. A
pair is reported only when its lower-key entry lies in the core, so each pair is reported by one strip. The reference
pixel is the first point's column for diagonal and vertical segments, and for a horizontal pair the start of the two
edges' overlap. The lists restart for every strip.

For each strip the band is read twice, two words a clock.

* The backward pass reads the segments from the last to the first and feeds the 45, 90 and 135 degree lists. It then
  reads the strip's carried diagonal entries and feeds them to the 45 and 135 degree lists.
* The forward pass first loads the strip's carried horizontal entries, then reads the segments from the first to the last
  and feeds the 0 degree list.

A list for class 1, 2 or 3 keeps its entries sorted by key. Each entry holds the key, the polarity, the first band line,
the frame parity, whether it lies in the core, and the reference pixel. An entry of a diagonal list (class 1 or 3) also
holds its last band line. The list keeps a sweep line, which starts at 15. For each segment, in the order read:

1. The target line is the lower of the sweep line and the segment's last band line.
2. While an entry is due, the due entry with the lowest key is retired. Its two neighbours become adjacent and are
   paired. In the 90 degree list an entry is due when its first band line is above the target (a larger number). In a
   diagonal list it is due when its first band line is more than 12 lines above the target, or when the segment
   continues it (below).
3. The sweep line becomes the target.
4. The segment is inserted after every entry with an equal or lower key. It is paired with its left neighbour and then
   with its right neighbour. A list that already holds ``LIST_ENTRIES`` entries drops the segment instead and flags the
   line and the strip (cause ``list``).

At the end of the pass the list is cleared without pairing.

Two entries ``lo`` and ``hi`` (``lo`` with the lower key) form a pair when their polarities differ and their frame
parities are equal. The pair is a width when ``lo`` is rising and a gap when it is falling. Its value is
``D = hi.key - lo.key`` in sixteenths of a pixel, its position is ``lo``'s reference pixel and the sweep line, and it is
reported when ``lo`` lies in the core. A pair made by a retirement takes the sweep line from before step 3, and among
entries with equal keys the one nearer the start of the list retires first. A dropped segment flags the target line.

Diagonal pairs
~~~~~~~~~~~~~~

Two facing points of parallel 45 or 135 degree edges a distance ``d`` apart lie ``d / sqrt(2)`` lines apart, up to 11.3
lines at the 16-pixel rule limit, and their rows up to 12 apart. The diagonal lists therefore keep an entry for 12 lines
past its upper end, and pair two entries only when the edges overlap along their direction, so that ``D`` is the true
distance between them. Two chamfered pad corners that face each other on no common line are measured, and two edges
that share lines but are offset along their direction are measured only where they overlap.

Each segment is taken to cover half a line beyond its first and last lines. Along a class 1 edge the position is
``sqrt(2) y + key`` and along a class 3 edge it is ``key - sqrt(2) y``, so two segments overlap when

* class 1: ``R(lo.first - hi.last - 1) <= D <= R(lo.last - hi.first + 1)``
* class 3: ``R(hi.first - lo.last - 1) <= D <= R(hi.last - lo.first + 1)``

where ``R(n) = (362 n) >> 4`` is ``sqrt(2) n`` pixels in sixteenths (an arithmetic shift, so ``R`` of a negative ``n`` is
negative). A pair of diagonal entries that do not overlap is neither measured nor flagged.

Entries that linger sit between live entries in key order. At an insert, a diagonal neighbour that does not overlap the
new segment, or lies in the other frame, is looked past: the segment is paired with the entry beyond it instead, on
each side. A pair with two such entries between its edges is made only when one of them retires, and a pair whose
blocking entry outlives both edges is not measured.

One edge often arrives as several segments, split where it moves into the next 32-pixel bin of the contour table, or as
segments of one line. A diagonal segment continues an entry when both have the same polarity and frame parity, their
keys differ by at most 4 sixteenths (the chainer's drift limit), and the entry's first band line is the line below the
segment's last. Such an entry is due at once in step 2, and the segment takes its last band line, so that one entry
stands for the edge. The continued entry retires without pairing its neighbours, since the segment takes its place.

A diagonal pair can span two bands, and only entries whose last band line is 4 or more can face the next band. When a
diagonal list meets its first segment whose last band line is 2 or less, or the end of its own segments, it writes its
entries whose last band line is 4 or more to its own carry slots for the strip in the pair being filled, in order of
key (the 135 degree list from the highest key down), and the pass waits until they are written. Segments of one line
can follow segments that close one line higher, so the list waits for line 2. No entry has retired by then, since an
entry lingers 12 lines and the target is still 3 or more, so the list holds every diagonal segment of those lines. Each
list has ``LIST_ENTRIES`` slots a strip, so this carry never overflows. The slot counts of a pair are cleared when the
pair starts to fill, so a band that follows an idle close reads no carried entries.

After the strip's own segments, the backward pass reads the strip's carried entries from the band before, once for each
last band line from 15 down to 4, and feeds the entries with that last line to their lists as carried segments whose
band lines are 16 lower (-16 to -1). The lists go on sweeping into those lines, so a carried segment is inserted, paired
and continued like any other. A carried segment with last band line -1 can continue an entry of this band that starts on
line 0, and the merged entry then has a part on each side of the boundary. A pair made at a negative sweep line is
reported at that line of the band before, as a carried horizontal edge is. A carried segment that is dropped flags
line 0.

A pair made at a negative sweep line is reported only when its edges face each other across the band boundary alone.
It is not reported when the parts of its two entries on lines -16 to -1 overlap, since the band before reported it,
nor when their parts on lines 0 to 15 overlap, since this band's own segments measured it. Overlap is tested as above,
on the parts. Along a 45 degree edge the entry with the lower key faces lines further down, and along a 135 degree edge
the entry with the higher key does. Reading the 45 degree slots from the lowest key up and the 135 degree slots from
the highest key down therefore leaves every entry of this band that a later carried segment continues on the side of
the segment being inserted where it can face only lines of this band, so no pair is judged before its continuation.

A diagonal key depends on the band line of the segment's first point, and 16 lines move it by exactly 181. All keys of
a list must refer to the same band. The 135 degree list therefore adds 181 to the keys of the band's own segments, and a
carried entry is written with its key plus 181 (45 degrees) or minus 181 (135 degrees). Keys then stay positive and
within 16 bits.

No list measures the distance between two corners whose edges do not face each other, such as the ends of two
diagonal traces offset along their direction. The same holds for two rectangles that meet corner to corner.

The 0 degree list keeps entries in order of ``x``, with disjoint ranges. A strip takes a horizontal segment that
overlaps ``[512 s - 16, 512 s + 527]`` and clips its range to that window, so remnants and carried entries never lie
outside it. Each entry holds a range of pixels, the line and
fraction as ``y16 = 16 b + fraction`` (signed, so that carried entries lie at -256 to -1), the polarity and the frame
parity. It holds, for each stretch of ``x``, the last horizontal edge above the sweep. A new edge ``E`` is handled so:

1. If the list holds ``LIST_ENTRIES - 1`` entries or more, ``E`` is dropped and flags its line and the strip (cause
   ``list``), since ``E`` can add two entries.
2. Each entry ``P`` whose range overlaps ``E``'s, in order of ``x``, is paired with ``E``: a width when ``P`` is rising
   and ``E`` falling, a gap when ``P`` is falling and ``E`` rising, and no pair when they agree or their frame parities
   differ. The value is ``E.y16 - P.y16`` and the position is the start of the overlap on ``P``'s line. It is reported
   when the overlap starts in the core. The part of ``P`` that ``E`` covers is then removed, which leaves up to two
   remnants.
3. ``E`` is inserted.

At the end of the forward pass the entries with ``y16 >= 0`` (edges of this band), in order of ``x``, are written into
the strip's horizontal carry slots of the pair being filled, with 256 subtracted from ``y16``. These include the remnants of this
band's edges. A strip has ``LIST_ENTRIES`` horizontal carry slots, as many as its list can hold, so this carry never
overflows. A horizontal conductor whose two edges lie in two bands is therefore always measured, up to the 16-pixel rule
limit. Carried entries are loaded without pairing and are never dropped, so a pair of two carried entries is not
reported again. A band closed by an idle close carries nothing.

Rule check and report
~~~~~~~~~~~~~~~~~~~~~

Measurements from the four lists pass through short queues to a round-robin arbiter, one a clock. A measurement breaks
rule ``i`` when the rule is enabled, its kind matches, its class mask has the measurement's class, and the value is below
its minimum. The lowest such ``i`` is reported in a defect record, with the swath origin of the measurement's frame
added to ``x``. A measurement that breaks no rule is not reported.

The defect FIFO holds eight records. A defect record needs two free entries, so one entry stays free for band flags and
summaries. When the FIFO has no room the rule check, and then the lists, stall. While a sweep is still running after the
band being filled has passed its band line 8, the rule check stops stalling: a defect record that finds no room is then
dropped and counted. If the band being filled closes while the sweep still runs, the sweep of the older band stops
where it is (cause ``overrun``) so that the pair can be filled again.

The frame line and frame number of a measurement come from its band line through the band's descriptor: lines from
the change onwards belong to the new frame, the others to the band's first frame. A carried edge (band line -16 to -1)
takes the band's first frame and its base line plus the band line.

After the last measurement of a band, the rule check sends the band's flag record if any cause was raised, then a summary
for each frame that ended in the band, the earlier frame first. A frame's summary counts its defect records by their
frame number, and the flag records of every band that holds lines of the frame. A control record that finds no room is held. A later one of the same type is
folded into the held one: flag masks are ORed and counts are added, and the held record takes the newer band or frame.

Latency
~~~~~~~

A line enters the extractor one line after it arrives. A band closes about one line after its last line arrives, and it
is swept while the next band is filled, so its last record leaves at most one band later. The last record of a frame
therefore leaves within two bands and two lines of its last line, which is 34 lines. The next frame's start of frame
overwrites the frame set of the frame before, so 48 lines leave 14 lines of margin.

Pipeline and memories
---------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - memory
   * - ``pixel_input``
     - accepts beats, decodes configuration words, counts lines and frames, keeps the shadow set and two frame sets
     -
   * - ``edge_extractor``
     - line buffers, 3x3 window, Sobel class, crossings, dividers, runs
     - two ``sram_sp_512x64`` line buffers
   * - ``contour_chainer``
     - event queue, contour table, closing scan
     - ``sram_2p_256x32`` contour table
   * - ``segment_store``
     - band descriptors, two pairs of banks, write and read ports, carry writes
     - four ``sram_sp_512x64`` banks
   * - ``sweep_engine``
     - strips, passes, carry, drop and overrun control
     -
   * - ``sweep_list``
     - one sorted active list (four instances)
     -
   * - ``rule_check``
     - arbiter, rule compare, record formats, counts, held control records
     -
   * - ``defect_fifo``
     - eight-entry asynchronous FIFO with Gray pointers
     -
   * - ``report_output``
     - presents records on ``rpt_*``
     -
   * - ``passthrough_pipe``
     - two register stages for ``pt_in_*``
     -

Line buffers
~~~~~~~~~~~~

Each line buffer holds one line of 4,096 pixels as 512 words of eight pixels. A word needs two beats. On the first beat of
a pair both buffers are read at word ``w``. On the second, buffer 0 is written with the current line's word ``w`` and
buffer 1 with the word just read from buffer 0. Buffer 0 therefore always holds the previous line and buffer 1 the line
before it, and each buffer is read and written on alternate cycles with no conflict.

Segment store
~~~~~~~~~~~~~

The four 512x64 banks form two pairs (banks 0 and 1, banks 2 and 3). Segment address ``a`` of a pair lies in bank
``a[0]`` of the pair at word ``a >> 1``. The top ``24 LIST_ENTRIES`` addresses are the carry region,
with ``LIST_ENTRIES`` slots for each strip and each of the 45, 135 and 0 degree lists. At 24 entries the band holds
addresses 0 to 447, and slot ``i`` of strip ``s`` lies at ``448 + 24 s + i`` (45 degrees), ``640 + 24 s + i`` (135
degrees) or ``832 + 24 s + i`` (0 degrees). A diagonal slot holds a list entry in the segment word's layout, with the key
as the next band's list will use it and the reference pixel as the first pixel (fraction 0).

The carry region grows by ``24`` addresses for each list entry, so a larger ``LIST_ENTRIES`` costs the band three
segments a strip for each entry (256 segments at 32 entries). The chainer fills one pair while the sweep reads the other, two words a clock. Carry writes
go to the pair being filled. The chainer's writes come first, and a carry write waits for a cycle in which its bank is
free, which comes at least every other cycle.

Segment word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - class 1, 2 or 3
     - class 0
   * - 63
     - 0
     - 0
   * - 62:61
     - class
     - class (0)
   * - 60
     - polarity
     - polarity
   * - 59
     - frame parity
     - frame parity
   * - 58:55
     - first band line
     - band line
   * - 54:51
     - last band line
     - band line
   * - 50:35
     - first ``x16``
     - bits 50:47 fraction, 46:35 first pixel
   * - 34:23
     - last pixel
     - last pixel
   * - 22:7
     - key
     - 0
   * - 6:0
     - 0
     - 0

Sizes
-----

The requirements estimate the checker at about 31,000 cells, and the limits set a ceiling of twice that, 62,000
logic cells, which sign-off's size check allows to be exceeded by half. The size is measured. At ``LIST_ENTRIES`` =
24 the first synthesis (run synth-24) counted 52,033 logic cells and 11,186 registers. The diagonal pairing of the
second review doubled the two diagonal lists and brought release 1.0 to 67,726 logic cells (buffers and ties aside)
with 11,851 registers. The group clock gates, the narrower diagonal lists and a higher synthesis effort (the area
record) took the design to 59,195 logic cells with the same 11,851 registers and 251 clock gates, and its standard
cells from 1,222,410 to 1,053,635 um2 in synthesis (run release-1.1). The 90 degree list's third queue item and the
open-in-reset gates brought release 1.2 to 59,424 logic cells, 11,888 registers, 252 clock gates and 1,054,455 um2
(run release-1.2). Release 1.3 synthesized the same RTL, and its floorplan added 15 spare groups after synthesis.
In release 1.4 the edge extractor and the contour chainer dropped 192 registers that held more than later stages
read, or what other registers already held (the area record), which brought the synthesis to 59,617 logic cells,
11,696 registers and 1,047,875 um2 of standard cells (run area-end). The floorplan adds 34 spare groups: 68 scan
flops, 374 gates and 136 tie cells, 9,500 um2 (*Spare cells*). The line-length change of the metal revision adds 10
registers in its patched RTL and takes them from the spare flops.

The estimate was low because the kit has no flop with an enable, a list entry came to about 190 cells with its
neighbour reads and 16-bit compare, a diagonal entry to about 440 with its continuation and overlap compares, and the
chainer to 7,500 cells, 3,500 of them in the 512 open and touched flags with their scan encoder. The group gates
remove most of the selects that the missing enable flop cost (about 16 um2 a held bit), and a list entry's select
now chooses only among its sources.

``make unit-sizes`` counts each unit from a synthesis that keeps the units apart, at the default effort, so its
total differs from the flat netlist's. At the RTL of release 1.2, whose 90 degree list has a third queue item:

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - registers
   * - the two diagonal lists
     - 12,864 and 12,102
     - 1,273 each
   * - 90 degree list
     - 6,208
     - 1,109
   * - 0 degree list
     - 6,079
     - 1,180
   * - sweep control, strips and carry
     - 3,914
     - 804
   * - contour chainer
     - 7,502
     - 2,106
   * - edge extractor
     - 5,525
     - 1,244
   * - rule check and three configuration sets
     - 2,573
     - 493
   * - pixel input
     - 1,535
     - 846
   * - defect FIFO and report port
     - 1,212
     - 694
   * - segment store
     - 1,497
     - 604
   * - pass-through, resets and the top
     - 269
     - 262
   * - total
     - 61,280
     - 11,888

Macros are left out of the logic cells. The registers are those of synthesis; scan replaces each by a scan flop.

``LIST_ENTRIES`` is 24, the end of the accepted range nearest the plan. At 24 entries a strip's 544-pixel window holds
the vertical edges of conductors down to a pitch of about 46 pixels. A row of pads at a 40-pixel pitch overflows the
90 degree list, which flags its lines. The diagonal lists hold a 45 degree bus of 6-pixel traces at a 38-pixel pitch
across the traces, except in the band where a frame starts and the band after it. There the older frame's entries
linger beside the new frame's for 12 lines and are carried into the next band with them, so the lists overflow and
flag some lines.

Throughput
----------

A line is 1,024 beats of four pixels, and 66 cycles of blanking give 1,090 cycles, which is 110.1 kHz at 8.333 ns.
``pix_tready`` is high except in reset, so the block takes four pixels every clock.

A band lasts 16 x 1,090 = 17,440 cycles. Each strip reads the band twice at two words a clock, which is at most
2 x 224 cycles, 12 for the horizontal carry slots and 12 x 24 for the diagonal ones, so the eight strips need at most
5,984 read cycles. The diagonal carry writes, at most 48 a strip, go to the other pair and wait only for the chainer's
writes. A list does one insert or one retire a clock, so a segment costs its list two cycles in each strip that takes
it. With the measurements of a typical band this leaves more than half the band's time for back-pressure.

Each list takes its segments through an input queue of two items, three for the 90 degree list. A word whose list's
queue is full is dropped, and so is every word read after it, for any list. The reads go back to the dropped word
itself, in the pass, carried line and slot side that it was read in, and start again at once, so that it returns five
cycles later. Only a diagonal list's DUMP token holds the reads, until that list has written its carry slots. A token
goes into a queue only when the queue has room, and a DUMP counts as sent only once it is in. An overrun clears the
queues and the reads in flight. Fine-pitch traces put most of a dense band's words into the 90 degree list as segments
of one line, and its third item shortens the list's wait at each restart.

The sweep of a band has a bound that the testbench checks at the report port. Without back-pressure, the last record
of a band that raises no flag leaves within ``1.25 S + 450`` cycles of the start of the second line after the band's
last line. ``S`` is the band's sweep estimate, the sum over its strips of the larger of the band's reads (two words a
clock) and two cycles for each segment of its busiest diagonal or vertical list, the larger of the reads and two
cycles for each horizontal segment, 16 cycles, and 12 reads for every two of the strip's carried diagonal slots, plus
1.2 cycles for each defect record.

Clocks and resets
-----------------

``clk_pix`` drives everything but the FIFO's read side and ``report_output``, which run on ``clk_rpt``. Eight unit
clock gates save power: one per list, enabled while the list has work, and one per segment bank, enabled for the bank's
accesses and for the cycle that captures its read data. Their enables come straight from flops. A bank's read-data
capture flops sit on that bank's gated clock, so the macro and its capture flops share a branch of the tree.

The kit has no flop with an enable, so a register that holds its value would need a select in front of every bit.
Instead, a group of at least eight bits that loads on one condition takes a group clock gate, enabled by that
condition, and 244 group gates stand beside the eight unit gates:

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - gates
   * - each 45 and 135 degree list
     - every entry, head, second, each pair slot, the neighbour read
     - 31
   * - 90 degree list
     - every entry, head, second, third, each pair slot, the neighbour read
     - 32
   * - 0 degree list
     - the start, stop and upper fields of every entry, head, second, each pair slot, partner, carry word
     - 80
   * - contour chainer
     - every event queue entry, the current line
     - 33
   * - edge extractor
     - line, count, run and window registers, the token line
     - 9
   * - pixel input
     - each frame set
     - 2
   * - rule check
     - each list's measurement slot, the record, flag and summary registers
     - 7
   * - defect FIFO and report port
     - every word, the read register, the report data
     - 10
   * - sweep engine and segment store
     - band, carry and output stage registers, the band descriptor and line-done registers
     - 9

An entry gate opens when the entry shifts or loads, and its select then only chooses among its sources. A group
gate's enable is the whole load condition of its group, synchronous clears included, and it is built from flops
and input ports of the gate's own clock. Each gate's setup check times it, so the input port budgets cover the
frame sets' enable (``pix_tvalid`` and ``pix_tuser``) and the report data's (``rpt_tready``). Every enable is
known from the first edge after reset, since it is a function of registers with a reset or is masked by one. A
gate whose group has a reset is also open while that reset is low, as the unit gates are, so that the group clears at a
clock edge even in a simulation where the reset never falls. A group gate behind a unit gate is clocked by the unit
gate. The clock tree balances every register of a clock
through its gates.

These registers are never behind a group gate: those that capture an input port, the banks' capture flops, the
synchronizer stages and the Gray pointers that they sample, and the reset synchronizers. Every clock gate passes the
clock while ``scan_en`` is high, so each scan flop shifts. Smaller groups, and registers whose bits load on
separate conditions (the chainer's open and touched flags, the flag lines), keep their selects.

Each reset is asserted asynchronously and released through ``reset_sync`` on its own clock. ``test_mode`` selects the
raw reset ports in place of the synchronized ones. The effects of a reset of one domain alone are in the interface
description.

Each domain's reset reaches the reset pins of its flops through a buffer tree that the placement script plans, as the
clock's is, rather than through the electrical and timing repairs, which had strung the pixel reset into a chain of
some 45 buffers (6.4 ns at the slow corner). The reset pins are split by location into clusters of at most eight, each
driven by a buffer at its centre, and the buffers are clustered the same way, level by level, until at most eight are
left, which hang on a root buffer (``buf_16``) beside the synchronizer's select. The leaves are ``buf_4``, the next
level ``buf_8`` and the levels above ``buf_16``. The tree is then kept from every repair. The pixel reset drives 2,411
reset pins, spare flops included, through the root and three levels, 346 buffers, and the report reset drives 9 pins
through the root and one level. The other loads of a reset (clock gate enables, ``pix_tready`` and the FIFO's read
side) stay on the select's own net, which the repairs buffer as any other.

Every path between the clocks is one of these crossings, each bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk_pix`` period with ``set_false_path -hold``:

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - write pointer
     - ``clk_pix`` Gray register
     - ``sync_2ff`` on ``clk_rpt``
     - synchronizer
   * - read pointer
     - ``clk_rpt`` Gray register
     - ``sync_2ff`` on ``clk_pix``
     - synchronizer
   * - FIFO words
     - storage on ``clk_pix``
     - read register on ``clk_rpt``
     - qualified by the synchronized write pointer
   * - reset state of each domain
     - ``clk_pix`` or ``clk_rpt`` register
     - ``sync_2ff`` in the other domain
     - synchronizer

Full scan replaces every flop by a scan flop. Eight chains run on ``clk_pix`` and one on ``clk_rpt``, stitched by
placement after the first global placement. Scan chains never mix the two clocks, so no lockup latch is needed, and no
chain ends on a synchronizer's first stage.

Timing budget
-------------

The slow corner is 1.08 V and 125 C, with 5% OCV and 250 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - estimate (ns)
     - slack (ns)
   * - sorted insert: clock to Q 0.45, key broadcast 0.7, 16-bit compare 1.6, position edge 0.2, select fan-out 0.5,
       shift select 0.4, setup 0.33
     - 4.2 + 0.2 OCV + 0.25
     - 3.7
   * - segment bank read to capture flop
     - 6.48 + 0.1 wire + 0.33 + 0.33 + 0.25 + clock OCV
     - 0.4
   * - ``pt_in`` to first stage, near the west pins
     - 4.2 + 0.6 + 0.25
     - 3.3
   * - first to second stage, 2.2 mm of repeated wire
     - 1.5 + 0.7
     - 5.8
   * - second stage, near the east pins, to ``pt_out``
     - 0.8 + 4.2 + 0.25
     - 3.0
   * - ``rpt_*`` at 10.0 ns
     - 1.0 + 4.0 + 0.25
     - 4.7

The bank read leaves 0.4 ns only if the tree adds no skew between a bank and its capture flops, which is why they share
the gated branch, and the routed clock check allows them 0.05 ns apart at each corner. Every buffer of a bank's branch
that drives other buffers has the branch's largest size: sized for its placement-estimated load, one X4 among X8
siblings left its leaves 0.064 ns after the macro once routed. SRAM input hold is up to 0.64 ns at the fast corner and about 1.05 ns (1.38 ns on addresses) at the
slow corner. We budget two delay cells on each of about 550 macro inputs, 2.3% of cell area, against the 8% limit on
hold buffers.

Floorplan
---------

Starting utilization is the standard-cell area of the scan netlist on the floorplan database, before any buffering,
spare cells and their tie cells included, plus the macros, over the core. The outline was fixed at RTL freeze, where 52% at 1.6:1 with 1.21 mm2 of cells and
0.997 mm2 of macros gave a core of 2,605.92 x 1,629.18 um, and the die is 10 um larger on each side (2,626.08 x
1,651.86 um). Later RTL fits into it. The diagonal pairing brought the cells to 1.39 mm2 (56.3%), and the group clock
gates and the narrower diagonal lists brought them back to 1.23 mm2. The mends of release 1.5 add about 5,000 um2,
which synthesis at its most effort for area takes back to 1.22 mm2, so the core starts at 52.45% with the spare cells.

::

    north: rpt_* (east third)
    +-----------------+-----------------+----------------------+
    | SB2  R0         | SB3  R0         |  report port, FIFO   |
    | pins down       | pins down       |  (clk_rpt)           |
    +-----------------+-----------------+                      |
    |  list 0      |  list 1      |  list 2      |  list 3   rule check  |
    +-----------------+-----------------+                      |
    | SB0  MX pins up | SB1  MX pins up |  segment writer      |
    +-----------------+    chainer      |                      |
    | LB1  R0 pins dn |                 |                      |
    +-----------------+- - - - - - - - -+- - - - - - - - - - - +
    | extractor band  == pass-through corridor ==============> |
    +-----------------+-----------------+                      |
    | LB0  MX pins up | CT  MX pins up  |  second pt stage     |
    +-----------------+-----------------+----------------------+
    south: clocks, resets, scan (east of CT)

* Each memory faces the unit that reads it. Line buffer 1 and bank 0 stand back to back on their edges without pins,
  a cell row apart (about 5.2 um), because abutted their Metal2 shapes and n-wells broke rules M2.b and NW.b1.
* West pins (pixel input and pass-through in) enter between LB0 and LB1 on Metal3 and Metal5. East pins leave the
  corridor, which holds no macro, so the pass-through bus never crosses an SRAM.
* Chainer writes reach the banks through the open east end of the SB0 and SB1 row.
* Macros get a 10 um halo, 20 um on pin edges. Placement keeps density below 60% near the banks' pins and along the
  corridor, for hold buffers and later changes.
* Signals use Metal1 to Metal5. Over the SRAMs only Metal5 is free, shared with the macro straps.

Spare cells
~~~~~~~~~~~

A change after tapeout has to be made in the metal layers alone, so the base carries groups of spare cells. A group
holds what a small logic change needs near the logic that it touches, and strong drivers for the signals that leave it:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - pins
   * - ``sg13g2_sdfrbpq_1`` (scan flop, the design's register)
     - 2
     - ``D`` tied low, ``CLK`` an ungated sink of the ``clk_pix`` tree, ``RESET_B`` on the pixel reset tree, ``SCE``
       on ``scan_en``, ``SCD`` and ``Q`` in a scan chain
   * - ``sg13g2_mux2_1``
     - 2
     - inputs tied low, output on no net; one for each flop, which has no enable, so that it can hold its value
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inputs tied low, output on no net
   * - ``sg13g2_inv_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``
     - 1 each
     - inputs tied low, output on no net
   * - ``sg13g2_buf_4``
     - 2
     - inputs tied low, output on no net; the group's strong drivers
   * - ``sg13g2_tielo``
     - 4
     - each ties at most eight inputs of its own group

A spare flop is a register of the pixel domain in all but its data, so the flow's own checks (no unclocked register
pin, chains that cover every scan flop, the scan shift and four-state runs) hold for it as for any other, and a metal
change rewires only its ``D`` and ``Q``. Spare gates are kept out of every repair. A group takes 279.5 um2 in 73.9 um
of one row.

The rule is set by how far each kind drives a wire within the 1.2 ns transition limit at the slow corner. We take the
wire from sign-off's own extraction of the routed base, since the flow's estimate is 12% low in capacitance and half
the resistance. Over the 1,237 routed nets longer than 500 um, the 90th percentile is 0.209 fF/um and 1.40 ohm/um
(means 0.160 fF/um and 0.96 ohm/um). With a 0.33 ns input transition and 20 fF of pins at the far end, and the wire's
Elmore delay added to the driver's own transition, the kinds reach:

.. list-table::
   :header-rows: 1

   * - kind
     - reach at 1.2 ns
     - reach at 1.0 ns
   * - ``nor2_1``, ``xor2_1``, ``a21oi_1``
     - 340 um
     - 260 um
   * - ``nand2_1``
     - 530 um
     - 420 um
   * - ``inv_1``, ``mux2_1``, ``sdfrbpq_1``
     - 790 um
     - 640 um
   * - ``buf_4``
     - 1,700 um
     - 1,520 um

These figures come from ``make spare-reach`` on the routed base (run spare-reach-1.3). They agree with the metal
revision of release 1.3, which was built on groups some 550 um apart with X1 gates driving between them: its NAND over
546 um reached 1.23 ns and its NOR over 516 um 1.33 ns, while the ``inv_2`` that crossed 521 to 564 um met the limit.

* **Only the buffers leave a group.** A gate, multiplexer or flop of a group drives cells of its own group alone,
  and a flop also its scan successor (below). Every signal that goes to another group or to a pin of the design is
  driven by one of the group's two ``buf_4``. A group has two flops and seldom sends more than their two outputs on,
  and release 1.3's change, whose weak outputs crossed between groups, needed two repeaters in three of its groups and
  one in five.
* **Pitch.** The free regions of the core (the east third, the list band, and the extractor band west and east of the
  contour table's column, each clear of halos and pin blockages) are cut into columns and rows of at most 380 um, with
  a group at every centre, moved to the nearest stretch of row that holds it. Groups within one and a half pitches of
  each other in x and in y are neighbours, and a ``buf_4`` must reach from its group to the far end of every
  neighbour, diagonal neighbours included, within 1,520 um. That keeps 0.2 ns of the limit for coupling and a second
  load. At 380 um the longest such join is 1,324 um, across the row of segment banks. At 450 um it is 1,924 um.
* **Reach.** Distances are measured the way a wire must go, round the macros on a 10 um grid, since over an SRAM only
  Metal5 is free and its straps share it. Every point of every row lies within 360 um of a group's centre.
* **Base nets.** A change also reads base nets, whose drivers the rule does not choose. The new branch joins the net's
  routing where it comes nearest the group, and its wire is at most the group's reach, 360 um or 75 fF. A base net may
  take that only where its driver, at its transition in the base's sign-off, has the load to spare under 1.2 ns (an X1
  NAND at 0.96 ns has some 27 fF, about 130 um). Where it has not, the change reads the same signal where it is
  driven harder, for instance at its register, or buffers it in a group beside the driver. The metal revision's record
  lists every base net that a change reads or extends, with its transition in the base and after the change.
* **Scan hops.** A spare flop's scan hop is a load on its ``Q``, which a change then drives. The chain stitcher orders
  flops by position, and takes each group as one unit: its first flop, its second, and then the design's flop nearest
  the group, so that the first flop's successor is in its own group and the second's lies within 100 um. That hop
  is 21 fF, a ninth of what the flop drives within the limit.

The floorplan check holds the count, the reach, the joins, the hops and every spare pin to this plan.

A spare gate's output has no net, so the router would run other wires over it, and a metal change that holds every
other wire could not reach it. From global routing to the final stage, the gate outputs of each group are joined on
two nets, one for those held high and one for those held low, so that the router keeps a way into each. The final
stage takes these nets out again, with their wires.

The count is set by the area. At a pitch of 380 um the core takes 34 groups: 68 flops, 374 gates and 136 tie
cells in 9,500 um2, which add 0.22 points to the starting utilization, 52.45% with them (Floorplan). That leaves
about 2,000 um2 below 52.5%. A pitch of 400 um would give 31 groups and take 0.02 points off.

Power
-----

Metal1 rails on every row, TopMetal1 straps (vertical) and TopMetal2 straps (horizontal, also the block's supply pins),
with via stacks from Metal1 to TopMetal1. Each SRAM gets Metal5 straps across its Metal4 supply pins, tied up to
TopMetal1. There are no Metal5 straps over the standard cells. Power is estimated at 70 mW (line buffers 18 mW, other
memories 12 mW, logic and clock 40 mW), about 60 mA, so the 3% limit is 36 mV of static drop on each rail.
