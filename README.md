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

Figures are from the release run release-2: a clean checkout of commit c1b52cb, built to GDS in both revisions and
signed off whole with `make -k -j2 signoff SIGNOFF_FLAGS=--record` (record in `runs/release_2.rst`, figures in
`runs/signoff.csv`). Both revisions gave SIGNOFF PASS, and the project's own checks passed on both, so both are
signed off. The items listed below the table stay open.

| target | limit | measured | run | status |
|---|---|---|---|---|
| line rate, sustained | at least 110 kHz | 110.1 kHz | release-2 bench | met |
| setup slack, slow corner, 5% OCV, 250 ps | at least 0 | +0.835 ns (`func`), +6.377 ns (`shift`), both revisions | release-2, eco-2 | met |
| hold slack, 40 ps (base), all corners | at least 0 | +0.0076 ns (fast, bank 3 data input) | release-2 | met |
| hold slack, 60 ps (ECO), all corners | at least 0 | +0.072 ns (fast) | eco-2 | met |
| maximum transition | 1.2 ns base, 0.9 ns ECO | sign-off `electrical` 19 of 19 in both; ECO constraints check passed | release-2, eco-2 | met |
| port budgets (pixel 3.3, pass-through 4.2, defect 4.0 ns) | in the constraints | sign-off `sdc` 23 of 23 | release-2 | met |
| skew at port registers | sign-off `clocks` | 16 of 16; port skew 0.104 ns, `clk_pix` skew 0.246 ns slow (own check) | release-2 | met |
| hold buffers | under 8% of cell area | 1.05% base, 1.14% ECO | release-2, eco-2 | met |
| ECO instances touched | at most 5% | 191 added, 34 resized, 0.29% | eco-2 | met |
| starting utilization and outline | 52%, 1.6:1 | 51.99%, 1.600, core 2,606 x 1,629 um | release-2 | met |
| static IR drop | under 3% per rail | 1.03 mV, 0.086% (62.9 mW) | release-2 | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, pins on Metal1 | release-2 | met |
| DRC and LVS | clean | 0 markers on the kit's main and extra rule sets in both revisions; LVS 11 of 11 | release-2, drc-extra-2 | met |
| cell count | about 31,000 | 52,590 logic cells at `LIST_ENTRIES` = 24 | release-2 | over the estimate |
| equivalence to the RTL | proved | final and ECO netlists; sign-off `equiv` and `rtl` | release-2, eco-2 | met |
| RTL line and branch coverage | 90% | 97.5% and 95.8% | release-2 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27) and 90% (18) | release-2 | met |

Sign-off's own figure `utilisation_pct` counts the final cells with the tree, repair and hold cells, and reads 56.7%
where the starting figure is 52%. The design is one level, so flat timing is the sign-off command's own timing and
needs no script of its own.

The whole runs leave out the kit's extra DRC rule sets (`extra_rules = false`), as the sign-off command does at a
release of over 10,000 cells, because on this die they take close to two hours. `make signoff-drc-extra` runs the
main and extra sets alone on the base GDS, or on the ECO's with `DRC_LAYOUT=eco/eco`. On both GDS of release-2 these
runs (drc-extra-2) passed with no marker in 6,639 s and 6,586 s, the slowest set (the 179 well, buried-layer and
active rules, run flat on one thread) taking 100 minutes. The density rules were not run.

Open items stand in `signoff/pending`, both of the project's own:

* `diagonal_facing`: two short 45 or 135 degree edges that face each other on no common line, such as chamfered pad
  corners, are neither measured nor flagged (design review R16). The testbench case `review_chamfer` shows it and
  fails under `make known-misses`.
* `cells_limit`: the locked planned size of 62,000 cells is twice the requirements' figure of about 31,000.

Known limits of the design, each stated in the specification:

* A contour table entry serves one polarity in a 32-pixel bin, so finer pitches fall back to segments of one line and
  can fill a band's 832 segments, which flags the band.
* At 24 list entries a strip holds the upright edges of conductors down to a pitch of about 46 pixels. A row of pads
  at a 40-pixel pitch overflows the 90 degree list and is flagged (34 of 102 pads measured in `review_pads`).
* At a band's end the flush of some 240 open contours holds back the next line's events, and the queue drops and flags
  some of them.
* Two short diagonal edges that share lines but face each other only in part are measured at the distance between
  their lines, which can be less than the distance between their nearest points.
* A frame of more than 4,096 lines is tested in the model only, since it takes 4.5 million cycles.

The RTL was frozen at commit 188138e. Since then it changed for review cases R17 and R20 (commit c3aa010) and for the
sign-off `rtl` check's register names (commit ff8af55), each with its reason in the commit.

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
| `make signoff-drc-extra` | the kit's main and extra DRC rule sets alone on the base GDS (`DRC_LAYOUT=eco/eco` for the ECO) |
| `make known-misses` | the testbench on the cases that the design is known to fail; it fails while any does |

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
