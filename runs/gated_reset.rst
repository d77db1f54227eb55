Lists that missed their reset
=============================

The first top-level runs with every unit in place passed nine of twelve bench runs. ``geometry``, ``frames`` and
``config`` lost the first band's diagonal widths and reported one at the wrong line:

.. code-block:: text

    [records] defect record not expected (or repeated): 300be01840002000
      (defect: frame 0 line 1 x 194 value 95 rule 0 width class 3)
    [records] missing defect record 300be01840006000 (defect: frame 0 line 3 x 194 value 95 rule 0 width class 3)
    [records] 4 of 160 defect records missing

Diagnosis
---------

The chainer's segments and the words read back from the banks matched the model. The pushes into list 3 matched the
sweep's own unit test cycle for cycle, but the list's sweep line read 0 where it should have read 15. The list runs
on a gated clock whose enable flop reset to 0. When the synchronized reset started low, the register saw neither a
reset edge nor a clock edge, so its reset never acted in simulation. Only the first band was hit, because the end of
its first pass reset the sweep line.

Fix
---

The four list gates and the four bank gates now reset to open, so every register on a gated branch sees clock edges
while its reset is low. After the fix all twelve runs pass, at ``LIST_ENTRIES`` 32 and 24.
