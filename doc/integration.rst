Integration notes
=================

The chip carries four width-and-gap checkers, one for each 4,096-pixel swath of the 16,384-pixel camera line. Each is
the same hardened block. These notes give what the chip level must provide and what it can rely on. Ports, records
and reset behaviour are in the interface description (*Width-and-gap checker interface*), and the function in the
specification (*Width-and-gap checker specification*). Figures name the run that made them.

Revisions
---------

Three revisions are delivered, all on the same placed and routed base.

.. list-table::
   :header-rows: 1

   * - revision
     - grade and function
     - hold uncertainty
     - transition limit
     - views
   * - base
     - the standard temperature grade, the frozen RTL
     - 40 ps
     - 1.2 ns
     - ``build/width_gap_checker/views/base``
   * - ECO
     - the extended-temperature grade, whose qualification sets the tighter figures; the frozen RTL
     - 60 ps
     - 0.9 ns
     - ``build/width_gap_checker/views/eco``
   * - metal
     - the standard grade, with the line-length flag (band flag cause ``length``, bit 59)
     - 40 ps
     - 1.2 ns
     - ``build/width_gap_checker/views/metal``

The ECO revision adds and resizes cells on the routed base and keeps its clock tree, macros, pins and the positions
of every base cell, so its outline, pins and abstract are the base's. A chip that must meet the extended-temperature
grade takes the ECO revision, which does not carry the line-length flag in this release. The metal revision changes
the metal layers alone: it rewires spare cells of the base into the line-length flag and keeps every cell, fill cell
and other wire of the base, so it shares the base's masks below the metal, its outline, pins and clock tree. At the
ports it differs only in the records: bit 59 of a band flag record, reserved and 0 in the base and ECO revisions, is
the cause ``length``, and lines of another length than 1,024 beats raise flag records that the base does not send
(the patched interface description, section *Line length*, in ``eco/line_length.patch``), and they name the lines
around such a line. The base and ECO revisions
are proved equal to the frozen RTL, the metal revision to the patched RTL.

A flag record held while the report side is in reset, or while the FIFO is full, folds into the next one in every
revision: the folded record sets bit 61, takes the newer band's base line and ORs the two records' masks, so the older
band's lines stand at the wrong place in it. The metal revision keeps that fold and its interface tells the host how
to read it: a folded record, and the first flag record after a report reset, name every processed line from the base
line of the flag record received before it up to line 15 of their own band. The base and ECO revisions keep their
fold and their interface, which reads the masks against the newer base line. A chip with either of them whose host
must see every flagged line reads folded records the metal revision's way.

All three revisions are signed off (run release-1.4). The metal revision of release 1.3 was not, and release 1.4 is
the first whose line-length flag may go to production.

Outline and pins
----------------

The block is a rectangle of 2,626.08 x 1,651.86 um, placed in R0. Signal pins sit on these edges and layers (``make
views`` writes the abstract LEF with their exact shapes):

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``pix_tdata``, ``pix_tuser``, ``pix_tvalid``, ``pix_tlast``, ``pix_tready``, ``pt_in_data``, ``pt_in_valid``
     - Metal3 and Metal5
   * - east
     - ``pt_out_data``, ``pt_out_valid``
     - Metal3 and Metal5
   * - north, east third
     - ``rpt_tdata``, ``rpt_tlast``, ``rpt_tvalid``, ``rpt_tready``
     - Metal2 and Metal4
   * - south
     - ``clk_pix``, ``clk_rpt``, ``pix_rst_n``, ``rpt_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal2, and Metal4 for ``clk_pix`` and four scan inputs

The block routes no signal above Metal5, so the chip can route over it on TopMetal1 and TopMetal2 away from the
block's straps. The pass-through bus of one checker feeds the next block to the east. It crosses this block through
exactly two register stages on ``clk_pix``, and the neighbours count on that latency of two cycles.

Power
-----

* One supply, ``VDD`` and ``VSS``. The block's supply pins are its TopMetal2 straps, which run horizontally across the
  whole block. The chip grid joins them from above.
* The requirements give 3% static drop for each rail. The drop inside the block and the drop in the chip grid add, so
  the chip shares the 3% out between the two levels. With its TopMetal2 pins as ideal sources the block drops 0.90 mV
  (0.075%) on its worse rail at release 1.3 and 1.38 mV (0.115%) at release 1.4 (run release-1.4), about a
  twenty-sixth of the limit. The chip grid may take the remaining 2.8%.
* Sign-off puts the block's power at 41.0 mW on the sustained workload at 120 MHz and the typical corner in the base
  and ECO revisions (run release-1.4, against 41.9 mW at release 1.3, 41.8 mW at release 1.2, 42.3 mW at release 1.1
  and 63.5 mW at release 1.0). The group clock gates stop most registers between their loads. The gates of groups with a reset are
  open while that reset is low, so the block draws more clock power in reset than between loads. That was not
  measured. The figure rests on a run without cell delays, so glitch power is
  left out.

Clocks and resets
-----------------

* ``clk_pix`` (8.333 ns) and ``clk_rpt`` (10.0 ns) are asynchronous to each other. The block's constraints bound every
  path between them, so the chip needs no exception for paths inside the block. In shift mode both run at 40 ns.
* Port budgets count from the mean clock arrival at the block's registers. The chip's tree must deliver each clock
  with the block's insertion delay in mind. After routing it is 2.19 to 2.53 ns for ``clk_pix`` and 1.25 to 1.33 ns
  for ``clk_rpt`` at the slow corner, and 0.96 to 1.09 ns and 0.54 to 0.57 ns at the fast corner, in the base and
  ECO revisions (run release-1.4, the routed clock check, derates off). Most registers sit behind one or two clock gates, which the tree balances against the
  free branches.
* Each reset is asserted asynchronously and released through a two-stage synchronizer inside the block, and the chip
  may drive each from its own domain's reset controller at any time. Inside the block each reset reaches its flops
  through a planned buffer tree (specification, *Clocks and resets*).
* ``pix_rst_n`` alone resets the whole pixel domain (configuration, extractor, chainer, bands, lists, rule check,
  counts and the pass-through valid bits). ``pix_tready`` and ``pt_out_valid`` are 0 until two ``clk_pix`` edges after
  release. The report side discards the FIFO's contents while it sees that reset, and a record already presented on
  ``rpt_*`` stays until it is taken.
* ``rpt_rst_n`` alone resets the report port and the FIFO's read side. ``rpt_tvalid`` is 0 until two ``clk_rpt`` edges
  after release, and a record that was presented is lost and is not counted. The pixel side counts the records left
  in the FIFO and the defect records of that time as dropped, and holds and folds its control records.
  Configuration, measurements and the pass-through bus go on.

Scan
----

* Nine chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 shift on ``clk_pix`` and chain 8 on ``clk_rpt``, all at
  up to 25 MHz. ``scan_en`` high shifts and also opens every one of the 252 clock gates. ``test_mode`` high selects the raw reset ports
  in place of the synchronized resets, so the tester controls reset directly.
* ``scan_en`` may change at a tester clock edge, within the quarter-period input budget, into capture and back. The
  shift mode's timing checks its tree to every scan flop and clock gate at both corners, setup and hold.
* Chains 0 to 7 hold 1,435 to 1,449 flops each, the 68 spare flops among them, and chain 8 holds 153 (run
  release-1.5-whole). Chains never mix the two clocks, so the chip can
  concatenate them per clock without lockup latches inside the block. A concatenation across clocks needs its own
  lockup latch.

Timing views
------------

``make views`` writes, for each revision, the GDS, the abstract LEF, Liberty timing models at the slow (1.08 V,
125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C; SRAMs at -55 C) corners, the netlist, the SPEF of the flow's
own extraction (nominal, one corner) and the resolved SDC of the functional and shift modes.

* Each Liberty view is written in a session of its own, so that the fast view carries the fast clock-to-output
  figures and shows hold at the chip level.
* The timing models leave out the port drivers of the block's own constraints, since a model would count that driver
  into every arc.
* The SPEF is the flow's extraction. Sign-off extracts the slow corner with 12% more capacitance and the fast one with
  12% less, and times the cells with the flow platform's copy of the kit's Liberty.
* The SRAM views are the kit's. The typical-corner figures of the SRAMs rest on the kit's typical Liberty alone.

Known limits
------------

Each is stated in the specification.

* Diagonal edges linger in their lists for 12 lines, so every corner and edge end holds a list entry. A 45 degree bus
  of 6-pixel traces fits the 24-entry lists at a 38-pixel pitch across the traces and is flagged at 32. The band where
  a frame starts and the band after it also hold the older frame's entries, so that bus flags some of their lines at 38.
* At 24 list entries a strip holds the upright edges of conductors down to a pitch of about 46 pixels. A row of pads
  at a 40-pixel pitch overflows the 90 degree list and is flagged.
* A band holds 448 segments. A contour table entry serves one polarity in a 32-pixel bin, so finer pitches fall back
  to segments of one line and can fill a band, which flags it.
* At a band's end the flush of some 240 open contours holds back the next line's events, and the queue drops and flags
  some of them.
* No list measures corner-to-corner spacing. A diagonal pair with two non-overlapping edges between it in the list is
  made only when one of them retires.
* A frame of more than 4,096 lines is tested in the model only, since it takes 4.5 million cycles.

The sweep-time bound of the specification's *Throughput* section is checked on twelve cases built to load the sweep.
Every band of them meets it on the RTL of all three revisions. The least slack and the run that measured it are given
with the release figures.
