Placement at 24 entries
=======================

The flow ran from synthesis through the floorplan, scan swap, grid, global placement, chain stitching and detailed
placement at ``LIST_ENTRIES`` = 24 (run place-24).

.. code-block:: text

    starting utilization 52.0%: cells 1209022 um2, macros 996881 um2, core 2605.44 x 1629.18 um
    worst slack max 0.52
    worst slack min -0.59
    tns max 0.00
    Design area 2340020 um^2 55% utilization.

Setup meets the placement target (no worse than -0.42 ns, 5% of the period) with 0.52 ns to spare at the slow
corner, with scan flops, clock gates, 5% derates and 0.25 ns of uncertainty, and ideal clocks. Hold is -0.59 ns at the
SRAM data inputs, which is expected before the clock tree and hold repair. Electrical repair added 2,232 buffers. One
line-buffer data input is 0.01 ns over its 0.60 ns slew limit.

The density caps keep the bank pin edges and the pass-through corridor between 15% and 33% after legalization.
The nine chains hold 1,374 to 1,383 flops on ``clk_pix`` and 153 on ``clk_rpt``.

The floorplan check passed on this run, and failed as it should on a copy of the DEF with bank 0 turned to R0:

.. code-block:: text

    FAIL orientation/u_segment_store.u_bank0: R0, planned MX, status FIRM
    FLOORPLAN CHECK FAILED: 1

The placed netlist was proved equivalent to the RTL in 38 s, with scan held off and the seven macros compared at
their pins. The sign-off command's early run on the placed DEF passed ``sdc`` (23 of 23), ``constrained`` (19 of 19)
and ``exceptions`` (3 of 3).
