Design review
=============

The plan was reviewed against the requirements by reading alone, in three passes that each hunted one kind of failure:
ordinary operation, limits with errors and mode changes, and budgets. Each pass worked concrete cases by hand. The
plan and this specification carry every fix below. Rows R15 to R20 come from a second reading of the plan, made after
the RTL freeze, whose cases were each run as a directed test on the design as built. Rows R21 to R30 come from a
review of the diagonal pairing that fixed R16, made on the changed part of the specification alone before its RTL was
written. Rows R31 to R34 come from a review of the group clock gates, made the same way on the changed part of the
specification alone. Rows R35 to R43 come from a review of the restart of the sweep's reads at a full list queue and
the 90 degree list's third queue item, made on the requirements and the changed part of the Throughput section alone,
with the late sweep-time cases as its failing inputs. Rows R44 to R51 come from a review of the rule that a gate of a
group with a reset is open while the reset is low, made on the requirements and the section on clocks and resets
alone, with the random-start runs that lost a flag record as its failing case. Rows R52 to R67 come from the line-length
flag of the metal revision: a review of its interface text, made on the requirements and the changed part alone, the
cases that the job's plan listed, and what building the change on spare cells and reading the release-1.2 reports
showed. Rows R68 to R78 come from a review of the corrected line-length change by one reviewer, made on its
interface and specification text, its RTL and the cases that its tests ran on the release-1.3 patch and on that RTL.
R52 is closed by the same tests. Rows R79 to R88 come from directed tests at the ports of the release-1.4 RTL, the
base's and the patched, at 24 and 40 list entries, and from a reading of its flow and CI against the requirements.
Rows R89 and R90 come from directed tests at the ports of the release-1.5 RTL, with long runs of short lines and with
pixel noise. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - 20 vertical traces at a 100-pixel pitch cross a band. All 40 edges sit in the 90 degree list at once and 8 are
       dropped in every band.
     - high
     - The sweep covers a band in eight 512-pixel strips widened by 16 pixels, the largest rule value. Lists restart
       for each strip, and only the strip that holds a pair's lower key reports it.
     - bench ``geometry`` (20 traces, no flags, every width) and ``dense`` (list overflow flagged)
   * - R2
     - Conductor P spans x 0 to 1,000 at lines 100 to 110 and Q spans x 2,000 to 3,000 at lines 105 to 112. A list
       sorted by line alone pairs P's bottom with Q's top as a 5-pixel width and never measures Q.
     - high
     - The 0 degree list is kept in order of x with each entry's range, and a new edge pairs only with the entries it
       overlaps.
     - bench ``geometry``, against the model
   * - R3
     - A round pad of radius 20 pixels with a trace edge 27 pixels from its centre. One chord at 18.73 pixels reads the
       7-pixel gap as 8.27, which passes an 8-pixel rule.
     - high
     - A segment also closes when its key drifts more than a quarter pixel from its first key.
     - bench ``geometry`` (pad beside trace, two converging edges), against the model
   * - R4
     - A 45 degree trace of 5 pixels reads 7.07 from ``x - y``. ``x + y`` wraps 16 bits near the east edge, ``x - y``
       goes negative near the west edge, and a key in frame lines wraps after 4,096 lines.
     - high
     - Diagonal keys are ``(x - y + 16) * 181/256`` and ``(x + y) * 181/256`` with ``y`` counted from the band's first
       line, and the 0 degree list is keyed by x.
     - bench ``geometry`` (diagonals at both swath edges); model check of the key range
   * - R5
     - A frame of ``16 b + 1`` lines ends one line into band ``b``. The band closes at once while band ``b - 1`` is
       still swept, and after the last frame band ``b`` is never swept.
     - high
     - Bands count processed lines on the stream and do not restart at a frame. A frame change is recorded in the
       band's descriptor, and a band idle for eight line periods is closed.
     - bench ``frames`` (back-to-back frames of 49 lines, then the stream stops)
   * - R6
     - ``pix_rst_n`` falls just before a ``clk_rpt`` edge that loads the next record. An asynchronous pointer clear
       moves the read mux inside the output register's setup window.
     - high
     - The FIFO pointers are cleared only while both domains are in reset. A reset of one domain reaches the other
       through a synchronizer, and the read side then discards by taking the synchronized write pointer.
     - bench ``resets`` (each reset alone in mid-traffic, a transfer in the first cycle after each)
   * - R7
     - ``rpt_tready`` is low for 40 cycles at a frame end. The FIFO fills, records are lost, and so is the summary that
       counts them. A burst overruns even with ``rpt_tready`` high, because records are written at 120 MHz and read
       at 100 MHz.
     - high
     - A full FIFO stalls the rule check and then the lists. Records are dropped and counted only in drop mode. One
       FIFO entry is kept for flag records and summaries, which are held and folded, never dropped.
     - bench ``backpressure`` (frame end, whole frame, burst of 100 failing measurements)
   * - R8
     - A packet loads during frame ``f`` and another early in frame ``f + 1``. Frame ``f + 1`` is checked with one
       packet's threshold and the other's rules.
     - medium
     - Each start of frame copies the shadow set into the frame set of that frame's parity, and every stage uses the set
       of its data's frame.
     - bench ``config``
   * - R9
     - FIFO words and reset hand-offs are timed as ordinary paths between 8.333 and 10 ns clocks, which leaves a 2 ps
       window and about -1.6 ns of slack.
     - high
     - Every path between the clocks is bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk_pix`` period
       with ``set_false_path -hold``, and each is a listed crossing.
     - sign-off timing and crossings in ``func``
   * - R10
     - A pattern at a 4-pixel pitch gives two crossings a clock against one served, and the queue fills after 128
       pixels with no rule for what follows.
     - high
     - A full queue drops the event and flags the line. ``pix_tready`` never falls in a line. The supported density is
       1,090 events a line.
     - bench ``dense`` (lines flagged, ``pix_tready`` high throughout)
   * - R11
     - 4 x 32 entries at 140 cells exceed the sweep engine's estimate. Every list bit needs a four-way select, and the
       FIFO adds 27,000 um2, so the sketched core started at 57%.
     - medium
     - A bottom-up size table, the core derived from it, a 546 um list band and an 8-entry FIFO.
     - first synthesis's cell count and area; the floorplan script derives the core
   * - R12
     - Sign-off's ``utilisation_pct`` counts the final cells with tree, repair and hold cells, and reads 55 to 64%
       where the starting figure is 52%.
     - medium
     - The project's own script measures starting utilization on the floorplan database before buffering, and the
       README gives both figures.
     - floorplan check in CI
   * - R13
     - Hold into the SRAMs is about 1.05 ns on data and up to 1.38 ns on addresses at the slow corner.
     - medium
     - About 550 inputs are budgeted at two delay cells each, 2.3% of cell area.
     - hold-buffer share script after routing, in both revisions
   * - R14
     - The segment banks' read path leaves about 0.4 ns after the scan flop's setup, clock OCV and 0.3 ns of skew from
       the gated branch.
     - medium
     - A bank's read-data capture flops sit on that bank's gated clock.
     - slow-corner timing of the bank read paths after the clock tree and after routing
   * - R15
     - A horizontal edge from x 0 to 4,095 faces a 40-pixel edge at x 2,000, 5 pixels lower. Keyed by the long edge's
       start, the pair would belong to strip 0, which never reads the short edge.
     - high
     - None needed. A horizontal pair is placed at the start of the two edges' overlap, and each strip clips the edges
       to its window before pairing.
     - bench ``review_edges`` (inside a strip, across a strip edge and across a band edge)
   * - R16
     - Two 45 degree chamfers 9.9 pixels apart face each other on no common line, inside a band or across two. A
       diagonal pair is made only by segments that share a line, and the diagonal lists carry nothing, so neither gap
       is reported under a 12-pixel rule.
     - high
     - Diagonal entries linger 12 lines past their upper end, pair only where the edges overlap along their
       direction, and are carried into the next band. The change was reviewed on its own (R21 to R30).
     - bench ``review_chamfer`` and ``review_chamfer_band``
   * - R17
     - A row of 102 pads at a 40-pixel pitch, each 10 pixels high across a band edge, needs about 14 carried top edges
       a strip against 8 carry slots.
     - high
     - The carry region now holds one slot for each list entry in every strip (192 words at 24 entries), so the carry
       cannot overflow, and a band holds 832 segments (448 since the diagonal carry slots of R22). The row now meets
       the 24-entry lists instead, whose overflow is flagged as the requirements allow. 34 of the 102 pads are
       measured.
     - bench ``review_pads``; the ``frames`` case, which had raised the carry flag, now passes without it
   * - R18
     - 300 edges a line, more than the 256 entries of the contour table.
     - medium
     - None needed. An edge whose table entry is taken becomes segments of one line, and a band that exceeds its segment
       limit is flagged. At a band's end the flush of some 240 open contours delays the next line's events, and the
       queue drops and flags some of them.
     - bench ``review_conductors``
   * - R19
     - The minimum width changes from 6 to 4 pixels at a frame start in the middle of a band, with a 5-pixel conductor
       running through.
     - medium
     - None needed. Every open contour closes at a change of frame, and each pair takes the rules of its line's frame.
     - bench ``review_frames``
   * - R20
     - The camera pauses for 9,900 cycles after one line of a band while back-pressure holds the sweep of the band
       before. The idle close after 8,720 cycles ended that sweep with an overrun.
     - high
     - The idle close waits until the other pair's sweep has finished, and a beat that arrives first restarts the
       count, so the band goes on filling.
     - bench ``review_stall`` (54 of 64 traces were lost before the change)
   * - R21
     - A carried diagonal segment keeps the key of its own band, 181 too low in class 1 and 181 too high in class 3. A
       12.7-pixel gap between two long 45 degree edges is reported as 1.4 pixels at every band edge.
     - high
     - A carried entry is written with its key as the next band's list uses it, and the 135 degree list offsets its own
       keys by 181 so that no key goes negative.
     - bench ``review_chamfer_band``; ``geometry`` (diagonal traces across band edges)
   * - R22
     - Lingering entries fill the lists. A 45 degree bus of 10-pixel traces overflows 24 entries below a pitch of about
       90 pixels, against 32 before, because every bin crossing and every segment of one line leaves an entry.
     - high
     - A segment that continues an entry of the same edge replaces it, so one entry stands for the edge. Each diagonal
       list has its own carry slots, as many as it has entries, so the carry never overflows. The capacity that
       remains is measured by a dense bus.
     - bench ``review_diagonal_bus``
   * - R23
     - A third edge's entry lingers between two facing chamfers and outlives them, at a frame change or at the end of a
       band. The gap is never reported or flagged.
     - high
     - At an insert, a neighbour that does not overlap or lies in the other frame is looked past. Two such entries
       between a pair still hide it; the specification states this.
     - bench ``review_lingering`` (both gaps are lost when the look-past rule is taken out of the model)
   * - R24
     - Two 45 degree traces offset along their direction have corners 10.4 pixels apart under a 12-pixel rule. Their
       edges do not overlap, so the pair is dropped, and no list measures corner to corner.
     - medium
     - None. Corner-to-corner spacing is outside what any list measures, for rectangles as for diagonals, and the
       specification says so. The old rule reported such pairs at the distance between their lines, which can be far
       too short.
     - bench ``review_partial`` (no record at the shorter line distance)
   * - R25
     - A class 3 segment with its reference pixel at 509 faces one at 528, 10 pixels away. The second lies outside strip
       0's window and the first outside strip 1's core, so the gap is not reported. This held before the change too.
     - medium
     - Diagonal segments take a 48-pixel strip margin.
     - bench ``geometry`` (diagonals at strip edges)
   * - R26
     - The pair compare after an insert needs the neighbour select, a 16-bit subtraction and two compares, 7.7 ns of
       the 8.3 ns period at the slow corner if it shares the insert's cycle.
     - medium
     - The pair is formed in the cycle after the operation, as before, from the list's registers. Synthesis of one
       diagonal list met the period with the compares in place, so no stage was added.
     - slow-corner timing after routing (setup +0.558 ns at sign-off)
   * - R27
     - A diagonal entry needs signed first and last lines and a carried bit, 7 more bits than the plan's 35, about
       1,800 cells; and records at negative sweep lines had no defined line.
     - low
     - The sizes are taken from synthesis. A pair at a negative sweep line takes the line of the band before, as a
       carried horizontal edge does, and a dropped carried segment flags line 0.
     - first synthesis after the change; bench ``review_chamfer_band``
   * - R28
     - An 11-line linger is one line short of the half-line overlap: with rows 12 apart a 15.6-pixel gap overlaps but
       the upper entry has retired.
     - low
     - Entries linger 12 lines, and entries from line 4 on are carried.
     - model checks of the overlap rule
   * - R29
     - After an idle close a band reads the carry slots left by the band two before as its own.
     - low
     - The slot counts of a pair are cleared when it starts to fill.
     - bench ``config`` (a frame after an idle close)
   * - R30
     - Both diagonal lists can insert in one clock and write two carry words, while the chainer leaves one bank free.
     - low
     - A list writes its carry slots at one point of the pass, and the pass waits until every word is written.
     - bench ``workload`` and ``geometry``
   * - R31
     - Starting utilization must fall from 56.3% to 52%, about 183,000 um2 of cells. A gated bit saves at most its
       hold select (an and-or-invert with an inverter, 16.3 um2) and each gate costs 30.8 um2. List entries only lose
       one leg of a four-way select. Gates alone may leave the design between 53% and 55%.
     - high
     - The saving was measured by synthesis on each unit before it was taken. List entries trade the placed four-way
       select for a one-hot and-or of their three sources, about 20 um2 a bit against 38. The gates reached 52.96%,
       and a higher synthesis effort and narrower diagonal lists took the rest, to 52.36%.
     - floorplan check (starting utilization) on each attempt; the area record
   * - R32
     - A strip's restart clears the entries' valid bits without shifting or loading them, so an entry gate that opens
       only on a shift or load would leave stale entries valid. A register that is written and also folded in place
       loses the fold if its gate opens on writes alone.
     - high
     - A group's enable is its whole load condition, synchronous clears included. The valid bits keep their own
       selects and resets, and no register with a second write condition shares a gate that lacks it.
     - bench ``geometry``, ``review_pads``, ``review_chamfer_band`` and ``backpressure``; each list's netlist proved
       equal to its RTL before the change, with the gates taken as enables; sign-off ``equiv`` and ``rtl``
   * - R33
     - A gate adds about 0.34 ns of insertion delay at the slow corner, and list entries sit two gates deep. If the
       tree leaves the gates unbalanced, the mean arrival at the registers moves late, and the port registers, which
       are never gated, fall outside sign-off's band around it.
     - medium
     - The tree balances every register of a clock through its gates, under the flow's skew bound.
     - clock check after routing (insertion delay and skew at both corners); sign-off ``clocks`` and ``slack`` in both
       modes
   * - R34
     - An entry enable decoded from key bits without a reset can be unknown after reset. The gate then passes an
       unknown clock in four-state simulation, where a hold select had held the register.
     - medium
     - Every enable is a function of registers with a reset, or is masked by one, from the first edge after reset.
     - four-state reset run on the placed and final netlists; bench ``resets_pixel`` and ``resets_report``
   * - R35
     - The three lists of the backward pass share one read stream, so a restart for a full 90 degree queue leaves the
       other lists only the items already queued. In ``fine_pitch_buses`` strip 2 took 1,190 cycles for a term of
       324, and the band passed only on the other strips' share of ``0.25 S + 450``. Two strips loaded this way would
       be late by that arithmetic.
     - medium
     - The bound is kept. Three attempts to build two such strips at one boundary raised the ``events`` flag where a
       bus crossed the vertical group, so no legal input of that kind was found. The densest legal cases of each kind
       are tests, and the least slack among them is 96 cycles.
     - sweep-time ``fine_pitch_buses``, ``four_lists``, ``fine_pitch_bus``
   * - R36
     - At one insert a clock the third item covers three of the five cycles of a restart, so the 90 degree list still
       waits. ``fine_pitch_strips`` strip 2 had 62 restarts and 211 of 530 cycles with an empty queue.
     - medium
     - The specification says that the third item shortens the wait at each restart, not that it hides it. A deeper
       queue on every list would cost, by estimate, about 0.5% of starting utilization, outside its target.
     - sweep-time ``fine_pitch_strips`` (96 cycles to spare)
   * - R37
     - If a word read after a dropped word were kept by another list, the restart would give that list the word twice,
       and a restart at the start of a read pair would repeat its first word.
     - medium
     - Every word read after a dropped word is dropped, and the reads restart at the dropped word's own address.
     - sweep-time ``fine_pitch_buses_records`` and ``four_lists_records`` (every width and gap as a record). A copy
       that keeps the second word of a pair after its first was dropped fails ``fine_pitch_buses_records`` and
       ``fine_pitch_rows``.
   * - R38
     - A DUMP token accepted while its segment is dropped must not be sent again on the re-read, or the carry is
       written twice into the next strip's slots. An end token raised with a word still in flight would overtake it.
     - medium
     - A token goes into a queue only when the queue has room, and a DUMP counts as sent only once it is in. End
       tokens are sent only after every read of the pass has been taken.
     - bench ``continued_diagonal`` and ``review_diagonal_bus``; sweep-time ``fine_pitch_buses_records``
   * - R39
     - A restart during the reads of the carried slots must go back to the same carried line and list side, or a
       carried entry of the band before is filtered out and its pair is lost.
     - medium
     - The restart point holds the pass, the carried line and the slot side with the address.
     - bench ``continued_diagonal`` and ``review_diagonal_bus``
   * - R40
     - An overrun that falls within five cycles of a restart could leave a word in flight for the next sweep.
     - low
     - An overrun clears the queues and the reads in flight, and a restart is not taken during the abort.
     - None runs. The bench does not reach the sweep's abort (its branches are in the coverage report's unreached
       list), so this rests on reading the code.
   * - R41
     - While the defect FIFO holds the rule check, a full queue restarts the reads every five cycles until it drains.
       No deadlock follows, since the dropped word is always the oldest, but the banks are read throughout.
     - low
     - Kept. The power figure comes from the workload without back-pressure and does not include it.
     - bench ``backpressure`` and ``stall_frame`` (records and counts)
   * - R42
     - The third item costs about 40 registers behind one gate, and the specification's sizes predate it.
     - low
     - Starting utilization went from 52.36% to 52.39% in the floorplan check. The size section is taken again from
       the release run's synthesis.
     - floorplan check; ``make unit-sizes``
   * - R43
     - A bound loose enough to pass a sweep that waits for an empty queue before it takes a word would hide the
       slow sweep that the sweep-time testbench was added for.
     - high
     - None needed. That sweep, applied by hand to a copy of the RTL, is 455 cycles late on ``fine_pitch_strips``.
     - sweep-time ``fine_pitch_strips``
   * - R44
     - An asynchronous reset clears a flop on its level in silicon, so the open gate only matters in a simulation whose
       reset never falls. It costs an OR on each gate's enable and clock edges on the opened groups during reset.
     - medium
     - Kept, as for the unit gates since the first top-level runs. Only the eleven gates whose groups have a reset
       take the term, eleven two-input ORs in all.
     - random-start seeds 1, 2, 3, 4 and 11 (seeds 3, 4 and 11 failed without it); seeds 1 to 12 were also run
   * - R45
     - A gated group that mixes registers with and without a reset loads the unreset ones on every edge of the reset.
       A field that must survive a reset would then take whatever its source holds.
     - medium
     - The unreset registers of the opened groups are the extractor's crossing and run data and the sweep's copies of
       the band descriptor. Each is loaded again, behind a valid with a reset or at the start of a sweep, before it is
       used. No configuration register is among them.
     - bench ``resets_pixel`` and ``resets_report``; random-start
   * - R46
     - If the term came from the synchronizer's output, ``test_mode`` would release the flops from the raw port one
       edge before the gates closed, and the current line would load a false line.
     - medium
     - The term is the reset at the group's flops, taken after the ``test_mode`` select of each reset synchronizer.
     - bench ``test_mode``
   * - R47
     - In ``test_mode`` the raw reset port now reaches every opened gate's enable. An untimed release near a clock edge
       could pass one edge with the enable low.
     - low
     - Both reset ports carry input delays in the ``func`` and ``shift`` constraints, so the paths are timed, and in
       shift ``scan_en`` holds every gate open.
     - sign-off ``slack`` and ``sdc`` in both modes
   * - R48
     - A mutant that drops the term changes nothing from a start of zeros or of X, so only random-start runs can see
       it, and only where that group's start value reaches an output.
     - medium
     - The sign-off mutant check replaces a mutant that a proof shows changes no output from zeros. The random-start
       target shows the chainer's case.
     - random-start; sign-off ``mutants``
   * - R49
     - An enable register without a reset behind a gate that stays shut would keep its start value and open its group
       at a false time.
     - low
     - None needed. Every enable is a function of registers with a reset or is masked by one.
     - four-state reset run on the final netlists
   * - R50
     - The opened groups are clocked throughout a reset, which costs power while the checker is held in reset.
     - low
     - Accepted. Eleven groups are clocked during a reset. Not measured.
     - none
   * - R51
     - Ored onto the gated clock, a reset asserted in the clock's high phase would start a pulse in the middle of it.
     - low
     - The term enters the gate's enable, ahead of its latch, which holds during the high phase.
     - equivalence of the final netlists
   * - R52
     - A short line ``B`` leaves the window of centre line ``B - 1`` without its bottom row beyond the short end, so
       ``B - 1`` is measured on missing pixels, while ``B + 2``, which reads no pixel of ``B``, is named.
     - high
     - Closed in release 1.4. A bad line names ``B - 1``, ``B`` and ``B + 1``, the centre lines whose windows read
       it. The flag of a line is taken at its line done, which waits for the token of the line after it, so
       ``B - 1`` is still in an open band when ``B`` turns out bad.
     - ``length_band_edges``, ``length_lines`` and ``length_frame_ends``, which fail on the release-1.3 patch and
       pass on the corrected RTL
   * - R53
     - A pixel beat on the edge of an idle close has two readings: a start of line ending the open line first, or the
       close ending the new one.
     - medium
     - The interface now says that such a beat changes nothing: an open line is bad once, and the close's band gets
       ``length``. The close no longer ends the line at all.
     - ``length_frames`` (short line before an idle close); reading of the pixel input's RTL
   * - R54
     - A full line that pauses for 8,720 clocks after beat 512 would be counted short by the close and its last
       beats long, though it has 1,024 beats.
     - medium
     - The close leaves the line open and only flags its own band; the line is bad only if it turns out short or
       long. The interface says that a line must not pause that long and what a pause does.
     - none (no case pauses a line; stated in the interface)
   * - R55
     - A beat with ``pix_tuser[0]`` and without ``pix_tuser[1]`` was called outside the interface, which left every
       later record undefined.
     - low
     - For the line count ``pix_tuser[0]`` is not read: such a beat is a pixel beat without start of line.
     - reading of the pixel input's RTL
   * - R56
     - Spare flops with tied clocks and no chain stop the flow's timing check (unclocked pins), the stitcher and the
       floorplan check (a scan flop in no chain), and the scan shift run.
     - high
     - Spare flops take ``clk_pix`` from the tree as ungated sinks, the pixel reset and a place in a chain; only their
       data input is tied.
     - floorplan check ``spare_pins`` and ``chains_cover``; scan shift on all three netlists
   * - R57
     - The ``frames`` run sends 1 to 6 pixel beats after the 1,024th of every third line, so it raises ``length``
       under the change.
     - medium
     - Its stray beats moved into its stimulus, and its expectations come from the changed model: nine more flag
       records, summary flag counts 3, 4 and 4.
     - ``frames`` on the patched RTL (line-length tests record)
   * - R58
     - A last line that stops at beat 1,000 before a pause of over 8,720 clocks: the idle close sweeps its band with
       no ``length``, and the next start of line then flags a line of a new band.
     - high
     - An idle close that finds a line open raises ``length`` in the band that it closes; the line is named where it
       is processed, in the next band.
     - ``length_frames``
   * - R59
     - A router that reroutes after a metal change moves neighbours and clock trunks, which moves arrivals at the bank
       capture flops and hold, with nothing in ``base_layers`` to see it.
     - high
     - The change's nets are routed in a session in which every other net is held as special wiring, and spliced
       into the base's DEF. Sign-off keeps ``clock_tree``.
     - sign-off ``frozen`` (``nets_rerouted`` against the script's list); the routed clock check on the metal
       layout (banks' capture flops against their macro); metal record
   * - R60
     - After the 1,024th beat the line count is at its reset state, so a detector of a beat with no open line fires
       on beats before the first start of line after a reset.
     - high
     - ``line_seen`` gates the detector; it is set by a start of line and cleared only by a pixel reset.
     - ``length_stray_start``
   * - R61
     - A ring of marks keyed by the low bits of the frame line loses the mark of a frame's last processed line when
       the frame has ``4k + 3`` lines, since the next frame's first token takes the same entry before the line done.
     - high
     - The ring is gone: the chainer takes the mark when a line token reaches its head and carries it with the line
       to its line done. A simulation assertion holds the mark at each line done to the mark when its token was
       written, gained only through a line ``c + 2`` shorter than the naming bound (R82).
     - ``length_mark_kept`` assertion in every bench run
   * - R62
     - If the line after ``B - 1`` is shorter than the time that the token of ``B - 1`` takes to reach the chainer,
       the count moves first and ``B - 1`` is named too.
     - low
     - Accepted and stated in the interface. A flag is never lost this way, since the short line is itself bad.
     - reading of the RTL; assertion ``length_mark_kept`` on every run
   * - R63
     - The pixel reset reached its flops through some 45 repair buffers in series, with 1.2 ns of recovery slack
       left, and the spare flops add to its load.
     - medium
     - Each reset is a planned tree of clusters of at most eight below a root buffer beside the synchronizer's
       select, kept from the repairs: four levels of buffers, recovery slack 5.4 ns at the worst pixel-domain flop.
     - release record (reset trees); sign-off ``slack`` (recovery)
   * - R64
     - The base's worst transition, 1.00 ns, is a four-input NAND some 200 um from its one load.
     - low
     - None. Placement keeps the NAND beside its four input gates, which weigh more than its one output net, and the
       repair at global route aims 20% under the 1.2 ns limit. A tighter aim would buffer nets for no limit's sake.
     - sign-off ``electrical``
   * - R65
     - A spare gate's output has no net, so the router runs other wires over it, and a metal change that holds those
       wires cannot reach it: the first routes found five outputs shut in.
     - high
     - Until the final stage each group's gate outputs are joined on two nets, one for outputs held high and one for
       those held low, so that the router keeps a way into each; the final stage takes the nets out.
     - metal route with no output shut in (metal record)
   * - R66
     - Spare groups lie 520 to 570 um apart, and a NOR, XOR or AND-OR-invert reaches the 1.2 ns transition at about
       500 um, so a change spread over several groups needs repeaters that the nearby groups no longer hold.
     - high
     - Release 1.4 sets the rule again from drive: only the groups' X4 buffers drive out of a group, groups stand
       at most 400 um apart in each free region, and a buffer reaches every neighbour round the macros (Floorplan
       section).
     - floorplan check (``spare_reach``, ``spare_joins``, ``spare_hops``); sign-off ``electrical`` on the metal
       revision
   * - R67
     - The list band and the extractor band meet only over the SRAM rows west of 1,610 um, where signals have Metal5
       alone, so two groups on either side are far apart whatever their distance.
     - medium
     - The spare rule measures every distance round the macros, and the floorplan check the same way.
     - floorplan check (``spare_reach``, ``spare_joins``)
   * - R68
     - ``B`` is line 0 of a band after a sparse band, so ``B - 1`` is line 15 of that band. Taken when the token of
       ``B - 1`` reaches the chainer's head, as in release 1.3, the flag would miss ``B``, and the band before would
       close and send its records with ``B - 1`` unnamed.
     - high
     - The line done of ``B - 1`` closes its band and waits for the token of ``B``, which leaves with the first beats
       of ``B + 1``, after the start of line that makes ``B`` short and every stray beat that makes it long.
     - ``length_band_edges`` (line 16 in the band from 1 and line 48 in the band from 33, both ``8000``)
   * - R69
     - At a frame's end the line done of ``N - 2`` waits for the token of line 1 of the next frame, after the starts
       of lines 0, 1 and 2. A mark taken from the count then belongs to lines ``N - 1``, 0 and 1: a bad line 0 or 1
       of the next frame would name ``N - 2``, and a bad ``N - 3`` would not.
     - high
     - ``held_mark`` takes the mark of ``N - 2`` at the start of frame, and ``mark_pending`` selects it until that
       line done. A pixel reset clears both.
     - ``length_frame_ends`` (one bad line at each of ``N - 3`` to line 1 of the next frame); ``length_reset_held``
       (a pixel reset while the mark is held)
   * - R70
     - Line 48 of a 49-line frame is whole, the stream pauses for over 8,720 cycles, then stray beats come. The idle
       close has already sent the band of line 47 and the frame's summary, so the beats can no longer name line 47.
     - high
     - An idle close ends the watch for stray beats of the line before it. Beats after the close are discarded up to
       the next start of line, and the interface says that such a repeated beat is not flagged.
     - ``length_idle`` (line 20, no flag; the release-1.3 patch flags lines 20 to 22)
   * - R71
     - An idle close finds line ``L`` open. Release 1.3 raised ``length`` in the closing band without a band line,
       which a host cannot place, and never named ``L - 1``, whose window reads ``L``.
     - medium
     - The close names ``L - 1`` in the band that it ends, with its band line, and ``L`` is named in the next band if
       it turns out short. No flag record raises ``length`` without a line, and the testbench's format check fails one.
     - ``length_frames`` (line 29); ``length_idle`` (line 29, a stray beat before the close)
   * - R72
     - A report reset spans the flag records of bands ``k`` and ``k + 1``. Band ``k``'s defect records were read
       before the reset. Its flag record, which names line 15 for a short first line of band ``k + 1``, is held, and
       band ``k + 1``'s folds into it with the newer base line. Read as an ordinary record it names line 15 of band
       ``k + 1`` and leaves line 15 of band ``k`` unnamed.
     - high
     - The interface tells a host to read a folded record, and the first one after a report reset, from the base line
       of the flag record received before it up to line 15 of its own band.
     - ``length_fold`` (folded record ``6800800300310000`` and the testbench's host reading); ``length_report_reset``
   * - R73
     - An idle close inside frame 0 sends the frame's summary, and the frame goes on. ``rpt_tready`` is then low while
       eight defect records and a flag record fill the FIFO and the port, so the next flag record is held and a third
       folds into it, with no report reset. The interface lets a host start the folded record at the first line of
       the frame after the last summary, which is frame 1, so six lines of frame 0 go unnamed.
     - high
     - The reading rule drops that shortcut: a folded record names every line from the base line of the flag record
       received before it, whatever summaries came between.
     - ``length_summary_fold``, which failed with the shortcut on frame 0 lines 47 to 49 and 63 to 65 and passes
       without it
   * - R74
     - The stream pauses, and a start of line is taken on the edge between the close's deciding and acting edges. The
       close finds the new line open and clears ``line_seen``, which wins over that start of line, so a repeated
       beat after the new line's 1,024th beat is discarded. The line is long and names nothing, though its shifted
       pixels reach the windows of three lines.
     - medium
     - Stated in the interface as a limit beside the rule that a line must not pause: such a line is bad only if it
       turns out short.
     - none; no case places a beat on a given edge of the close
   * - R75
     - Line ``N - 1`` is whole, the stream pauses, and a start of frame is taken on the edge between. The interface
       names ``N - 2`` at the close because a line is open as the close acts, while the RTL leaves out of
       ``held_mark`` an open line that a start of frame began.
     - low
     - The interface says that when that start of line also starts a frame, the line done of ``N - 2`` is named as
       at a frame end, not for the open line, as the RTL does.
     - none; reading of the pixel input's RTL
   * - R76
     - A report reset discards a flag record that waits in the FIFO behind defect records, and no flag record follows
       in the stream. The interface counts it as dropped, but the summary's dropped field counts defect records, so
       a host cannot tell a lost flag record from lost defects, and no record names its lines.
     - medium
     - Stated in the interface as the one loss that the reading rule leaves.
     - none
   * - R77
     - A report reset comes before the host has received any flag record, and the next flag record is read as folded.
       The interface does not say where its lines start.
     - low
     - The interface now says so: from the first line after the last pixel reset, as the testbench reads it.
     - testbench host reading in every run
   * - R78
     - The specification clears ``mark_pending`` at the chainer's token finish and registers ``line_mark`` in the
       chainer as ``done_length``. The RTL clears it at the line done, and the segment store reads ``line_mark`` on
       ``line_done_valid``, so the register table does not describe the design that the metal script must build.
     - low
     - The specification's table now follows the RTL: ``mark_pending`` is cleared by a line done, and the segment
       store reads ``line_mark`` at ``line_done_valid`` with no register in the chainer.
     - assertions ``length_mark_kept`` and ``length_mark_sent`` held in every bench, random-start and per-test run
   * - R79
     - A line of one beat never completes a pair of beats, so the token of the line before it, which waited for group
       0 of the next line, was never sent. The band counted one line less, and every later line of the band took a
       band line one too low.
     - high
     - The token of centre line ``c`` starts with the start-of-line beat of ``c + 1``, whatever that line's length,
       and leaves after every group of ``c``.
     - bench ``short_line_token``; patched bench ``length_short_token``
   * - R80
     - A token's frame line and frame number were read from the line counters as it left the extractor, some ten
       clocks after the next line started. After lines shorter than that the counters had moved on, and a token at
       a frame's end took the next frame.
     - high
     - The extractor counts the frame line at its output, from 1 at the first token of a frame, and reads the frame
       number at that token.
     - bench ``short_line_identity``, ``short_line_frame_end``
   * - R81
     - A token that found the chainer's event queue full was dropped. Lines of a few beats bring tokens faster than
       the line work serves them, so a band never closed and two bands went out as one flag record.
     - high
     - Events leave room for tokens, and a token of the next line with no event queued since the last token joins
       that token's entry as a line count. The line done walks the entry a line a clock. The assertion
       ``token_kept`` fails if a token finds the queue full.
     - bench ``short_line_burst``; ``token_kept`` in every run
   * - R82
     - ``length_mark_kept`` failed on legal input: after a line ``c + 2`` shorter than the naming bound, the mark was
       0 when the token of ``c + 1`` was written and 1 at the line done of ``c``, which the interface allows.
     - medium
     - The check keeps each token's mark at its write and lets it be gained only through a first start of line that
       ended a line under the bound. It follows tokens, not queue entries, since tokens now share entries.
     - patched bench ``length_spaced_lines``; the check fails on copies whose count moves late or whose line dones
       are held
   * - R83
     - A conductor or gap one pixel across was lost when horizontal or diagonal. The class was taken at the crossing's
       own pixel, whose window is symmetric on a one-pixel ridge or valley: a down crossing took class 2 and was
       dropped, and a thin diagonal's two edges took classes 1 and 2 and never paired.
     - high
     - An across crossing at a pixel that is thin in its row takes the class of the pixel after it. A down crossing
       at a flat pixel whose row neighbours are on its side joins a run.
     - bench ``thin_features``, ``thin_diagonals``; model check ``crossing_classes_of_thin_lines``
   * - R84
     - A pair of diagonal edges that both continue across the band boundary was reported two or three times, since a
       merged entry counted as carried only when both its parts were, and the retirement and the insert paired the
       same neighbours at a negative sweep line that the band before had reported.
     - medium
     - A pair at a negative sweep line is reported only when its edges face each other across the boundary alone.
       A continued entry retires without pairing, and the 135 degree list carries its highest key first.
     - bench ``diagonal_pairs_once``
   * - R85
     - A full horizontal carry of ``LIST_ENTRIES`` entries dropped its last entry, because the new edge's limit of
       ``LIST_ENTRIES - 1`` applied to carried items too, and flagged a band that held no edge.
     - medium
     - Carried edges are never dropped.
     - bench ``full_horizontal_carry``
   * - R86
     - The ECO script routed with global-route adjustments of 0.65 on Metal2 and 0.15 on Metal4, which had left gcell
       edges over capacity in the channel between banks 0 and 1, while the base was routed and closed with 0.3 and
       0.0.
     - medium
     - Every routing session, the ECO's and the metal change's included, takes its adjustments from one procedure
       of the flow.
     - ECO and metal routing of the release run, 0 router markers
   * - R87
     - CI ran sign-off's early check on the base level's placed DEF alone, while the ECO level has its own
       constraints and the metal level its own patched synthesis.
     - medium
     - CI runs the early check of every level: the base and the ECO on the DEF that CI placed, each with its own
       configuration, and the metal level on its patched synthesized netlist.
     - ``make ci``; an unmatched name put into the ECO's SDC failed its ``sdc`` check
   * - R88
     - ``scan_en`` was a constant in both signed-off modes, so its tree to every scan flop's select and every clock
       gate's test enable, into capture and back, was timed by no run after global routing.
     - medium
     - The shift mode leaves ``scan_en`` free under the tester's budget of a quarter period, and the flow repairs
       its hold at the launching edge.
     - sign-off ``slack`` in the shift mode of all three levels
   * - R89
     - The chainer took events whenever one token entry waited behind the head. A merged entry stands for every line
       that arrived while it was last, so during a long run of one- and two-beat lines every group of events taken
       added drain, scan and line-done clocks that the stream never gave back. The lag grew until the entries of
       48-line frames filled the queue, tokens were dropped, frames went without records and later bands took wrong
       base lines. In the metal revision the late line dones read the length count after it had moved on.
     - high
     - The chainer counts the lines of its queued tokens, merged ones included, and takes events only while at most
       one line waits behind the head, so the work queued never exceeds the bound of the specification.
     - bench ``short_line_backlog``; patched bench ``length_long_run``; ``token_kept`` and ``length_mark_kept`` in
       every run
   * - R90
     - A conductor or gap one pixel high lost pieces of its lower edge under pixel noise. Its down crossing joined a
       run only at class 0 or at an exactly flat pixel, and on a one-pixel ridge or valley the gradient is noise.
     - high
     - A down crossing also joins a run where the row continues on both sides and the pixels above and below are on
       the same side of the threshold.
     - bench ``noisy_slivers``
