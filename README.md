# Sandfish-DRC width-and-gap checker

This block checks conductor widths and gaps in one 4,096-pixel swath of a bare-board line-scan image. It takes four
pixels a clock on `clk_pix` (120 MHz), finds the copper edges to a sixteenth of a pixel, links them into straight
segments of four orientations, sweeps each orientation with a sorted active list, and reports every width or gap below
its rule as a 64-bit record on a stream clocked by `clk_rpt` (100 MHz). A 129-bit pass-through bus crosses the block
in exactly two cycles. It is built in IHP SG13G2 with seven SRAM macros.

![Routed layout](doc/layout.png)

*The routed base revision: segment banks top and middle left, line buffers and contour table below, the pass-through
corridor across the middle, the four lists in the band between the bank rows.*

## Targets

Base-revision figures are from the release run release-1 (a clean checkout of commit b49b27b, built to GDS and
signed off with the settings of commit 1e16b8a). ECO figures are from run eco-1. The runs are described in `runs/`.

| target | limit | measured | run | status |
|---|---|---|---|---|
| line rate, sustained | at least 110 kHz | 110.1 kHz | release-1 bench | met |
| setup slack, slow corner, 5% OCV, 250 ps | at least 0 | +0.824 ns (`func`), +6.57 ns (`shift`) | release-1 | met |
| hold slack, 40 ps (base), all corners | at least 0 | +0.068 ns (fast) | release-1 | met |
| hold slack, 60 ps (ECO), all corners | at least 0 | +0.058 ns (fast) | eco-1 | met |
| maximum transition | 1.2 ns base, 0.9 ns ECO | sign-off `electrical` 19 of 19 in both | release-1, eco-1 | met |
| port budgets (pixel 3.3, pass-through 4.2, defect 4.0 ns) | in the constraints | sign-off `sdc` 23 of 23 | release-1 | met |
| skew at port registers | sign-off `clocks` | 16 of 16; `clk_pix` skew 0.182 ns slow | release-1 | met |
| hold buffers | under 8% of cell area | 1.09% base, 1.02% ECO | release-1, eco-1 | met |
| ECO instances touched | at most 5% | 120 added, 45 resized, 0.21% | eco-1 | met |
| starting utilization and outline | 52%, 1.6:1 | 51.99%, 1.600, core 2,606 x 1,629 um | release-1 | met |
| static IR drop | under 3% per rail | 1.08 mV, 0.09% (61.8 mW) | release-1 | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, pins on Metal1 | release-1 | met |
| DRC and LVS | clean | LVS clean; DRC running at the time of writing | release-1 | open |
| cell count | about 31,000 | 52,033 logic cells at `LIST_ENTRIES` = 24 | synth-24 | over the estimate |
| equivalence to the RTL | proved | placed, routed and ECO netlists proved | release-1, eco-1 | met |
| RTL line and branch coverage | 90% | 97.5% and 95.4% | mutants-2 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 95% | mutants-2 | met |

Sign-off's own figure `utilisation_pct` counts the final cells with the tree, repair and hold cells, and reads 56.2%
where the starting figure is 52%. The design is one level, so flat timing is the sign-off command's own timing and
needs no script of its own.

The design is not signed off yet: the whole sign-off run of the base revision had passed every check but DRC, which
was still running, and the ECO revision's whole run was in progress. Open items stand in `signoff/pending`. The RTL is
frozen at commit 188138e; a later RTL change needs a reason from a report, a review or a failing test, named in its
commit.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the sources (lock, design description, testbench, coverage, mutants), the flow from
synthesis through detailed placement, the equivalence proof of the placed netlist, the sign-off command's early run on
the placed DEF, the floorplan check, and the gate-level scan shift and four-state reset runs. Every stage writes under
`build/width_gap_checker/` and reruns only when the content of its inputs changes.

Other targets:

| target | what it does |
|---|---|
| `make gds` | the base revision from synthesis to the merged GDS |
| `make eco eco-gds` | the ECO revision from the routed base database |
| `make views` | hand-off views of the base: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC |
| `make -k -j2 signoff` | both revisions from the checkout, the sign-off command whole on each, and the project's own checks |
| `make scan-shift four-state check-routed` | own checks on the latest netlist and routed layout |

The project needs the machine's `signoff` command, which is its sign-off, and the tools listed in `tools/README.rst`
with the step each one runs. Synthesis, layout, simulation and equivalence commands live in `tools/`, and everything
else uses SDC and OpenROAD commands.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `width_gap_checker` |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | reference model and the test-case generator |
| `tests/` | gate-level scan shift and four-state testbenches; `cases/` holds generated stimulus and expected records |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | layout scripts, one per stage |
| `checks/` | the project's own checks (floorplan and scan targets, hold-buffer share, clock skew, ECO constraints) |
| `eco/` | the ECO script and its make rules |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis script and tool notes |
