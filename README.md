# Sandfish-DRC width-and-gap checker

This block checks conductor widths and gaps in one 4,096-pixel swath of a bare-board line-scan image. It takes four
pixels a clock on `clk_pix` (120 MHz), finds the copper edges to a sixteenth of a pixel, links them into straight
segments of four orientations, sweeps each orientation with a sorted active list, and reports every width or gap below
its rule as a 64-bit record on a stream clocked by `clk_rpt` (100 MHz). A 129-bit pass-through bus crosses the block
in exactly two cycles. It is built in IHP SG13G2 with seven SRAM macros, in three revisions: the base, an ECO
revision for the extended-temperature grade (60 ps of hold uncertainty, 0.9 ns transitions), and a metal revision
that adds a line-length flag to the base by rewiring its spare cells in the metal layers alone.

![Routed layout](doc/layout.png)

*The routed base revision of release 1.3: segment banks top and middle left, line buffers and contour table below, the
pass-through corridor across the middle, the four lists in the band between the bank rows.*

## Release 1.3

This is release 1.3, built from commit 2c80bbc. Release 1.2 was commit 063a0f8, release 1.1 commit daf4b96 and release
1.0 commit 246cac4.

Release 1.3 gives the block a way to change its function after tapeout, and uses it once:

* **Spare cells.** The base carries 15 groups of spare cells on a 5 x 3 grid, each with two scan flops of the design's
  kind, two NAND, two NOR, two inverters, a multiplexer, an XOR and an AND-OR-invert, and three tie cells; every point
  of the rows lies within 600 um of a group (541 um at the farthest). The spare flops are clocked by the tree, reset
  with the pixel domain and stitched into the scan chains; spare gates have tied inputs and no output net. They take
  3,484 um2, and the starting utilization is 52.48%. The rule and its reasons are in the specification's Floorplan
  section (*Spare cells*), and the floorplan check holds the plan.
* **Planned reset trees.** Each reset reaches its flops through a buffer tree of clusters of at most eight, kept
  from the repairs: the pixel reset through 346 buffers in four levels, 1.17 to 1.76 ns from its synchronizer, with
  5.44 ns of recovery slack at the worst flop, where release 1.2 had a chain of some 45 repair buffers and 1.2 ns.
* **The line-length flag, as a metal-only revision.** A short or long line raises a new band flag cause, `length`,
  in bit 59 of the band flag record, and names that line and the two after it. The frozen RTL, testbench, model and
  documents stay as they are: the change with its RTL, interface (section *Line length*), model and tests is the patch
  `eco/line_length.patch`, which make applies to a copy. `eco/metal.tcl` builds it from 11 spare flops and 57 spare
  gates and new wires, and routes only the 107 changed nets with every other net held. The metal revision is proved
  equal to the patched RTL, passes the patched testbench and meets setup and hold, but 22 pins on eight of its new
  or extended nets miss the 1.2 ns transition limit at the slow corner, so it is **not signed off**
  (`signoff/pending`; the metal revision record says why the spare rule falls short and what it should have been).
* **The segment banks' clock branches.** Every buffer above the leaves of a bank's gated branch now has the branch's
  largest size, after a first start of the release run found bank 2's capture flops 0.064 ns after their macro
  (limit 0.05 ns). The routed clock check now runs on all three layouts.

The release run (release-1.3) took a clean checkout of 2c80bbc, standing beside the folder with the specification's
lock, with an empty build folder, and ran `make -k -j2 signoff SIGNOFF_FLAGS=--record`. The base and ECO revisions
gave SIGNOFF PASS with `lock` judged, and every own check passed on all three layouts. The metal revision gave
SIGNOFF OPEN: 29 checks passed and `electrical` is open on its two pending items. After it, `make signoff-drc-extra` on the base and ECO GDS side by side, then on the metal GDS, passed with no marker (862 rules each), and `make views` wrote the views of all three revisions. The run's record is
`runs/release_1_3.rst`, the metal revision's `runs/metal_eco.rst`, and the figures are in `runs/signoff.csv`. Later
commits change documents, and add the script and rule of the metal change's picture (`make doc/metal_change.png`).

Since the release, five commits (907a1e4 to 0b94081) take 192 registers out of the edge extractor and the contour
chainer to make room for a denser spare rule. Each keeps every output of its unit and was proved against the unit
before it (`make unit-equivalence`). Synthesis falls by 6,580 um2 and the starting utilization from 52.48% to
52.25%, spare groups included, and the testbench, coverage and mutant figures are unchanged (run area-end, in the
area record). The table below is still the release's, since this RTL has not been routed or signed off.

| target | limit | base (release-1.3) | ECO | metal | status |
|---|---|---|---|---|---|
| line rate, sustained | at least 110 kHz | 110.1 kHz on the workload run | the same | 110.1 kHz, patched bench | met |
| sweep time of a band, no back-pressure | `1.25 S + 450` cycles (Throughput section) | unchanged RTL; every band of the twelve sweep-time cases, least slack 96 cycles (run sweep-time-fix) | the same | the same on the patched RTL (run patched-runs-1.3) | met |
| setup slack, slow corner, 5% OCV, 250 ps | at least 0 | +0.637 ns (`func`), +6.791 ns (`shift`) | +0.637 ns | +0.251 ns | met |
| hold slack, 40 ps (base, metal), 60 ps (ECO), all corners | at least 0 | +0.105 ns (fast), +0.283 ns (slow) | +0.085 ns, +0.263 ns | +0.106 ns, +0.284 ns | met |
| maximum transition | 1.2 ns base and metal, 0.9 ns ECO | worst 0.945 ns | worst 0.807 ns, and its constraints check passed | 22 pins over, worst 1.916 ns | met (base, ECO); **open (metal)** |
| port budgets (pixel 3.3, pass-through 4.2, defect 4.0 ns) | in the constraints | sign-off `sdc` and `constrained` passed | passed | passed | met |
| skew at port registers | sign-off `clocks` | 0.119 ns (`clk_pix`), 0.031 ns (`clk_rpt`), slow, `func` | the same | 0.116 and 0.031 ns | met |
| bank capture flops against their macro | 0.05 ns (own clock check) | within 0.035 ns at both corners (bank 2 +0.026 ns, was +0.064 ns at the first start) | the same | within 0.035 ns | met |
| hold buffers | under 8% of cell area | 2.28% | 2.37% | 2.28% | met |
| ECO instances touched | at most 5% | | 193 added, 7 resized, 0.22% | no cell added, removed, resized or moved | met |
| metal revision frozen | base layers, clock tree, ports, pins, outline | | | 0 changes; 107 nets rerouted, the 107 that the script changed | met |
| die area, at the outline fixed at RTL freeze | at most 4,338,000 um2 | 4,337,917 um2 (2,626.08 x 1,651.86 um) | the same | the same | met |
| starting utilization | 52% +/- 0.5%, 1.6:1, spares included | 52.48% at 1.600 (52.39% at release 1.2) | the base's | the base's | met |
| power on the workload, typical corner | estimate 70 mW | 41.9 mW (41.8 mW at release 1.2) | 41.9 mW | 41.9 mW | below the estimate |
| static IR drop | under 3% per rail | 0.90 mV, 0.075% of VDD | the same | the same | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, pins on Metal2 to Metal5 | the same | the same | met |
| DRC and LVS | clean, no waiver | 0 markers and LVS passed in the whole runs; 0 markers on the kit's extra rule sets (4,138 s) | 0 and passed; extra sets 0 (4,133 s) | 0 and passed; extra sets 0 (4,067 s) | met |
| cell count | a ceiling of 62,000, twice the requirements' estimate (sign-off's size check allows 93,000) | 59,424 logic cells at `LIST_ENTRIES` = 24 (61,972 cells, 252 clock gates), and 210 spare cells | the same | 62,140 cells in the patched RTL's synthesis | met |
| equivalence to the RTL | proved | final netlist; sign-off `equiv` and `rtl` | ECO netlist | metal netlist to the patched RTL | met |
| RTL line and branch coverage | 90% | 97.5% and 95.8% | the same | 97.5% and 96.3% | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28) and 95% (19) with the sweep-time testbench, 90% (27) and 95% by the design's own testbench alone | the same | 28 and 19, drawn on the patched RTL | met |

With the tree, repair and hold cells, the final cells fill 58.9% of the core (sign-off's `utilisation_pct`). The
power and IR figures rest on a run without cell delays and on ideal sources at the TopMetal2 pins. The SRAMs'
typical-corner timing rests on the kit's typical Liberty alone, so typical-corner figures that pass through an SRAM
are estimates.

### Revisions

| revision | grade and function | what it changes at the ports | signed off |
|---|---|---|---|
| base | standard temperature, the frozen RTL | | yes |
| ECO | extended temperature, the frozen RTL, without the line-length flag | nothing; same outline, pins and abstract | yes |
| metal | standard temperature, the frozen RTL with the line-length flag | bit 59 of a band flag record, `length`, and the flag records of lines that are not 1,024 beats long | no: transitions (pending) |

The integration notes (`doc/integration.rst`) say which revision a chip takes.

![Metal change](doc/metal_change.png)

*The metal revision's change over the base (run release-1.3): spare groups red, SRAMs green, the 107 changed nets'
wires by layer (Metal2 blue, Metal3 yellow, Metal4 magenta, Metal5 green). Connections between groups run 500 to
1,140 um, and eight of the nets miss the 1.2 ns transition limit.*

### Pending

Both items are the metal revision's, in `signoff/pending`, and neither is a tool's fault:

* `electrical`, slew, `func` and `shift`, slow corner: 22 pins over 1.2 ns on new wires of the metal change, worst
  `spare_02_aoi/A1` at 1.916 ns. The spare groups stand 520 to 570 um apart, further than an X1 NAND, NOR, XOR or
  AND-OR-invert drives within the limit, and the groups near the pixel input hold too few spares for repeaters.
  Three attempts are recorded (metal-1 to metal-3). The rule should have set groups some 350 um apart, 24 to 30 of
  them with a multiplexer for each flop and an X4 buffer each, which needs some 7,000 um2 and so area recovered
  first. A repair would add or resize cells, which a metal revision may not.

### What was not run

* The kit's density rules.
* The SRAM macros are black boxes to DRC and LVS.
* No run reaches the sweep's overrun abort, whose branches are in the coverage report's unreached list. What the
  specification states of it (queues and reads in flight cleared) rests on reading the code.
* In sign-off's `rtl` check, 59 of 37,933 compare points (57 of 37,966 in the metal revision) rest on random cycles
  instead of a proof.
* Clock power while a reset is held was not measured.
### Known limits of the design

Each is stated in the specification or in the patched interface.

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
* Three mutants survive in the release run, as it reports them, at every level: 0 and 2 of the full draw and 99 of
  the control draw. Two change nothing that a port can show, and one only makes the sweep faster
  (`runs/release_1_2.rst`).
* Metal revision: the `length` flag names the bad line `B` and the two after it, as the interface has since release
  1.0, although a short line leaves the window of `B - 1` short of its bottom row and `B + 2` reads no pixel of `B`
  (design review R52). If the line after `B - 1` is shorter than the time that the token of `B - 1` takes to reach
  the chainer, `B - 1` is named too (R62). A line that pauses for over 8,720 clocks is closed by the idle close,
  whose band gets `length`.

### Weaknesses found by probes and reviews

* A restart of the reads still costs five cycles that the sweep estimate `S` does not count, so a loaded strip takes
  up to twice its term, and the bound holds on the margin that the other strips leave. `fine_pitch_strips` passes by
  96 cycles. An input with two strips loaded by the 90 degree list and a diagonal bus at one strip boundary, which
  would leave less, could not be built without an `events` flag (design review R35).
* A variant of `tooth_rows` without its covering bar, whose second band carries 18 to 22 horizontal entries into
  every strip, met the bound by only 15 cycles on the RTL of release 1.2 (a probe run, not a case), because the
  bound's allowance for horizontal carry is fixed.
* The RTL testbench takes 97 s for all runs (sign-off advises 40 s), since the gate models' latches make the simulator
  evaluate enable logic on both clock edges.
* The ECO added 193 cells on the new base against 51 at release 1.2, padding 199 endpoints that met hold narrowly at
  60 ps. A trace of the ECO's DEF puts most of the buffers whose loads it could name (46 of some 80) ahead of data
  inputs of the pixel input's registers; why more endpoints sit near that limit on this base was not traced further.
* The spare flops sit at their groups, so their scan hops are long: the base's worst hold path at the fast corner is
  now the hop from `spare_00_flop1` to its chain's next flop (+0.105 ns).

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
| `make metal metal-gds` | the metal revision: the patch applied to a copy of the sources, the change synthesized onto spare cells, placed and routed on the routed base with every other net held |
| `make views` | hand-off views of the three revisions in `views/base`, `views/eco` and `views/metal`: GDS, LEF, Liberty at three corners (one session each), netlist, SPEF, SDC of each mode |
| `make -k -j2 signoff` | the three revisions from the checkout, the sign-off command whole on each, and the project's own checks |
| `make scan-shift four-state check-routed` | own checks on the latest netlist and routed layout |
| `make random-start` | the RTL testbench's `overflow` run from random register values, one run for each seed in `RANDOM_START_SEEDS` |
| `make sweep-time` | the sweep-time testbench on the RTL for every case in `tests/cases/sweep_time`, with the table of timed bands and a cycle trace of each strip |
| `make signoff-drc-extra` | the kit's main and extra DRC rule sets alone on the base GDS (`DRC_LAYOUT=eco/eco` for the ECO, `DRC_LAYOUT=metal/metal` for the metal revision) |
| `make unit-sizes` | each unit's cells from a synthesis that keeps the units apart |
| `make unit-equivalence UNIT=NAME BASELINE=COMMIT` | proves a unit of the RTL equal to the same unit at an earlier commit, SRAM pins compared as ports |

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
| `checks/` | the project's own checks (floorplan, spare plan and scan targets, hold-buffer share, clock skew and bank branches, ECO constraints) |
| `eco/` | the ECO script, the line-length patch, the metal revision's scripts, and their make rules |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis scripts and tool notes |
