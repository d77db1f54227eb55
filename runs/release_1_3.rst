Release 1.3
===========

Release 1.3 puts 15 groups of spare cells into the base, builds each reset's distribution as a planned buffer tree,
and uses the spares for a real change: the line-length flag of the patched interface description, made as a
metal-only revision of the routed base. It holds three revisions: the base, the extended-temperature ECO revision
rebuilt on the new base without the change, and the base's metal revision with the change. The spare rule is the
specification's *Spare cells*; the metal revision's build and its attempts are in the metal revision record; the
change's tests are in the line-length tests record.

Run release-1.3 built all three revisions from a clean checkout of commit 2c80bbc, which stood beside the folder with
the specification's lock, with an empty build folder, and ran in turn:

* ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` (57 minutes): the three levels from synthesis to GDS, the sign-off
  command whole on each, and every own check (floorplan and spare plan, hold-buffer share and the routed clock check of
  all three layouts, scan shift and four-state reset on all three netlists, the ECO's constraints, equivalence of the
  ECO and metal netlists);
* after it, ``make signoff-drc-extra`` on the base GDS and with ``DRC_LAYOUT=eco/eco`` on the ECO's, side by side,
  then with ``DRC_LAYOUT=metal/metal`` on the metal revision's;
* ``make views``.

``runs/signoff.csv`` is the command's record of this run.

An earlier start of the same run, from commit cfecc9f (run release-1.3-first), stopped short of the base sign-off: the
routed clock check found bank 2's capture flops up to 0.064 ns after the macro, against its limit of 0.05 ns. The tree
builder had given one buffer of bank 2's branch an X4 among X8 siblings, since it drove fewer leaves, and routing
loaded it more than the estimate had. Commit f4d2b6b gives every buffer above the leaves of a bank branch the
branch's largest size, runs the clock check on the ECO and metal layouts too, and makes it run both corners before it
fails; commit 2c80bbc gives the metal revision's pending rows the figures of the rebuilt base. The ECO level of that
first start passed and its metal level was open on the same two items, but neither is this release's record.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS width_gap_checker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN width_gap_checker_metal (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
    OPEN  electrical   17 of 19 items passed, 373 s
            fail slew/func/slow_1p08V_125C: 22 pins over; worst spare_02_aoi/A1 1.916 ns (at most 1.2), spare_02_aoi/A2 1.916 ns (at most 1.2)
            fail slew/shift/slow_1p08V_125C: 22 pins over; worst spare_02_aoi/A1 1.916 ns (at most 1.2), spare_02_aoi/A2 1.916 ns (at most 1.2)

``lock`` was judged at every level and passed. The base and ECO revisions are signed off. The metal revision is not:
its two transition items stand in ``signoff/pending`` with their figure and cause, and its other 29 checks passed,
among them ``frozen`` (no cell added, removed, resized or moved, base layers and clock tree unchanged), equivalence to
the patched RTL, the patched bench and setup and hold at 40 ps. The lines of the own checks:

.. code-block:: text

    spare cells: 15 groups, 3484 um2, farthest row point 541 um from a group (reach 600 um)
    PASS utilization: 52.48% (cells 1230965 um2, macros 996881 um2, core 2605.9 x 1629.2 um), target 52%
    PASS spare_groups: 15 groups, planned 15, incomplete:
    PASS spare_reach: farthest row point 541 um from a group, reach 600 um
    PASS spare_pins: 0 spare pins not as planned
    FLOORPLAN CHECK PASSED                                                    (start and placed)
    PASS hold_buffers: 3391 hold cells, 34287 of 1503998 um2 of cell area, 2.28% (limit 8%)     (base and metal)
    PASS hold_buffers: 3579 hold cells, 35653 of 1505404 um2 of cell area, 2.37% (limit 8%)     (ECO)
    PASS bank2/slow: macro clock at 2.208 ns, 63 capture flops +0.007 to +0.026 ns from it (limit 0.05)
    CLOCK TREE CHECK PASSED                                                   (each layout, both corners)
    SCAN SHIFT PASSED: 11918 flops on 9 chains                                (base, ECO and metal)
    FOUR-STATE RESET PASSED                                                   (base, ECO and metal)
    ECO CONSTRAINTS CHECK PASSED                                              (both modes)
    eco: 193 cells added, 7 resized; 200 of 92499 instances touched, 0.22% (limit 5%)
    Verdict: EQUIVALENT (exit 0)                                              (ECO netlist against the RTL)
    Verdict: EQUIVALENT (exit 0)                                              (metal netlist against the patched RTL)
    metal change: 0 markers, 0 antenna violations, 0 wiring faults

Figures
-------

Sign-off's figures unless the row says otherwise; release 1.2 is run release-1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - base
     - ECO
     - metal
   * - starting utilization
     - 52.39%
     - 52.48%, spares and their ties included
     - the base's
     - the base's
   * - setup slack, slow, ``func`` and ``shift``
     - +0.552 and +7.032 ns
     - +0.637 and +6.791 ns
     - +0.637 and +6.791 ns
     - +0.251 and +6.791 ns
   * - hold slack, fast and slow (40 ps; ECO 60 ps)
     - +0.098 and +0.256 ns; ECO +0.078 and +0.237 ns
     - +0.105 and +0.283 ns
     - +0.085 and +0.263 ns
     - +0.106 and +0.284 ns
   * - worst transition, slow (limit 1.2 ns; ECO 0.9 ns)
     - 1.000 ns; ECO 0.795 ns
     - 0.945 ns (``_084237_/A``)
     - 0.807 ns
     - 1.916 ns, 22 pins over (pending)
   * - logic cells, registers, clock gates (synthesis)
     - 59,424, 11,888, 252
     - the same, and 15 spare groups: 30 flops, 135 gates, 45 ties
     - the base's netlist
     - 11 more registers in the patched RTL's synthesis (62,140 cells), taken from the spares
   * - cell area after routing, hold cells
     - 1,493,522 um2, 2.21%
     - 1,503,998 um2, 2.28%
     - 1,505,404 um2, 2.37%
     - the base's
   * - final cells over the core (``utilisation_pct``)
     - 58.7%
     - 58.9%
     - 58.9%
     - 58.9%
   * - cells added, resized; nets routed again
     - ECO 51 and 11, 0.07%
     -
     - 193 and 7, 0.22% of 92,499 instances; 399 nets
     - 0 and 0; 107 nets, the 107 that the script changed
   * - power on the workload, typical corner
     - 41.8 mW (clock 10.4, SRAMs 12.3)
     - 41.9 mW (clock 10.3, SRAMs 12.3)
     - 41.9 mW
     - 41.9 mW
   * - static IR drop, worst rail
     - 0.91 mV, 0.076%
     - 0.90 mV, 0.075%
     - the same
     - the same
   * - port skew, slow, ``func``, ``clk_pix`` and ``clk_rpt``
     - 0.130 and 0.059 ns
     - 0.119 and 0.031 ns
     - 0.119 and 0.031 ns
     - 0.116 and 0.031 ns
   * - clock insertion delay, ``clk_pix``, slow and fast (own check)
     - 1.96 to 2.30 ns, 0.88 to 1.02 ns
     - 2.10 to 2.44 ns, 0.91 to 1.05 ns
     - the same
     - 2.11 to 2.44 ns, 0.92 to 1.05 ns
   * - coverage, lines and branches
     - 97.5% and 95.8%
     - 97.5% and 95.8%
     - the same
     - 97.5% and 96.3% of the patched RTL
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - the same
     - 28 of 30, 19 of 20, drawn on the patched RTL
   * - line rate on the workload
     - 110.1 kHz
     - 110.1 kHz
     - the same
     - 110.1 kHz with the patched bench

Power before and after the spares: 41.8 mW at release 1.2 and 41.9 mW with them (41.82 and 41.86 mW in
``runs/signoff.csv``); the spare flops are ungated sinks of the clock tree, and its power fell by 0.1 mW all the same,
since the rebuilt tree differs. The worst setup path of the base and ECO runs, as at release 1.2, from a neighbour
read of the 135 degree list to the enable of one of its pair-slot gates. The metal revision's runs from the pixel
input's registered start of line to ``spare_01_flop1`` (``length_count[0]``) over 1,038 um of new wire. The worst hold
path of the base at the fast corner is now the scan hop from ``spare_00_flop1`` to the next flop of its chain.

The ECO added 193 cells against 51 at release 1.2. On the new base its own timing found no hold miss at 60 ps but
199 endpoints that met hold narrowly (worst +0.037 ns at the fast corner, at ``scan_out[3]``), and padded them with
188 hold buffers and 7 resized cells, which lifted that figure to +0.072 ns; it also buffered 5 nets for transition.
A trace of the ECO's DEF puts most of the buffers whose loads it could name (46 of some 80) ahead of
data inputs of the pixel input's registers. Why more endpoints sit near the hold limit on this base than on release
1.2's was not traced further.

Reset trees
-----------

The review of release 1.2 found the pixel reset reaching its flops through some 45 repair buffers in series, about
6.4 ns at the slow corner, which left 1.2 ns of recovery slack. The trees are now planned (``flow/dplace.tcl``):
clusters of at most eight reset pins, ``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` levels, a ``buf_16`` root beside
the reset select, all kept from the repairs. From the layout log and a timing run on the routed base of this run
(flow extraction, slow corner, derates on):

.. list-table::
   :header-rows: 1

   * - reset
     - pins
     - buffers, levels
     - insertion from the synchronizer's output
     - worst recovery slack
   * - pixel
     - 2,411
     - 346, 4 (root and three levels)
     - 1.17 to 1.76 ns
     - 5.44 ns at ``spare_05_flop0``, 5.52 ns at a design flop (1.2 ns at release 1.2)
   * - report
     - 9
     - 3, 2
     -
     -

Worst transition of the base
----------------------------

The four-input NAND that drove one load 200 um away at release 1.2 (``remap30680/B``, 1.00 ns) is answered in design
review row R64: placement keeps it beside its four input gates, and the repair aims 20% under the limit. In this run
the base's worst pin is ``_084237_/A`` at 0.945 ns.

Metal revision
--------------

The change takes 11 spare flops and 57 spare gates of nine groups (``spare_00`` to ``spare_06``, ``spare_08`` and
``spare_09``), adds no cell and keeps every other wire. Its longest new wire is 1,137 um (``short_beat``, from
``spare_00_flop1``). At the flow's extraction every new path meets setup and hold at both corners, by at least
+0.741 ns (setup) and +0.367 ns (hold) at the slow corner and +4.06 and +0.122 ns at the fast corner. Sign-off's
extraction, with 12% more capacitance and the slow transitions, puts the worst setup path at +0.251 ns. The table of
every new net and the spare that each cell takes are in the metal revision record.

Twenty-two pins on eight new or extended nets exceed 1.2 ns at the slow corner, worst ``spare_02_aoi/A1`` at 1.916 ns
behind a NAND that reaches it over 1,112 um. The cause is the spare rule: groups stand 520 to 570 um apart and hold one
multiplexer and one AND-OR-invert each, so a connection between groups is longer than a NAND, NOR, XOR or AND-OR-invert
drives within the limit, and the groups near the pixel input hold too few spares for repeaters. Three attempts are
recorded, and what the rule should have been; no cell was added to make it fit.

Mutants
-------

The draw is the same as at release 1.2 at every level, the metal level's taken on the patched RTL. Survivors 0 and 2
of the full draw and 99 of the control draw, with their reasons in the release-1.2 record; the metal level's are the
same three lines in the patched sources.

Extra DRC rule sets
-------------------

The whole runs leave out the kit's extra rule sets. After the whole run had ended, ``make signoff-drc-extra`` ran the
main and extra sets alone on each GDS, two at a time (run drc-extra-1.3):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4138 s      (base GDS, 862 rules, no marker)
    PASS  drc          3 of 3 items passed, 4133 s      (ECO GDS, 862 rules, no marker)
    PASS  drc          3 of 3 items passed, 4067 s      (metal GDS, run after the other two, no marker)

The density rules were not run.

Views
-----

``make views`` then wrote the three revisions' views (GDS, abstract LEF, Liberty at the three corners, netlist, SPEF
and the SDC of each mode) into ``views/base``, ``views/eco`` and ``views/metal`` of the build folder, in 48 s. Each
Liberty view was written in a session of its own. The fast view's clock-to-output arcs are its own: ``rpt_tvalid``
rises 0.95 ns after the clock in the fast view against 2.25 ns in the slow one, for the smallest load and slew, in
each revision (base and ECO 0.948 and 2.252 ns, metal 0.948 and 2.253 ns).

Not run
-------

* The kit's density rules.
* The SRAM macros are black boxes to DRC and LVS.
* Power rests on a run without cell delays, so glitch power is left out, and the drop is static with the TopMetal2
  pins as ideal sources. Clock power while a reset is held was not measured.
* In ``rtl``, 59 of 37,933 compare points of the base and ECO and 57 of 37,966 of the metal revision rest on 20,000
  random cycles instead of a proof (57 of 37,933 at release 1.2).
* No run reaches the sweep's overrun abort (its branches are in the coverage report's unreached list).
* The metal revision's transitions were not repaired: a repair would add or resize cells.
