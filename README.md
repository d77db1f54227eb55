# Sandfish-DRC width-and-gap checker

This block checks conductor widths and gaps in one 4,096-pixel swath of a bare-board line-scan image. It takes four
pixels a clock on `clk_pix` (120 MHz), finds the copper edges to a sixteenth of a pixel, links them into straight
segments of four orientations, sweeps each orientation with a sorted active list, and reports every width or gap below
its rule as a 64-bit record on a stream clocked by `clk_rpt` (100 MHz). A 129-bit pass-through bus crosses the block
in exactly two cycles. It is built in IHP SG13G2 with seven SRAM macros, in three revisions: the base, an ECO
revision for the extended-temperature grade (60 ps of hold uncertainty, 0.9 ns transitions), and a metal revision
that adds a line-length flag to the base by rewiring its spare cells in the metal layers alone.

![Routed layout](doc/layout.png)

*The routed base revision of release 1.4: segment banks top and middle left, line buffers and contour table below, the
pass-through corridor across the middle, the four lists in the band between the bank rows.*

## Release 1.4

This is release 1.4, commit 37fdbe8. Its figures come from run release-1.4-whole, a clean checkout of 9b3b28e,
whose commits after 37fdbe8 change documents only. Release 1.3 was commit 2c80bbc, release 1.2 commit 063a0f8,
release 1.1 commit daf4b96 and release 1.0 commit 246cac4.

Release 1.4 gives the base a spare rule that a metal change can close on, pays for it with area that the RTL gives
back, and corrects the line-length flag:

* **Area given back.** Five changes take 192 registers out of the edge extractor and the contour chainer, each
  proved equal to its unit before it (`make unit-equivalence`): synthesis falls by 6,580 um2 and the scan netlist by
  9,362 um2, with the testbench, coverage and mutant figures unchanged (`runs/area_recovery.rst`).
* **Spare rule.** 34 groups on a grid of at most 380 um in each free region of the core. A group holds two scan flops
  with a multiplexer each, two NAND, two NOR, an inverter, an XOR, an AND-OR-invert, two X4 buffers and four tie cells
  (279.5 um2), and only its buffers may drive out of it. Every row point lies within 360 um of a group and every
  neighbour within 1,324 um of a group's buffers, both measured round the macros, and each group's second spare flop
  is followed in its chain by a flop of the design within 100 um. The reach of each kind comes from sign-off's
  extraction of the routed base (`make spare-reach`). The groups take 9,500 um2, and the starting utilization is
  52.40%. The rule and its derivation are in the specification's Floorplan section (*Spare cells*) and
  `runs/spare_rule.rst`; the floorplan check holds it.
* **The line-length flag, corrected.** A bad line `B`, short or long, now names `B - 1`, `B` and `B + 1`, the
  processed lines whose windows read it, in the band of each, with exact rules at band starts, frame ends, idle
  closes and resets, and a host reading of folded flag records that keeps the flag's purpose. The patch
  `eco/line_length.patch` carries the RTL (10 registers), the interface (*Line length*), the model and five new
  cases; every changed or new test fails on the release-1.3 patch (`runs/line_length_tests.rst`). Design review rows
  R68 to R78 close R52.
* **The metal revision on the new rule.** `eco/metal.tcl` places the corrected change on the spare groups with
  every signal that leaves a group on one of its buffers, and routes only the changed nets. It takes 10 flops, 48 gates and 20 buffers of 13 groups and changes 131 nets; the longest new wire is 1,465 um, on a buffer. The revision is proved equal to the patched RTL and meets setup, hold and the 1.2 ns transition limit, and it is **signed off**.
* **The ECO's padding traced.** Release 1.3's ECO padded some 100 ends, nearly all pass-through outputs that the
  base's hold repairs had left inside the ECO's band; nothing in the base was wrong (`runs/eco_extended_temperature.rst`).
  On this release's base the ECO adds 8 cells and resizes 6.

The release run (release-1.4-whole) took a clean checkout of 9b3b28e, standing beside the folder with the
specification's lock, with an empty build folder, and ran `make -k -j2 signoff SIGNOFF_FLAGS=--record`: all three
levels gave SIGNOFF PASS with `lock` judged and every own check passing. It then ran `make signoff-drc-extra` on the
three GDS, two at a time, and `make views`. Two of the extra DRC runs stopped at once when three makes raced on one
build folder's stage sums; commit 0ebae95 fixes that in the make rules alone, and they ran again in the same checkout
with nothing rebuilt. The extra sets found no marker on any of the three GDS (6,708, 6,273 and 8,070 s), and the
views' fast Liberty holds the fast corner's own arcs. A first run split in three (from dcdf314, then 37fdbe8 for the
metal level, after a metal script fix) had given the same figures. The record is `runs/release_1_4.rst`, the metal
revision's is `runs/metal_eco.rst`, and `runs/signoff.csv` holds the command's record of the three levels. Later
commits change documents and that make rule only.

| target | limit | base (release-1.4-whole) | ECO | metal | status |
|---|---|---|---|---|---|
| line rate, sustained | at least 110 kHz | 110.1 kHz on the workload run | the same | 110.1 kHz, patched bench | met |
| sweep time of a band, no back-pressure | `1.25 S + 450` cycles (Throughput section) | every band of the twelve sweep-time cases, least slack 96 cycles (run area-end) | the same | the same on the corrected RTL (run ll-corrected-rtl) | met |
| setup slack, slow corner, 5% OCV, 250 ps | at least 0 | +0.825 ns (`func`), +7.013 ns (`shift`) | +0.825 ns | +0.827 ns | met |
| hold slack, 40 ps (base, metal), 60 ps (ECO), all corners | at least 0 | +0.097 ns (fast), +0.258 ns (slow) | +0.079 ns, +0.238 ns | +0.098 ns, +0.258 ns | met |
| maximum transition | 1.2 ns base and metal, 0.9 ns ECO | 0 pins over | 0 pins over, worst 0.777 ns, and its constraints check passed | 0 pins over, worst 1.048 ns (`spare_07_mux1/A0`) | met (release 1.3: 22 metal pins over) |
| port budgets (pixel 3.3, pass-through 4.2, defect 4.0 ns) | in the constraints | sign-off `sdc` and `constrained` passed | passed | passed | met |
| skew at port registers | sign-off `clocks` | 0.141 ns (`clk_pix`), 0.027 ns (`clk_rpt`), slow, `func` | the same | the same | met |
| bank capture flops against their macro | 0.05 ns (own clock check) | -0.025 to +0.034 ns at both corners | the same tree | the same | met |
| hold buffers | under 8% of cell area | 1.55% (2,102 cells) | 1.55% (2,110 cells) | 1.55% (no cell added) | met |
| ECO instances touched | at most 5% | | 8 added, 6 resized, 0.02% | | met |
| metal revision frozen | base layers, clock tree, ports, pins, outline | | | 0 changes to base layers, clock tree, ports, pins and outline; no cell added, removed, resized or moved | met |
| die area, at the outline fixed at RTL freeze | at most 4,338,000 um2 | 4,337,917 um2 (2,626.08 x 1,651.86 um) | the same | the same | met |
| starting utilization | 52% +/- 0.5%, 1.6:1, spares included | 52.40% at 1.600 (52.48% at release 1.3) | the base's | the base's | met |
| power on the workload, typical corner | estimate 70 mW | 41.0 mW (41.9 mW at release 1.3) | 41.0 mW | 41.0 mW | below the estimate |
| static IR drop | under 3% per rail | 1.38 mV, 0.115% of VDD | the same | 1.38 mV | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, pins on Metal2 to Metal5 | the same | the same | met |
| DRC and LVS | clean, no waiver | 0 markers and LVS passed in the whole run; 0 markers under the kit's extra rule sets | 0 and passed; 0 under the extra sets | 0 and passed; 0 under the extra sets | met |
| cell count | a ceiling of 62,000, twice the requirements' estimate (sign-off's size check allows 93,000) | 59,617 logic cells at `LIST_ENTRIES` = 24, and 578 spare cells | the same | 10 registers more in the patched RTL | met |
| equivalence to the RTL | proved | final netlist; sign-off `equiv` and `rtl` | ECO netlist | metal netlist to the patched RTL | met |
| RTL line and branch coverage | 90% | 97.5% and 95.8% | the same | 97.5% and 96.3% | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28) and 95% (19); 90% (27) and 95% by the design's own testbench alone | the same | 28 and 19, drawn on the patched RTL | met |

With the tree, repair and hold cells, the final cells fill 58.6% of the core (sign-off's `utilisation_pct`). The
power and IR figures rest on a run without cell delays and on ideal sources at the TopMetal2 pins. The SRAMs'
typical-corner timing rests on the kit's typical Liberty alone, so typical-corner figures that pass through an SRAM
are estimates.

### Revisions

| revision | grade and function | what it changes at the ports | signed off |
|---|---|---|---|
| base | standard temperature, the frozen RTL | | yes |
| ECO | extended temperature, the frozen RTL, without the line-length flag | nothing; same outline, pins and abstract | yes |
| metal | standard temperature, the frozen RTL with the line-length flag | bit 59 of a band flag record, `length`, and the flag records that name the lines around a line that is not 1,024 beats long | yes |

The integration notes (`doc/integration.rst`) say which revision a chip takes, and how a host reads a folded flag
record.

![Metal change](doc/metal_change.png)

*The metal revision's change over the base (run release-1.4-metal): spare groups red, SRAMs green, the changed nets'
wires by layer (Metal2 blue, Metal3 yellow, Metal4 magenta, Metal5 green).*

### Pending

Nothing is pending: `signoff/pending` is empty.

### What was not run

* The kit's density rules.
* The SRAM macros are black boxes to DRC and LVS.
* No run reaches the sweep's overrun abort, whose branches are in the coverage report's unreached list. What the
  specification states of it (queues and reads in flight cleared) rests on reading the code.
* Sign-off's `rtl` check leaves some compare points to random cycles instead of a proof (59 of 37,933 at release 1.3).
* Clock power while a reset is held was not measured.

### Known limits of the design

Each is stated in the specification or in the patched interface.

* Diagonal edges linger in their lists for 12 lines, so every corner and edge end holds an entry. A 45 degree bus of
  6-pixel traces fits the 24-entry lists at a 38-pixel pitch across the traces and is flagged at 32
  (`review_diagonal_bus`). The band where a frame starts and the band after it also hold the older frame's entries,
  so that bus flags some of their lines at 38.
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
* Metal revision: an idle close ends the watch for stray beats, so a line with a repeated beat is not flagged when the
  stream pauses for over 8,720 clocks before its last beat. A line `c + 2` shorter than about 320 clocks can make `c`
  named as well. A folded flag record names every line from the last flag record that the host received, so it can
  name lines that no cause touched, and a flag record that a report reset discards with none after it names nothing
  (design review R70, R73, R76).

### Weaknesses found by probes and reviews

* A restart of the reads still costs five cycles that the sweep estimate `S` does not count, so a loaded strip takes
  up to twice its term, and the bound holds on the margin that the other strips leave. `fine_pitch_strips` passes by
  96 cycles. An input with two strips loaded by the 90 degree list and a diagonal bus at one strip boundary, which
  would leave less, could not be built without an `events` flag (design review R35).
* A variant of `tooth_rows` without its covering bar, whose second band carries 18 to 22 horizontal entries into
  every strip, met the bound by only 15 cycles on the RTL of release 1.2 (a probe run, not a case), because the
  bound's allowance for horizontal carry is fixed.
* The RTL testbench takes about 100 s for all runs, and the patched one 128 to 160 s (sign-off advises 40 s), since
  the gate models' latches make the simulator evaluate enable logic on both clock edges.
* The unit proofs of the area steps run through a quick synthesis of the new RTL and hold the reset at the start;
  one narrowing of the extractor's divisor was dropped when its proof did not finish. The extractor's class now
  follows its Sobel sums in one cycle, among the design's longer paths.
* The metal script finds base nets by their structure in the netlist; a new synthesis changed the pixel beat's gates
  to an X2 NAND, which the first release start did not find. Base nets that the change reads are routed anew, which
  adds coupling beside held wires.
* Some spare-rule limits rest on the first trials: the scan-hop limit was raised from 80 to 100 um after the merged
  RTL placed two successors 80 and 82 um away, with a reason from the flop's drive (`runs/spare_rule.rst`).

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
| `make spare-reach` | wire per micron in sign-off's extraction of the routed base, and how far each spare kind drives within the transition limit |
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
