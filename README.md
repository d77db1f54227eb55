# Sandfish-DRC width-and-gap checker

This block checks conductor widths and gaps in one 4,096-pixel swath of a bare-board line-scan image. It takes four
pixels a clock on `clk_pix` (120 MHz), finds the copper edges to a sixteenth of a pixel, links them into straight
segments of four orientations, sweeps each orientation with a sorted active list, and reports every width or gap below
its rule as a 64-bit record on a stream clocked by `clk_rpt` (100 MHz). A 129-bit pass-through bus crosses the block
in exactly two cycles. It is built in IHP SG13G2 with seven SRAM macros, in three revisions: the base, an ECO
revision for the extended-temperature grade (60 ps of hold uncertainty, 0.9 ns transitions), and a metal revision
that adds a line-length flag to the base by rewiring its spare cells in the metal layers alone.

![Routed layout](doc/layout.png)

*The routed base revision of release 1.6 (run release-1.6-final): segment banks top and middle left, line buffers and contour table below, the
pass-through corridor across the middle, the four lists in the band between the bank rows.*

## Release 1.6

This is release 1.6, commit 3519925. Its figures come from run release-1.6-final. Commit 1690a8b adds one case to
the testbench and changes no RTL or layout input (below); later commits change only documents and the run record.
Release 1.5 was commit 8311350, release 1.4 commit 37fdbe8, release 1.3 commit 2c80bbc, release 1.2
commit 063a0f8, release 1.1 commit daf4b96 and release 1.0 commit 246cac4.

Release 1.6 mends two design faults that directed tests at the ports of the release-1.5 RTL found (design review R89
and R90), in the base RTL, the line-length patch, the model and the specification, and lays out the three revisions
again. Each mend has a case in the project's own testbench that fails on release 1.5 (`runs/release_1_6.rst`):

* **Long runs of short lines.** The chainer counts the lines of its queued line tokens, merged entries included, and
  takes events only while at most one line waits behind the one it works on. The work that it holds then stays
  within the specification's bound whatever the line lengths, so no token is dropped, every frame sends its flag
  records and summary with the right base lines, and the metal revision loses no length mark (`short_line_backlog`,
  patched `length_long_run`).
* **One-pixel rows under noise.** A down crossing joins a run where its row continues on both sides and the pixels
  above and below it are on the same side of the threshold. That test holds under pixel noise, so each such conductor
  or gap gives one record (`noisy_slivers`).
* **Synthesis** keeps the best of eight seeds, which holds the starting utilization within the floorplan's margin
  (run synthesis-tries).
* **Metal script.** The search for the pixel beat reaches six cells past the port, past the pair of inverters that
  repair put behind its buffer, and a weak spare driver whose whole wire lies within its drive length no longer takes
  a buffer of its group, which leaves that buffer free to tap a weak base net nearby.
* **Documents.** The interface states that a bad line ends the segments that cross it, and the sweep-time slack is
  given once, in the table below.

Run release-1.6-final took a clean checkout of 3519925, beside the folder with the specification's lock, with an
empty build folder, and ran `make -k -j2 signoff SIGNOFF_FLAGS=--record`. It rebuilt every level to GDS, the ECO and
the metal change included, and gave SIGNOFF PASS at all three: the base (29 passed), the ECO revision (30) and the
metal revision (30). The project's own checks passed in the same run: floorplan, hold buffers, clock tree, ECO
constraints, scan shift and four-state reset on each netlist, and the metal netlist's equivalence to the patched RTL.
The record is `runs/release_1_6.rst`, and `runs/signoff.csv` holds the command's record of the three levels.

**Swath edges.** The case `swath_edge_steps` (commit 1690a8b) puts edges between pixels 0 and 1, and beside pixel
4095, whose class turns on the column that the window repeats at a swath edge. The RTL passes it, and each of six
copies of the RTL with one line of those edge columns changed fails it (run edge-column-faults). Run
signoff-1.6-edges, the same command on a clean checkout of 1690a8b, gave SIGNOFF PASS at all three levels (29, 30
and 30 passed) with every own check passing, and wrote `runs/signoff.csv` byte for byte as before; the routed base's
picture is pixel for pixel the same. Its figures are those of the table but for the metal level's mutants (29 of 30,
see the table) and the bench times (below).

| target | limit | base (run release-1.6-final) | ECO | metal | status |
|---|---|---|---|---|---|
| line rate, sustained | at least 110 kHz | 110.1 kHz on the workload run | the same | 110.1 kHz, patched bench | met |
| sweep time of a band, no back-pressure | `1.25 S + 450` cycles (Throughput section) | every band of the twelve sweep-time cases, least slack 97 cycles (run sweep-time-1.6) | the same | the same on the patched RTL | met |
| setup slack, slow corner, 5% OCV, 250 ps | at least 0 | +0.816 ns (`func`), +6.989 ns (`shift`, `scan_en` timed) | +0.816 ns | +0.634 ns | met |
| hold slack, 40 ps (base, metal), 60 ps (ECO), all corners | at least 0 | +0.096 ns (fast), +0.263 ns (slow) | +0.076 ns, +0.243 ns | +0.096 ns, +0.263 ns | met |
| maximum transition | 1.2 ns base and metal, 0.9 ns ECO | 0 pins over, worst 0.956 ns | 0 pins over, worst 0.800 ns | 0 pins over, worst 1.103 ns (`spare_19_drive0/A`) | met |
| port budgets (pixel 3.3, pass-through 4.2, defect 4.0 ns) | in the constraints | sign-off `sdc` and `constrained` passed | passed | passed | met |
| skew at port registers | sign-off `clocks` | 0.139 ns (`clk_pix`), 0.026 ns (`clk_rpt`), slow, `func`; 0.176 ns in `shift` | the same tree | the same tree | met |
| bank capture flops against their macro | 0.05 ns (own clock check) | -0.012 to +0.030 ns at both corners | the same tree | the same | met |
| hold buffers | under 8% of cell area | 1.92% (2,915 cells) | 1.93% (2,934 cells) | 1.92% (no cell added) | met |
| ECO instances touched | at most 5% | | 21 added, 1 resized, 0.02% | | met |
| metal revision frozen | base layers, clock tree, ports, pins, outline | | | sign-off `frozen` passed; no cell added, removed, resized or moved; 129 nets changed | met |
| die area, at the outline fixed at RTL freeze | at most 4,338,000 um2 | 4,337,917 um2 (2,626.08 x 1,651.86 um) | the same | the same | met |
| starting utilization | 52% +/- 0.5%, 1.6:1, spares included | 52.47% at 1.600 (52.45% at release 1.5) | the base's | the base's | met |
| power on the workload, typical corner | estimate 70 mW | 41.4 mW (41.6 mW at release 1.5) | 41.4 mW | 41.4 mW | below the estimate |
| static IR drop | under 3% per rail | 1.15 mV, 0.095% of VDD | the same | 1.16 mV | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, pins on Metal2 to Metal5 | the same | the same | met |
| DRC and LVS | clean, no waiver | 0 markers and LVS passed in the whole run | 0 and passed | 0 and passed | met; the kit's main and extra rule sets also passed on the three GDS of the release run (run drc-extra-1.6) |
| cell count | a ceiling of 62,000, twice the requirements' estimate (sign-off's size check allows 93,000) | 60,057 logic cells at `LIST_ENTRIES` = 24 (sign-off's `logic_cells`), and 578 spare cells | the same | 10 registers more in the patched RTL | met |
| equivalence to the RTL | proved | final netlist; sign-off `equiv` and `rtl` (25 of 11,644 registers left to random runs) | ECO netlist | metal netlist to the patched RTL | met |
| RTL line and branch coverage | 90% | 99.2% and 97.8% | the same | 99.2% and 98.2% | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28) and 95% (19) | the same | 93.3% (28) and 95% (19), drawn on the patched RTL; 96.7% (29) in run signoff-1.6-edges, whose draw set mutant 0 aside by rule and redrew it | met |

With the tree, repair and hold cells, the final cells fill 58.7% of the core (sign-off's `utilisation_pct`). The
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

*The metal revision's change over the base (run release-1.6-final): spare groups red, SRAMs green, the changed nets'
wires by layer (Metal2 blue, Metal3 yellow, Metal4 magenta, Metal5 green).*

### Pending

Nothing is pending: `signoff/pending` is empty.

### What was not run

* The kit's density rules.
* The SRAM macros are black boxes to DRC and LVS.
* No run reaches the sweep's overrun abort, whose branches are in the coverage report's unreached list. What the
  specification states of it (queues and reads in flight cleared) rests on reading the code.
* Sign-off's `rtl` check leaves some registers' next states to random cycles instead of a proof (25 of 11,644 at
  release 1.6).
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
* A line of another length than 1,024 beats gives undefined measurements in the line before it, in itself and in the
  line after it. It also ends the segments that cross it, so their pairs can be reported on the line two before it
  (two lines above a short last line of a frame in `short_line_frame_end`). A run of short lines closes bands
  faster than they are swept, which flags `overrun`, and events dropped inside a run of merged line tokens flag every
  line of the run but its last. The chainer takes events only while at most one line waits behind the one it works
  on, so after a long run of short lines it drops and flags events until longer lines let it catch up.
* Three mutants survive in the release run, as it reports them: 0 and 1 of the full draw and 99 of the control draw,
  the same three as since release 1.2. Two change nothing that a port can show, and one only makes the sweep faster
  (`runs/release_1_2.rst`). Mutant 107 of the control draw, new with the 135 degree list's carry order, is caught by
  `full_diagonal_carry`.
* Metal revision: an idle close ends the watch for stray beats, so a line with a repeated beat is not flagged when the
  stream pauses for over 8,720 clocks before its last beat. A line `c + 2` shorter than about 320 clocks can make `c`
  named as well. A folded flag record names every line from the last flag record that the host received, so it can
  name lines that no cause touched, and a flag record that a report reset discards with none after it names nothing
  (design review R70, R73, R76).

### Weaknesses found by probes and reviews

* A restart of the reads still costs five cycles that the sweep estimate `S` does not count, so a loaded strip takes
  up to twice its term, and the bound holds on the margin that the other strips leave, least in `fine_pitch_strips`
  (the table above). An input with two strips loaded by the 90 degree list and a diagonal bus at one strip boundary, which
  would leave less, could not be built without an `events` flag (design review R35).
* A variant of `tooth_rows` without its covering bar, whose second band carries 18 to 22 horizontal entries into
  every strip, met the bound by only 15 cycles on the RTL of release 1.2 (a probe run, not a case), because the
  bound's allowance for horizontal carry is fixed.
* The RTL testbench takes 70 s for all runs in sign-off, and the patched one 161 s (run signoff-1.6-edges; sign-off
  advises 40 s), since the gate models' latches make the simulator evaluate enable logic on both clock edges, and the
  long short-line cases of releases 1.5 and 1.6 add to it. Earlier runs took about 115 s and 290 s. CI (`.ci/run` with an empty HOME, on a clean clone of 1690a8b) passed in 10.5 minutes while the sign-off run
  shared the machine (run ci-1.6-edges), within the 20 that the requirements aim at, its mutants in 7.4 minutes; on
  a clean clone of 3519925 beside three DRC runs it took 31 minutes (run ci-1.6-final). The time depends on the load.
* In the four-state simulator, `short_line_backlog` run alone from reset reads line-buffer words that no line has
  written, and the unknown pixels reach the event valid and the chainer's queue count. Its bench run puts it after
  other cases, which leave defined pixels behind. A failed assertion fails a run through the simulator's exit status,
  not through the bench's result line.
* The event queue's bound is argued in the specification (*Contour chaining*), not proved formally: at most 30 of its
  32 entries, a margin of two. The assertion `token_kept` fails if a token finds the queue full, and no run fails it,
  `short_line_backlog`'s 106,000 lines of one and two beats and 120 frames of 48 one-beat lines among them.
* Identical defect records remain inside a band in `geometry` (56) and `dense` (8), from one-line segments of
  fine-pitch buses that pair again at an unchanged sweep line. The release-1.5 rule removes only the repeats at a
  band boundary.
* The unit proofs of the area steps run through a quick synthesis of the new RTL and hold the reset at the start;
  one narrowing of the extractor's divisor was dropped when its proof did not finish. The extractor's class now
  follows its Sobel sums in one cycle, among the design's longer paths.
* The metal script finds the pixel beat and the band causes' join by their function, from each cell's Liberty
  function, within three or four cells of known registers and ports. It stops with an error if a synthesis folds
  either into a larger gate; the equivalence proof stays the real check. Base nets that the change reads are routed
  anew, which adds coupling beside held wires.
* Some spare-rule limits rest on the first trials: the scan-hop limit was raised from 80 to 100 um after the merged
  RTL placed two successors 80 and 82 um away, with a reason from the flop's drive (`runs/spare_rule.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the sources (lock, design description, testbench, coverage, mutants), the flow from
synthesis through detailed placement, the equivalence proof of the placed netlist, the sign-off command's early run on
every level (the base and the ECO revision on the placed DEF, the metal revision on the synthesis of its patched RTL),
the floorplan check, and the gate-level scan shift and four-state reset runs. Every stage writes under
`build/width_gap_checker/` and reruns only when the content of its inputs changes.

Other targets:

| target | what it does |
|---|---|
| `make gds` | the base revision from synthesis to the merged GDS |
| `make eco eco-gds` | the ECO revision from the routed base database |
| `make metal metal-gds` | the metal revision: the patch applied to a copy of the sources, the change synthesized onto spare cells, placed and routed on the routed base with every other net held |
| `make views` | hand-off views of the three revisions in `views/base`, `views/eco` and `views/metal`: GDS, LEF, Liberty at three corners (one session each), netlist, SPEF, SDC of each mode |
| `make -k -j2 signoff` | the three revisions from the checkout, the sign-off command whole on each, and the project's own checks |
| `make early eco-early metal-early` | the sign-off command's early run of each level, as CI runs it |
| `make scan-shift four-state check-routed` | own checks on the latest netlist and routed layout |
| `make random-start` | the RTL testbench's `overflow` run from random register values, one run for each seed in `RANDOM_START_SEEDS` |
| `make sweep-time` | the sweep-time testbench on the RTL for every case in `tests/cases/sweep_time`, with the table of timed bands and a cycle trace of each strip |
| `make signoff-drc-extra` | the kit's main and extra DRC rule sets alone on the base GDS (`DRC_LAYOUT=eco/eco` for the ECO, `DRC_LAYOUT=metal/metal` for the metal revision) |
| `make unit-sizes` | each unit's cells from a synthesis that keeps the units apart |
| `make spare-reach` | wire per micron in sign-off's extraction of the routed base, and how far each spare kind drives within the transition limit |
| `make unit-equivalence UNIT=NAME BASELINE=COMMIT` | proves a unit of the RTL equal to the same unit at an earlier commit, SRAM pins compared as ports |

The whole runs leave out the kit's extra DRC rule sets (`extra_rules = false`), as the sign-off command does at a
release of over 10,000 cells, because on this die they take one to two hours a GDS (about 127 minutes each, three side by side, in run drc-extra-1.6); `make signoff-drc-extra` runs them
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
