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

## Release 1.2

This is release 1.2, built from commit 063a0f8. Release 1.1 was commit daf4b96 and release 1.0 commit 246cac4.

Release 1.2 meets the sweep-time bound of the specification's Throughput section on dense fine-pitch input, which
release 1.1 missed by up to 1,102 cycles. After a word found its list's input queue full, the sweep's reads
used to wait until that queue was empty before they started again, so the list sat idle for the read latency and the
other lists of the pass waited with it. The reads now restart at once, and the 90 degree list, which takes most words
of a dense band, keeps a third queue item. Twelve sweep-time cases hold the two inputs that first showed the miss, a
family at the densest input of each kind that raises no flag, and cases that check every record of the dense shapes
(`make sweep-time`, `runs/sweep_time.rst`). The bound itself is unchanged.

Two smaller items came with it. Every group clock gate whose group has a reset is now open while that reset is low,
as the unit gates already were, so that a simulation from random register values passes through both resets, and
the FIFO's `written_slot` assertion now holds from any start (`make random-start`, `runs/random_start.rst`). The ECO
script now restores a moved cell's orientation as well as its place.

The release run (release-1.2) took a clean checkout of 063a0f8, standing beside the folder with the specification's
lock, with an empty build folder, and ran `make -k -j2 signoff SIGNOFF_FLAGS=--record`. Both revisions gave SIGNOFF
PASS with `lock` judged, and every own check passed, so both revisions are signed off and nothing is pending. After
it, `make signoff-drc-extra` on the GDS of both revisions passed with no marker, and `make views` built the views of
both revisions. The run's record is `runs/release_1_2.rst`
and its figures are in `runs/signoff.csv`. Later commits change documents only.

| target | limit | measured (release-1.2) | status |
|---|---|---|---|
| line rate, sustained | at least 110 kHz | 110.1 kHz on the workload run | met |
| sweep time of a band, no back-pressure | `1.25 S + 450` cycles (Throughput section) | every band of the twelve sweep-time cases, least slack 96 cycles (`fine_pitch_strips`), run sweep-time-fix | met |
| setup slack, slow corner, 5% OCV, 250 ps | at least 0 | +0.552 ns (`func`), +7.032 ns (`shift`), ECO +0.550 ns | met |
| hold slack, 40 ps (base), all corners | at least 0 | +0.098 ns (fast), +0.256 ns (slow) | met |
| hold slack, 60 ps (ECO), all corners | at least 0 | +0.078 ns (fast), +0.237 ns (slow) | met |
| maximum transition | 1.2 ns base, 0.9 ns ECO | sign-off `electrical` passed in both; base worst 1.00 ns, ECO worst 0.795 ns, and its constraints check passed | met |
| port budgets (pixel 3.3, pass-through 4.2, defect 4.0 ns) | in the constraints | sign-off `sdc` and `constrained` passed in both | met |
| skew at port registers | sign-off `clocks` | port skew 0.130 ns (`clk_pix`), 0.059 ns (`clk_rpt`), slow corner, functional mode | met |
| hold buffers | under 8% of cell area | 2.21% base, 2.22% ECO | met |
| ECO instances touched | at most 5% | 51 added, 11 resized, 0.07% | met |
| die area, at the outline fixed at RTL freeze | at most 4,338,000 um2 | 4,337,917 um2 (2,626.08 x 1,651.86 um) | met |
| starting utilization | 52% +/- 0.5%, 1.6:1 | 52.39% at 1.600 (52.36% at release 1.1) | met |
| power on the workload, typical corner | estimate 70 mW | 41.8 mW (42.3 mW at release 1.1) | below the estimate |
| static IR drop | under 3% per rail | 0.91 mV, 0.076% of VDD | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, pins on Metal2 to Metal5 | met |
| DRC and LVS | clean, no waiver | 0 markers in the whole runs and on the kit's extra rule sets (4,134 s and 4,145 s); LVS passed | met |
| cell count | a ceiling of 62,000, twice the requirements' estimate (sign-off's size check allows 93,000) | 59,424 logic cells at `LIST_ENTRIES` = 24 (61,972 cells, 252 clock gates) | met |
| equivalence to the RTL | proved | final and ECO netlists; sign-off `equiv` and `rtl` | met |
| RTL line and branch coverage | 90% | 97.5% and 95.8% | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28) and 95% (19) with the sweep-time testbench, 90% (27) and 95% by the design's own testbench alone | met |

With the tree, repair and hold cells, the final cells fill 58.7% of the core (sign-off's `utilisation_pct`). The
power and IR figures rest on a run without cell delays and on ideal sources at the TopMetal2 pins. The SRAMs'
typical-corner timing rests on the kit's typical Liberty alone, so typical-corner figures that pass through an SRAM
are estimates.

### What was not run

* The kit's density rules.
* The SRAM macros are black boxes to DRC and LVS.
* No run reaches the sweep's overrun abort, whose branches are in the coverage report's unreached list. What the
  specification states of it (queues and reads in flight cleared) rests on reading the code.
* In sign-off's `rtl` check, 57 of 37,933 compare points rest on random cycles instead of a proof.
* Clock power while a reset is held was not measured.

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
* Three mutants survive in the release run, as it reports them: 0 and 2 of the full draw and 99 of the control draw.
  Two change nothing that a port can show, and one only makes the sweep faster (`runs/release_1_2.rst`).

### Weaknesses found by probes and reviews

* A restart of the reads still costs five cycles that the sweep estimate `S` does not count, so a loaded strip takes
  up to twice its term, and the bound holds on the margin that the other strips leave. `fine_pitch_strips` passes by
  96 cycles. An input with two strips loaded by the 90 degree list and a diagonal bus at one strip boundary, which
  would leave less, could not be built without an `events` flag (design review R35).
* A variant of `tooth_rows` without its covering bar, whose second band carries 18 to 22 horizontal entries into
  every strip, met the bound by only 15 cycles on the RTL of release 1.2 (a probe run, not a case), because the
  bound's allowance for horizontal carry is fixed.
* The RTL testbench takes 84 s for all runs (sign-off advises 40 s), since the gate models' latches make the simulator
  evaluate enable logic on both clock edges.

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
| `make random-start` | the RTL testbench's `overflow` run from random register values, one run for each seed in `RANDOM_START_SEEDS` |
| `make sweep-time` | the sweep-time testbench on the RTL for every case in `tests/cases/sweep_time`, with the table of timed bands and a cycle trace of each strip |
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
| `tests/` | gate-level scan shift and four-state testbenches, the sweep-time testbench and its case generator; `cases/` holds generated stimulus and expected records |
| `constraints/` | SDC for the `func` and `shift` modes, the ECO's, and the flow's SDC |
| `flow/` | layout scripts, one per stage |
| `checks/` | the project's own checks (floorplan and scan targets, hold-buffer share, clock skew, ECO constraints) |
| `eco/` | the ECO script and its make rules |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis scripts and tool notes |
