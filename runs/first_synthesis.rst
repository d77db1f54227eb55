First synthesis and the list size
=================================

The first synthesis ran the whole RTL at the plan's ``LIST_ENTRIES`` of 32 (slow corner Liberty, technology LEF
for wires, registers kept under their RTL names). It counted far more cells than the plan's 31,000.

.. list-table::
   :header-rows: 1

   * - run
     - ``LIST_ENTRIES``
     - cells
     - logic cells
     - registers
     - standard-cell area (um2)
     - synthesis estimate
   * - synth-32
     - 32
     - 62,037
     - about 58,300
     - 12,266
     - 1,174,656
     - met by 0.004 ns
   * - synth-24
     - 24
     - 56,046
     - 52,033
     - 11,186
     - 1,048,230
     - met by 0.13 ns

Cells count everything in the netlist with the seven macros. Logic cells leave out buffers and ties, as the sign-off
command counts them (its ``size`` check on synth-24). The synth-32 logic count is the same subtraction done by hand
on the synthesis report.

Cause
-----

The size table assumed 150 cells for a list entry and 3,000 for the chainer. Synthesis gave about 190 cells an entry
(the neighbour read muxes and the 16-bit compares), 10,500 for the chainer (its 32-entry, two-write event queue is
4,400 cells and the 512 open and touched flags with their scan encoder 3,500), and 3,400 for the sweep control. The
kit has no enable flop, so every held bit pays a select in front of its flop. About 10,000 of the cells are single
inverters that synthesis puts beside the and-or-invert selects.

Decision
--------

``LIST_ENTRIES`` is set to 24, the end of the accepted range nearest to 31,000 logic cells. The model gives the same
records at 24 and 40 for every exact case, and the testbench passes every run at 24. The count stays about 1.7 times
the plan. Nothing was cut or padded to move it.
