# Sandfish-DRC width-and-gap checker

This block checks conductor widths and gaps in one 4,096-pixel swath of a bare-board line-scan image. It takes four
pixels a clock on `clk_pix` (120 MHz), finds the copper edges to a sixteenth of a pixel, links them into straight
segments of four orientations, sweeps each orientation with a sorted active list, and reports every width or gap below
its rule as a 64-bit record on a stream clocked by `clk_rpt` (100 MHz). A 129-bit pass-through bus crosses the block
in exactly two cycles. It is built in IHP SG13G2 with seven SRAM macros.

![Placed layout](doc/layout.png)

*Detailed placement at `LIST_ENTRIES` = 24 (run place-24): segment banks top and middle left, line buffers and
contour table below, the pass-through corridor across the middle, lists in the band between the bank rows.*

## Targets

Figures are from commit dbc2a20 unless a row names another run. The runs are described in `runs/`.

| target | limit | measured | run | status |
|---|---|---|---|---|
| line rate, sustained | at least 110 kHz | 110.1 kHz | bench workload | met |
| placed setup slack, slow corner, ideal clocks | no worse than -0.42 ns | +0.52 ns | place-24 | met |
| setup slack at sign-off, slow corner, 5% OCV, 250 ps | at least 0 | not routed yet | | open |
| hold slack at sign-off, both corners, 40 ps (base) | at least 0 | -0.59 ns before the tree | place-24 | open |
| maximum transition on core nets | 1.2 ns (0.9 ns after the ECO) | one SRAM input 0.01 ns over its 0.6 ns Liberty limit | place-24 | open |
| port budgets (pixel 3.3, pass-through 4.2, defect 4.0 ns) | in the constraints | sign-off `sdc` 23 of 23 | early run on place-24 | met |
| starting utilization and outline | 52%, 1.6:1 | 51.99%, 1.600, core 2,606 x 1,629 um | place-24 | met |
| hold buffers | under 8% of cell area | not routed yet | | open |
| static IR drop | under 3% per rail | not routed yet | | open |
| signal layers | Metal1 to Metal5 | set in the flow; not routed yet | | open |
| cell count | about 31,000 | 52,033 logic cells at `LIST_ENTRIES` = 24 | synth-24 | over the estimate |
| equivalence of the placed netlist to the RTL | proved | proved, 38 s | place-24 | met |
| RTL line and branch coverage | 90% | 97.5% and 95.4% | mutants-2 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 95% | mutants-2 | met |

The design is not signed off. It has not been routed yet, and sign-off has run only on the sources and the placed
design. Open items stand in `signoff/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the sources (lock, design description, testbench, coverage, mutants), the flow from
synthesis through detailed placement, the equivalence proof of the placed netlist, the sign-off command's early run on
the placed DEF, and the floorplan check. `make` alone builds through detailed placement and its picture. Every stage
writes under `build/width_gap_checker/` and reruns only when the content of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off, and the tools listed in `tools/README.rst`
with the step each one runs. Synthesis, layout, simulation and equivalence commands live in `tools/`, and everything
else uses SDC and OpenROAD commands.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `width_gap_checker` |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | reference model and the test-case generator |
| `tests/cases/` | generated stimulus and expected records |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | layout scripts, one per stage |
| `checks/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis script and tool notes |
