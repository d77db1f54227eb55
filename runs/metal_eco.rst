Metal revision
==============

The metal revision builds the line-length flag of the patched interface description (``eco/line_length.patch``)
on the routed base of release 1.3 from its spare cells and new wires. No cell is added, removed, moved or resized,
the fill stays, and every net that the change does not touch keeps its wires. It closes setup and hold at the base's
40 ps, is proved equal to the patched RTL and passes the patched testbench, but a few new nets miss the 1.2 ns
transition limit at the slow corner, so the revision is not signed off. This record gives how the change was built,
the three attempts, and what the spare rule of the specification's *Spare cells* should have been.

How the change is built
-----------------------

``eco/line_length_spares.sv`` states the change between nets of the base, in four parts that each lie near the base
logic they read:

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - reads from the base
     - takes over
   * - ``beats``
     - ``short_beat``, ``stray_beat``
     - the pixel beat (the base's NOR of the accepted valid and the configuration flag), ``pix_tuser[1]`` behind its
       port buffer, ``line_open``
     -
   * - ``lines``
     - ``line_seen``, ``line_long``, ``length_count[1:0]``
     - ``beat_start_of_line``
     -
   * - ``marks``
     - ``current_length``, ``done_length``, ``flag_length``, ``band_flag_length``
     - the chainer's current-line and line-done gate enables, ``line_done_valid``, ``band_close_valid``,
       ``token_valid``, ``token_idle_close``, ``line_open``
     - the functional loads of ``line_overflow``
   * - ``causes``
     - ``done_flag_length``
     - the sweep's band gate enable, the OR4 of the four band causes, the data input of ``flag_causes[3]``
     - the OR4's loads, the data input of ``flag_causes[3]``

Only ``beats`` sees the pixel ports (3.3 ns inside the block), and it is written as the cells of one spare group.
``causes`` is written as the cells of one group as well, with a multiplexer for the OR on the rule check's longest
path. Synthesis maps the other two parts onto NAND, NOR, inverter, multiplexer and flop. ``eco/metal.tcl`` then:

* finds every base net by query (registers by name, gate enables by their clock gate, the pixel beat by its
  structure behind the two port buffers, the OR4 by its four inputs) and stops if one is missing;
* gives each part the spare groups nearest the median of the base pins that it reads or drives, until they hold a
  spare for each of its cells; a NOR or inverter may take an AND-OR-invert, an inverter a NAND or NOR with its inputs
  joined;
* spreads the cells over those spares by a seeded annealing that keeps each signal within the wire its driver can
  take at 1.2 ns (an inverter, multiplexer or flop 850 um, a NAND 580 um, a NOR, XOR or AND-OR-invert 450 um), tries
  eight seeds and keeps the one with the least excess;
* adds repeaters, a tap beside the driver of a base net that would pass eight loads or its length, and for a signal
  over its length a multiplexer, XOR or pair of inverters where it best splits the way to its far reads;
* prints for each cell the spare that it takes and the wires of its signals, which is the reason for the choice;
* rewires the spares' inputs off their tie nets, keeps each spare flop's clock, reset, scan enable and chain, and
  stops if any cell of the base differs in master, place or orientation.

The changed nets are routed in a session of their own (``eco/metal_route.tcl``) that reads a DEF in which every other
net is special wiring (``eco/held_wires.py hold``), with ``-skip_antennas`` and, where needed, ``-bridge_antennas``,
since a diode would be a cell. Their wires are then spliced into the base's DEF (``eco/held_wires.py splice``), and
``eco/metal_final.tcl`` checks placement, the router's DRC, antennas and wiring, extracts, and times every new net. It
stops on a marker, an antenna violation or a wiring fault; a copy of the result with the wires of ``eco_line_mark``
taken out stopped it (``metal change: 0 markers, 0 antenna violations, 1 wiring faults``).

Held wires
----------

With the other nets loaded as they are and marked ``set_dont_touch``, the router moved three of them to make way,
one a clock leaf (``clknet_leaf_615_clk_pix``), by a few hundred nanometres each. Held as special wiring they did not
move. The first routes with held wires stopped on spare outputs shut in by base wires over them (``spare_00_mux``,
``spare_01_mux``, ``spare_09_mux``, ``spare_12_inv0``, ``spare_13_mux``); the base now keeps a way into every spare
gate output until its final stage (specification, *Spare cells*), and no output has been shut in since.

Attempts
--------

All three were run on the same base layout (run spare-base, the commit of the spare cells and reset trees).

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - setup WNS, slow
     - pins over 1.2 ns (flow's extraction)
     - worst transition
   * - metal-1
     - the change as one module, the four-entry mark ring of the first RTL, each cell on the nearest free spare of
       its kind
     - -4.226 ns
     - not counted, a page of them
     - 3.45 ns
   * - metal-2
     - four parts, annealed placement, repeaters carried from group to group, spares whose outputs were shut in left
       out
     - -1.452 ns
     - 19
     - 3.17 ns
   * - metal-3
     - RTL reworked for spares: two registers capture the port beats and the rest follows a clock later, the mark
       taken at the chainer's head in place of the ring, the idle close no longer changing ``line_open``; spare
       substitution, macro rows counted twice, taps beside base drivers, eight seeds
     - +0.503 ns
     - 10 (3 nets)
     - 1.51 ns

metal-3 is what the release builds. Sign-off, which extracts the slow corner with about 12% more capacitance, finds
more nets over the limit (run metal-3-signoff, 23 pins, worst ``spare_02_aoi/A1`` 1.698 ns); the release run's figures
are in the release record. The misses are all on wires between groups: a NAND or NOR driving 520 to 1,100 um between
neighbouring or diagonal groups, a spare flop whose chain already runs far, and the sweep's band gate enable, which the
change reaches 1,100 um from its driver.

Why the spares fall short
-------------------------

The change needs 11 registers and 43 gates over four units some 1.5 mm apart, while the groups stand 520 to
570 um apart with one multiplexer and one AND-OR-invert each:

* A spare flop that holds its value needs a select, and each group has one multiplexer for two flops, so the parts
  spread over more groups than their flops need.
* Every connection between groups is 520 um or more, which is already past what a NOR, XOR or AND-OR-invert drives at
  1.2 ns, and two groups on either side of the SRAM rows west of 1,610 um are far apart whatever their distance.
* Near the pixel input the logic of the change fills the groups that repeaters would need.

What the rule should have been
------------------------------

For a change of this size the groups would need to stand about 350 um apart, 24 to 30 groups over the core, each with
a multiplexer for each flop and an X4 buffer or inverter for long connections, and no group's reach should cross a
macro row. That is some 7,000 um2, against the 4,500 um2 that the outline leaves at 52.5% utilization, so the base would
first have to recover area, for instance with the narrower extractor and chainer found after release 1.1 (3,930 um2).
Spare outputs kept reachable through routing, which release 1.3 adds, belong in the rule from the start.
