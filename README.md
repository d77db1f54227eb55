# Sandfish-DRC width-and-gap checker

This block checks conductor widths and gaps in one 4,096-pixel swath of a bare-board line-scan image. It takes four
pixels a clock on `clk_pix` (120 MHz), finds the copper edges to a sixteenth of a pixel, links them into straight
segments of four orientations, sweeps each orientation with a sorted active list, and reports every width or gap below
its rule as a 64-bit record on a stream clocked by `clk_rpt` (100 MHz). A 129-bit pass-through bus crosses the block
in exactly two cycles. It is built in IHP SG13G2 with seven SRAM macros, in two revisions: the base, and an ECO
revision for the extended-temperature grade (60 ps of hold uncertainty, 0.9 ns transitions).

![Routed layout](doc/layout.png)

*The routed base revision: segment banks top and middle left, line buffers and contour table below, the pass-through
corridor across the middle, the four lists in the band between the bank rows.*

## Release 1.0

This is release 1.0, built from commit 246cac4. The release run (release-1.0) took a clean checkout of that commit
with an empty build folder and ran `make -k -j2 signoff SIGNOFF_FLAGS=--record`, `make signoff-drc-extra` on the GDS of
both revisions, and `make views`. Both revisions gave SIGNOFF PASS and every own check passed, so both revisions are
signed off, with one target of the project's own left open: the starting utilization at the outline fixed at RTL
freeze, which `signoff/pending` lists (below). The run's record is `runs/release_1_0.rst` and its
figures are in `runs/signoff.csv`. Later commits change documents only.

| target | limit | measured (release-1.0) | status |
|---|---|---|---|
| line rate, sustained | at least 110 kHz | 110.1 kHz on the workload run | met |
| setup slack, slow corner, 5% OCV, 250 ps | at least 0 | +0.558 ns (`func`), +6.382 ns (`shift`), both revisions | met |
| hold slack, 40 ps (base), all corners | at least 0 | +0.065 ns (fast), +0.210 ns (slow) | met |
| hold slack, 60 ps (ECO), all corners | at least 0 | +0.045 ns (fast), +0.190 ns (slow) | met |
| maximum transition | 1.2 ns base, 0.9 ns ECO | sign-off `electrical` passed in both; ECO worst 0.796 ns, and its constraints check passed | met |
| port budgets (pixel 3.3, pass-through 4.2, defect 4.0 ns) | in the constraints | sign-off `sdc` and `constrained` passed in both | met |
| skew at port registers | sign-off `clocks` | port skew 0.076 ns (`clk_pix`), 0.013 ns (`clk_rpt`), slow corner | met |
| hold buffers | under 8% of cell area | 1.14% base, 1.16% ECO | met |
| ECO instances touched | at most 5% | 42 added, 4 resized, 0.047% | met |
| die area, at the outline fixed at RTL freeze | at most 4,338,000 um2 | 4,337,917 um2 (2,626.08 x 1,651.86 um) | met |
| starting utilization | 52%, 1.6:1 | 56.34% at 1.600 | open (`utilization`) |
| static IR drop | under 3% per rail | 1.14 mV, 0.095% of VDD (63.5 mW) | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, pins on Metal2 to Metal5 | met |
| DRC and LVS | clean, no waiver | 0 markers in the whole runs and on the kit's extra rule sets (4,237 s and 4,122 s); LVS 11 of 11 | met |
| planned size | 62,000 cells planned, 93,000 at most | 67,726 logic cells at `LIST_ENTRIES` = 24 (71,196 cells) | within the bar, above the plan |
| equivalence to the RTL | proved | final and ECO netlists; sign-off `equiv` and `rtl` | met |
| RTL line and branch coverage | 90% | 97.5% and 96.1% | met |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27) and 95% (19) | met |

With the tree, repair and hold cells, the final cells fill 61.6% of the core (sign-off's `utilisation_pct`). The power
and IR figures rest on a run without cell delays and on ideal sources at the TopMetal2 pins. The SRAMs'
typical-corner timing rests on the kit's typical Liberty alone, so typical-corner figures that pass through an SRAM are
estimates.

### Open items

`signoff/pending` holds one item, of the project's own floorplan check:

* `utilization`: the outline was fixed at RTL freeze at 52% starting utilization. The diagonal pairing (design review
  R16, R21 to R30) added about 184,600 um2 of cells, so the frozen core now starts at 56.34%. The die was not widened,
  and the layout routes with no marker.

### What was not run

* The kit's density rules.
* A report clock stopped or far slower than the pixel clock across a short pixel reset, the one condition under which
  a surviving FIFO mutant could show (`runs/mutants_diagonal.rst`).
* The SRAM macros are black boxes to DRC and LVS.

### Known limits of the design

Each is stated in the specification.

* Diagonal edges linger in their lists for 12 lines, so every corner and edge end holds an entry. A 45 degree bus of
  6-pixel traces fits the 24-entry lists at a 38-pixel pitch and is flagged at 32 (`review_diagonal_bus`).
* At 24 list entries a strip holds the upright edges of conductors down to a pitch of about 46 pixels. A row of pads
  at a 40-pixel pitch overflows the 90 degree list and is flagged (`review_pads`).
* A band holds 448 segments. A contour table entry serves one polarity in a 32-pixel bin, so finer pitches fall back
  to segments of one line and can fill a band, which flags it.
* At a band's end the flush of some 240 open contours holds back the next line's events, and the queue drops and flags
  some of them.
* No list measures corner-to-corner spacing. A diagonal pair with two non-overlapping edges between it in its list is
  made only when one of them retires.
* A frame of more than 4,096 lines is tested in the model only, since it takes 4.5 million cycles.
* Three mutants survive: two change only how fast a band is swept, and one the FIFO's write hold after a pixel reset
  (`runs/mutants_diagonal.rst`).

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
| `make views` | hand-off views of both revisions in `views/base` and `views/eco`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode |
| `make -k -j2 signoff` | both revisions from the checkout, the sign-off command whole on each, and the project's own checks |
| `make scan-shift four-state check-routed` | own checks on the latest netlist and routed layout |
| `make signoff-drc-extra` | the kit's main and extra DRC rule sets alone on the base GDS (`DRC_LAYOUT=eco/eco` for the ECO) |
| `make unit-sizes` | each unit's cells from a synthesis that keeps the units apart |

The whole runs leave out the kit's extra DRC rule sets (`extra_rules = false`), as the sign-off command does at a
release of over 10,000 cells, because on this die they take close to two hours; `make signoff-drc-extra` runs them
apart.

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
| `constraints/` | SDC for the `func` and `shift` modes, the ECO's, and the flow's SDC |
| `flow/` | layout scripts, one per stage |
| `checks/` | the project's own checks (floorplan and scan targets, hold-buffer share, clock skew, ECO constraints) |
| `eco/` | the ECO script and its make rules |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis scripts and tool notes |
