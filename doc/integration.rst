Integration notes
=================

The chip carries four checkers, one for each 4,096-pixel swath of the 16,384-pixel camera line. Each is the same
hardened block. These notes give what the chip level must provide and what it can rely on. Ports, records and reset
behaviour are in the interface description (*Width-and-gap checker interface*).

Placement and pins
------------------

* The block is a rectangle about 2,626 x 1,651 um (run place-24), 1.6 times as wide as high. It is placed in R0, with
  the pixel input and the pass-through bus in on the west edge, the pass-through bus out on the east edge, the defect
  output on the east third of the north edge, and clocks, resets and scan on the south edge.
* The pass-through bus of one checker feeds the next block to the east. It crosses this block with exactly two
  register stages, and the neighbours count on that latency.
* Signal pins are on Metal2 to Metal5. The block routes no signal above Metal5, so the chip can route over it on
  TopMetal1 and TopMetal2 away from the block's straps.

Power
-----

* One supply, ``VDD`` and ``VSS``. The block's supply pins are its TopMetal2 straps, which run horizontally across the
  whole block. The chip grid joins them from above.
* The requirements give 3% static drop for each rail. The drop inside the block and the drop in the chip grid add, so
  the chip must share the 3% out between the two levels. The block's own figure is measured with its TopMetal2 pins as
  ideal sources.
* Sign-off puts the block's power at 62.9 mW on the sustained workload at 120 MHz (run release-2), 16.2 mW of it in
  the clock network and 12.3 mW in the SRAMs. Its own static drop is 1.03 mV (0.086%) on the worst rail.

Clocks and resets
-----------------

* ``clk_pix`` (8.333 ns) and ``clk_rpt`` (10.0 ns) are asynchronous to each other. The block's constraints bound
  every path between them, so the chip needs no exception for paths inside the block.
* Each reset is asserted asynchronously and released through a two-stage synchronizer inside the block. The chip
  may drive each reset from its own domain's reset controller. A reset of one domain alone is allowed at any time.
* Port budgets count from the mean clock arrival at the block's registers. The chip's clock tree must deliver each
  clock to the block's clock pin with the block's insertion delay in mind. After routing it is 1.56 to 1.81 ns for
  ``clk_pix`` and 0.94 to 0.97 ns for ``clk_rpt`` at the slow corner, and 0.72 to 0.79 ns and 0.42 to 0.43 ns at the
  fast corner (run release-2).

Scan
----

* Nine chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 shift on ``clk_pix`` and chain 8 on ``clk_rpt``, all at
  up to 25 MHz. ``scan_en`` high shifts and also opens every clock gate. ``test_mode`` high selects the raw reset ports
  in place of the synchronized resets, so the tester controls reset directly.
* Chains never mix the two clocks, so the chip can concatenate them per clock without lockup latches inside the block.
  A chip-level concatenation across clocks needs its own lockup latch.

Timing views
------------

The block is timed flat here. For chip-level timing, Liberty views of the routed block are written one corner at a
time, so that the fast view carries the fast clock-to-output figures and shows hold at the chip level.
