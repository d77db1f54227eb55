Release 1.4
===========

Release 1.4 gives the base a spare rule that a metal change can close on, pays for it with area that the RTL gives
back, and corrects the line-length flag so that a bad line names the lines that it corrupts. It holds the same three
revisions as release 1.3: the base, the extended-temperature ECO revision and the metal revision with the flag. The
area steps are in the area record, the rule's derivation in the spare rule record and the specification's *Spare
cells*, the corrected change in the patched interface (*Line length*) and the line-length tests record, and the
metal revision's build in the metal revision record.

Runs
----

The release's figures come from run release-1.4-whole. It took a clean checkout of commit 9b3b28e, whose commits
after the release commit 37fdbe8 change documents only, standing beside the folder with the specification's lock,
with an empty build folder, and ran in one go:

* ``make -k -j2 signoff SIGNOFF_FLAGS=--record``: the three revisions from synthesis, the sign-off command whole on
  each and every own check, in 1 h 32 min; SIGNOFF PASS at all three levels, with ``lock`` judged. Its record equals
  ``runs/signoff.csv`` to the six digits that the file keeps, so the file stands as this run's record.
* ``make signoff-drc-extra`` on the base GDS and with ``DRC_LAYOUT=eco/eco`` on the ECO's, side by side, then with
  ``DRC_LAYOUT=metal/metal`` on the metal revision's (section *Extra DRC rule sets*);
* ``make views`` (section *Views*).

Two of the three extra DRC runs stopped at once in their first start: the three makes, started together on one build
folder, each wrote the stage sums to the same temporary file and moved it away under the others (``mv: cannot stat
'build/width_gap_checker/floorplan.sum.new'``). The ECO's ran on. Commit 0ebae95 names the temporary file by
process and changes nothing else; the same checkout, pulled to it, ran the base's and then the metal revision's again,
and no stage's sums had changed, so nothing was rebuilt.

The same figures came first from a run split in three (run release-1.4 and the two after it), which this run
replaces. It took a clean checkout of commit dcdf314. Its base level ran whole. Its metal level stopped at once,
since the metal script of that commit could not find the pixel beat's gates in the new netlist (``no pixel beat found
behind pix_tvalid and pix_tuser[2]``), and its ECO level's sign-off was killed by the kernel for memory after 21 of
its groups had passed, while other sign-off runs shared the machine.

* The ECO level was run again in the same checkout and build folder, ``make eco-signoff SIGNOFF_FLAGS=--record``
  (run release-1.4-eco).
* The metal level ran from a clean checkout of commit 73d7b45, whose commits after dcdf314 change only the metal
  revision's scripts, their records and ``signoff/pending``, on a build folder that holds hard links to the base
  files of release-1.4 (run release-1.4-metal). Its stage sums matched, so no base stage ran again. ``make
  metal-signoff`` stopped at the metal netlist's equivalence: the release synthesis joins the four band causes with a
  NOR, and the change had ORed the length cause into it (metal revision record). Commit 37fdbe8 fixes that, and the
  same checkout, pulled to 37fdbe8, ran ``make -k metal-signoff doc/metal_change.png SIGNOFF_FLAGS=--record``, which
  rebuilt only the metal stages.

Every figure that sign-off reports at the three levels is the same in both runs, but for the testbench's run time
(``rtl_simulation_s``).

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS width_gap_checker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS width_gap_checker_metal: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` was judged at every level, and nothing stands in ``signoff/pending``. Every own check passed on the three
layouts: the floorplan check, the hold-buffer share, the routed clock check at both corners, the scan shift and
four-state runs of the base, ECO and metal netlists, the ECO's constraints, and the equivalence of the ECO netlist to
the frozen RTL and of the metal netlist to the patched RTL. The base's lines:

.. code-block:: text

    spare cells: 34 groups, 9500 um2, farthest row point 360 um from a group (reach 360 um)
    starting utilization with spare cells 52.40%
    PASS utilization: 52.40% (cells 1227619 um2, macros 996881 um2, core 2605.9 x 1629.2 um), target 52%
    PASS spare_reach: farthest row point 360 um from a group round the macros, reach 360 um
    PASS spare_joins: longest join to a neighbouring group 1324 um round the macros, strong drivers reach 1520 um
    PASS spare_hops: longest scan hop from a spare flop 82 um (limit 100 um)
    FLOORPLAN CHECK PASSED                                                    (start and placed)
    PASS hold_buffers: 2102 hold cells, 23108 of 1491713 um2 of cell area, 1.55% (limit 8%)
    PASS bank2/slow: macro clock at 2.364 ns, 63 capture flops -0.025 to +0.031 ns from it (limit 0.05)
    CLOCK TREE CHECK PASSED                                                   (both corners)
    SCAN SHIFT PASSED: 11764 flops on 9 chains

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - synthesis: logic cells, registers, standard-cell area
     - 59,424, 11,888, 1,054,455 um2
     - 59,617, 11,696, 1,047,875 um2
   * - spare groups, their area
     - 15, 3,484 um2
     - 34, 9,500 um2
   * - starting utilization, spares included
     - 52.48%
     - 52.40%
   * - farthest row point from a group
     - 541 um (straight)
     - 360 um (round the macros)
   * - setup WNS, slow corner, ``func`` and ``shift``
     - +0.637 ns, +6.791 ns
     - +0.825 ns, +7.013 ns
   * - hold WNS, fast and slow corner, 40 ps
     - +0.105 ns, +0.283 ns
     - +0.097 ns, +0.258 ns
   * - hold buffers
     - 2.28% of cell area
     - 1.55%
   * - ``clk_pix`` insertion delay, slow corner
     - 2.10 to 2.44 ns
     - 2.19 to 2.53 ns
   * - port skew, ``clk_pix``, slow, ``func``
     - 0.119 ns
     - 0.141 ns
   * - power on the workload, typical corner
     - 41.9 mW
     - 41.0 mW
   * - static IR drop, worse rail
     - 0.90 mV
     - 1.38 mV (0.115%)
   * - final cell utilization (sign-off)
     - 58.9%
     - 58.6%
   * - mutants, full and control draw
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ECO cells added and resized, hold at the fast corner (60 ps)
     - 193 and 7, +0.085 ns
     - 8 and 6, +0.079 ns
   * - ECO worst transition (limit 0.9 ns)
     - 0.807 ns
     - 0.777 ns
   * - metal revision: pins over 1.2 ns, worst transition
     - 22, 1.916 ns
     - 0, 1.048 ns (``spare_07_mux1/A0``)
   * - metal revision: setup, hold (fast)
     - +0.251 ns, +0.106 ns
     - +0.827 ns, +0.098 ns
   * - metal revision: spares used, nets changed
     - 11 flops and 57 gates of 9 groups, 107 nets
     - 10 flops, 48 gates and 20 buffers of 13 groups, 131 nets
   * - metal revision: coverage, mutants (patched RTL)
     - 97.5% and 96.3%, 28 and 19
     - 97.5% and 96.3%, 28 and 19

The area steps
--------------

Five changes took 192 registers out of the edge extractor and the contour chainer: the extractor's slot loaded from
registers that already hold its parts, one group number for both lanes, the pixel class registered in place of the
two gradients; the chainer's crossing key found in its combine stage with the segment word's constant bits dropped,
and the payload address bits taken from the operation's address. Each was proved equal to its unit before it
(``make unit-equivalence``), and the testbench, coverage and mutant figures did not move (area record, run
area-end). The scan netlist on the floorplan lost 9,362 um2, and 34 spare groups of 279.5 um2 took 9,500 um2 of it.

Extra DRC rule sets
-------------------

The whole runs leave out the kit's extra rule sets. After the sign-off run, ``make signoff-drc-extra`` ran the main
and extra sets alone on each GDS of run release-1.4-whole, two at a time (run drc-extra-1.4):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 6708 s      (base GDS, no marker)
    PASS  drc          3 of 3 items passed, 6273 s      (ECO GDS, no marker)
    PASS  drc          3 of 3 items passed, 8070 s      (metal GDS, after the ECO's, no marker)

Each line is the command's own, with the verdict ``SIGNOFF PARTIAL``, since ``--only drc`` leaves the other checks
out. The runs took over half as long again as release 1.3's (4,067 to 4,138 s), most of it in one single-threaded deck
of the extra rules (98 to 120 minutes), which ran in two of them at once. The density rules were not run.

Views
-----

``make views`` then wrote the three revisions' views (GDS, abstract LEF, Liberty at the three corners, netlist, SPEF
and the SDC of each mode) into ``views/base``, ``views/eco`` and ``views/metal`` of the build folder, in 81 s. Each
Liberty view was written in a session of its own, and the fast view's clock-to-output arcs are its own:
``rpt_tvalid`` rises after the clock, for the smallest load and slew, in

.. list-table::
   :header-rows: 1

   * - revision
     - fast
     - typical
     - slow
   * - base and ECO
     - 0.932 ns
     - 1.396 ns
     - 2.217 ns
   * - metal
     - 0.933 ns
     - 1.397 ns
     - 2.218 ns

Not run
-------

* The density rules, and the SRAMs' insides in DRC and LVS, as in every release.
