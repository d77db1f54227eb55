Hold correlation
================

Release-2 closed hold at the fast corner by 7.6 ps, on segment bank 3's ``A_DIN[63]``, where the flow's own
extraction of the same layout read -15 ps. Closure rested on a difference between the flow and sign-off that nobody
had measured. We rebuilt release-2's layout unchanged (run hold-correlation, commit 3b4f6e5 with the locked outline,
which signs off as release-2 did) and timed its 503 SRAM inputs at the fast corner four ways, with the flow's and
sign-off's parasitics and with the kit's and sign-off's Liberty, each in a session of one corner.

Where the difference comes from
-------------------------------

.. list-table::
   :header-rows: 1

   * - timing of bank 3 ``A_DIN[63]``, fast corner
     - data arrival (ns)
     - required (ns)
     - hold slack (ns)
   * - global-route estimates, kit Liberty (what the hold repair saw)
     - 1.517
     - 1.316
     - +0.202
   * - flow extraction, kit Liberty (the flow's final report)
     - 1.187
     - 1.202
     - -0.015
   * - sign-off extraction, kit Liberty
     - 1.201
     - 1.224
     - -0.022
   * - flow extraction, sign-off's Liberty
     - 1.207
     - 1.196
     - +0.011
   * - sign-off extraction, sign-off's Liberty (sign-off's own figure)
     - 1.224
     - 1.216
     - +0.008

Over all 503 SRAM inputs:

* The estimates are the large term. On the path into ``A_DIN[63]`` they carried 1.3 to 1.7 times the extracted
  capacitance on each net, which put 0.16 ns more on the data path and 0.14 ns more on its launching clock, against
  0.11 ns more on the capturing clock. Hold was repaired to 0.1 ns on those estimates, and the routed wires took it
  all back.
* Sign-off times the cells with the platform's copy of the kit's Liberty (revision 0.1.3), the flow with the kit's own
  (revision 0.1.4). Sign-off's copy gives 17 ps more hold slack on average (4 to 47 ps).
* Sign-off's extraction (the kit's rules, its via resistances, and 12% less capacitance at the fast corner) gives 15
  ps less than the flow's on average (56 ps less to 19 ps more).
* Together, sign-off reads from 26 ps less to 46 ps more than the flow's extraction, 4.5 ps more on average.

Fix
---

A hold stage after detailed routing (``flow/hold.tcl``) extracts the routes with the flow's rules, repairs hold to 50
ps above the uncertainty, which covers the 26 ps that sign-off can read below the flow, and adds only buffers. The
routed cells are held in place while the buffers are legalized, and the nets on the new cells are routed again. The
flow's hold figure after that stage then stands for sign-off's to within the measured spread, in the direction that
leaves margin.

.. list-table::
   :header-rows: 1

   * - layout
     - flow hold, fast (ns)
     - sign-off hold, fast (ns)
     - sign-off hold, slow (ns)
     - sign-off setup, slow (ns)
     - hold cells
   * - release-2 RTL, no hold stage
     - -0.015
     - +0.0076
     - +0.108
     - +0.835
     - 1,168, 1.05%
   * - release-2 RTL, hold stage
     - +0.101
     - +0.093
     - +0.235
     - +0.835
     - 1,512, 1.23%
   * - diagonal pairing RTL, hold stage
     - +0.098
     - +0.092
     - +0.228
     - +0.558
     - see the release record

The stage added 344 buffers on the release-2 layout and rerouted 593 nets in 20 seconds, with no router marker and no
antenna violation. Sign-off's figures come from ``--only slack,electrical,corners`` runs on each layout.

Not done
--------

* The flow still times cells with the kit's Liberty. The difference is in the safe direction for hold, and is left
  as it is rather than chasing sign-off's copy.
* The shift mode was not part of the comparison; its hold figures at sign-off are in the release record.
