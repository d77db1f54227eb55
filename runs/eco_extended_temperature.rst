ECO for the extended-temperature grade
======================================

The ECO revision (run eco-1) was made by ``make eco`` from the latest routed base database, with
the grade's constraints in ``constraints/eco/``: 60 ps of hold uncertainty and a 0.9 ns
transition limit. Sign-off judged the base layout under these constraints first, with
``-D layout=final``, and then the ECO layout.

Before the ECO
--------------

Hold already met 60 ps in sign-off's own timing, by 26 ps at the fast corner. Three nets broke the
new transition limit at the slow corner, in both modes:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed, 360 s
            fail slew/func/slow_1p08V_125C: 9 pins over; worst _085130_/A1 1.096 ns (at most 0.9), _078558_/A 1.096 ns (at most 0.9)
    PASS  slack        42 of 42 items passed, 362 s
    figures: period_ns=8.333 setup_slack_ns=0.83349 hold_slack_ns=0.026443

The nets are driven by ``remap27426``, ``_051164_`` and ``_062897_``, with slews of 1.10, 1.01
and 0.92 ns. They were built for the base revision's 1.2 ns.

Fix
---

The ECO script times sign-off's two modes at both corners with sign-off's own extraction of the
base layout, which finds the same nine pins. Electrical repair, with a tenth of the limit in
hand, added 8 buffers and resized 2 cells. Hold repair found no end under 60 ps, but padded the
167 ends that met it narrowly with 112 cells and resized 43. No base cell moved, and the new cells
went into free sites without moving any other cell. The 318 nets on new or resized cells were
routed again:

.. code-block:: text

    eco: 120 cells added, 45 resized; 165 of 78755 instances touched, 0.21% (limit 5%)
    eco: 318 nets routed again
    eco routing: 0 markers, 0 antenna violations

Results
-------

Sign-off of the ECO layout:

.. code-block:: text

    PASS  frozen       5 of 5 items passed, 193 s
    PASS  electrical   19 of 19 items passed, 381 s
    PASS  slack        42 of 42 items passed, 383 s
    figures: period_ns=8.333 setup_slack_ns=0.83345 hold_slack_ns=0.058305

Figures are sign-off's, slack in ns, except where noted.

.. list-table::
   :header-rows: 1

   * - figure
     - base layout, ECO constraints
     - ECO layout
     - limit
   * - hold WNS, fast corner, 60 ps
     - 0.026
     - 0.058
     - at least 0
   * - hold WNS, slow corner, 60 ps
     - 0.117
     - 0.175
     - at least 0
   * - setup WNS, slow corner
     - 0.833
     - 0.833
     - at least 0
   * - pins over 0.9 ns, slow corner
     - 9 (worst 1.096 ns)
     - 0 (worst 0.801 ns)
     - 0
   * - instances added and resized
     -
     - 120 and 45
     -
   * - instances touched
     -
     - 165 of 78,755, 0.21%
     - 5%
   * - hold cells, share of cell area (own check)
     - 1,010, 0.96%
     - 1,122, 1.02%
     - 8%
   * - nets rerouted, cells moved or removed
     -
     - 313, 0 and 0
     -

The worst setup path (bank 2 read data into its capture flop) was not touched. The frozen check
found no change to the ports, pins, outline, placement or clock tree. The ECO netlist was proved
equal to the RTL in 41 s, and the scan shift (all nine chains, 11,186 flops) and four-state reset
runs passed on it. The ECO constraints read cleanly in sign-off's ``sdc`` (23 of 23),
``constrained`` (19 of 19) and ``exceptions`` (3 of 3) checks, and the project's check of them
passed in both modes.

A first configuration listed fill cells under ``[frozen] except``. Sign-off does not count fill
in the placement, so the entry matched no change and failed ``frozen:listed``. It was removed.

Padding on the release-1.3 base
-------------------------------

On the base of release 1.3 the ECO added 193 cells, where it had added 51 at release 1.2. Its hold repair found no
end under 60 ps, so every cell padded an end that met hold narrowly. We rebuilt both bases and their ECOs
(release-1.2 rebuild, commit 063a0f8; main rebuild, commit d8463f7, the release-1.3 design) and timed each base the way
the ECO does, sign-off's extraction and both modes at the fast corner, listing every end within 0.12 ns:

.. list-table::
   :header-rows: 1

   * - base
     - ends padded by the ECO
     - cells the ECO added
     - ends under 0.08 ns
     - of them ``pt_out_data``
     - ``pt_out_data`` hold slack
     - cells on the ``pt_out_data`` paths
   * - release-1.2 rebuild
     - 38
     - 51 (two rounds)
     - 13
     - 0
     - all over 0.12 ns
     - 128 ``dlygate4sd3_1``
   * - main rebuild (release 1.3)
     - 199
     - 193
     - 95
     - 86
     - 0.056 to 0.12 ns, median 0.075 ns
     - 64 ``dlygate4sd2_1``, 4 ``dlygate4sd1_1``, 60 plain output buffers
   * - spare-trial-1
     - 37
     - 37
     - 38
     - 0
     - all over 0.12 ns
     - output buffers and up to three ``buf_1`` hold buffers each

The ECO's repair counts an end once in each mode and pads every end inside a band of about 0.08 ns, so the 199 ends
of release 1.3 are some 100 registers and ports. Nearly all were the pass-through outputs. The path of
``pt_out_data[1]`` at the fast corner, at 60 ps:

.. code-block:: text

                              launch out_data[1]/CLK   data at the port        capture reference /CLK   CRPR     slack
    release-1.2 rebuild       0.873 ns                 1.305 (buf_1, dlygate4sd3)   1.036 (u_contour_chainer...entry[113])   -0.054   0.262
    main rebuild (1.3)        0.896 ns                 1.182 (dlygate4sd2)          1.084 (u_sweep_engine.u_list2...entry_data[597])  -0.032   0.071
    spare-trial-1             0.984 ns                 1.339 (buf_1 x 4)            1.165 (u_sweep_engine.u_list2...entry_data[692])  -0.028   0.141

The port budgets count from the register nearest the tree's mean arrival, so a pass-through output's hold depends on
how early its launching flop is clocked against that register, some 0.18 ns in every build, and on the delay that
the base's own hold repairs put on the path. Those repairs aim at the flow's margin in the flow's extraction, which
at the fast corner has 12% more capacitance than sign-off's. On the release-1.3 base they met it by turning each
port's output buffer into a small delay cell, and left the ports 0.09 ns in sign-off's timing at 40 ps, 0.07 ns at
60 ps, inside the ECO's band. At release 1.2 they had added a ``dlygate4sd3_1`` behind each port buffer, and on the
trial of the new spare rule they added up to three buffers. The base met its own hold with 0.05 ns to spare in every
case, so nothing in the base is wrong. The count follows the repair's choice on one group of 128 ports, which moves
with the placement and the tree from one base to the next, and we did not change the base for it. The ECO on the
base of release 1.4 is in that release's record.

Not run
-------

The rest of the ECO sign-off (layout, decks, gate-level simulation, power, clocks, parasitics,
corners and the logic checks) was not run on this layout. The base database was a copy of the
latest routed base in a folder of its own, made outside ``make``, so the ECO must be made again
from the database that ``make final`` leaves once the base revision is closed.
