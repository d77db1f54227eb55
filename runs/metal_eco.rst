Metal revision
==============

The metal revision builds the line-length flag of the patched interface description (``eco/line_length.patch``)
on the routed base of release 1.3 from its spare cells and new wires. No cell is added, removed, moved or resized,
the fill stays, and every net that the change does not touch keeps its wires. It closes setup and hold at the base's
40 ps, is proved equal to the patched RTL and passes the patched testbench, but a few new nets miss the 1.2 ns
transition limit at the slow corner, so the revision is not signed off. This record gives how the change was built,
the three attempts, and what the spare rule of the specification's *Spare cells* should have been.

How the change is built
-----------------------

``eco/line_length_spares.sv`` states the change between nets of the base, in four parts that each lie near the base
logic they read:

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - reads from the base
     - takes over
   * - ``beats``
     - ``short_beat``, ``stray_beat``
     - the pixel beat (the base's NOR of the accepted valid and the configuration flag), ``pix_tuser[1]`` behind its
       port buffer, ``line_open``
     -
   * - ``lines``
     - ``line_seen``, ``line_long``, ``length_count[1:0]``
     - ``beat_start_of_line``
     -
   * - ``marks``
     - ``current_length``, ``done_length``, ``flag_length``, ``band_flag_length``
     - the chainer's current-line and line-done gate enables, ``line_done_valid``, ``band_close_valid``,
       ``token_valid``, ``token_idle_close``, ``line_open``
     - the functional loads of ``line_overflow``
   * - ``causes``
     - ``done_flag_length``
     - the sweep's band gate enable, the OR4 of the four band causes, the data input of ``flag_causes[3]``
     - the OR4's loads, the data input of ``flag_causes[3]``

Only ``beats`` sees the pixel ports (3.3 ns inside the block), and it is written as the cells of one spare group.
``causes`` is written as the cells of one group as well, with a multiplexer for the OR on the rule check's longest
path. Synthesis maps the other two parts onto NAND, NOR, inverter, multiplexer and flop. ``eco/metal.tcl`` then:

* finds every base net by query (registers by name, gate enables by their clock gate, the pixel beat by its
  structure behind the two port buffers, the OR4 by its four inputs) and stops if one is missing;
* gives each part the spare groups nearest the median of the base pins that it reads or drives, until they hold a
  spare for each of its cells; a NOR or inverter may take an AND-OR-invert, an inverter a NAND or NOR with its inputs
  joined;
* spreads the cells over those spares by a seeded annealing that keeps each signal within the wire its driver can
  take at 1.2 ns (an inverter, multiplexer or flop 850 um, a NAND 580 um, a NOR, XOR or AND-OR-invert 450 um), tries
  eight seeds and keeps the one with the least excess;
* adds repeaters, a tap beside the driver of a base net that would pass eight loads or its length, and for a signal
  over its length a multiplexer, XOR or pair of inverters where it best splits the way to its far reads;
* prints for each cell the spare that it takes and the wires of its signals, which is the reason for the choice;
* rewires the spares' inputs off their tie nets, keeps each spare flop's clock, reset, scan enable and chain, and
  stops if any cell of the base differs in master, place or orientation.

The changed nets are routed in a session of their own (``eco/metal_route.tcl``) that reads a DEF in which every other
net is special wiring (``eco/held_wires.py hold``), with ``-skip_antennas`` and, where needed, ``-bridge_antennas``,
since a diode would be a cell. Their wires are then spliced into the base's DEF (``eco/held_wires.py splice``), and
``eco/metal_final.tcl`` checks placement, the router's DRC, antennas and wiring, extracts, and times every new net. It
stops on a marker, an antenna violation or a wiring fault; a copy of the result with the wires of ``eco_line_mark``
taken out stopped it (``metal change: 0 markers, 0 antenna violations, 1 wiring faults``).

Held wires
----------

With the other nets loaded as they are and marked ``set_dont_touch``, the router moved three of them to make way,
one a clock leaf (``clknet_leaf_615_clk_pix``), by a few hundred nanometres each. Held as special wiring they did not
move. The first routes with held wires stopped on spare outputs shut in by base wires over them (``spare_00_mux``,
``spare_01_mux``, ``spare_09_mux``, ``spare_12_inv0``, ``spare_13_mux``); the base now keeps a way into every spare
gate output until its final stage (specification, *Spare cells*), and no output has been shut in since.

Attempts
--------

All three were run on the same base layout (run spare-base, the commit of the spare cells and reset trees).

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - setup WNS, slow
     - pins over 1.2 ns (flow's extraction)
     - worst transition
   * - metal-1
     - the change as one module, the four-entry mark ring of the first RTL, each cell on the nearest free spare of
       its kind
     - -4.226 ns
     - not counted, a page of them
     - 3.45 ns
   * - metal-2
     - four parts, annealed placement, repeaters carried from group to group, spares whose outputs were shut in left
       out
     - -1.452 ns
     - 19
     - 3.17 ns
   * - metal-3
     - RTL reworked for spares: two registers capture the port beats and the rest follows a clock later, the mark
       taken at the chainer's head in place of the ring, the idle close no longer changing ``line_open``; spare
       substitution, macro rows counted twice, taps beside base drivers, eight seeds
     - +0.503 ns
     - 10 (3 nets)
     - 1.51 ns

metal-3 is what the release builds. Sign-off, which extracts the slow corner with about 12% more capacitance, finds
more nets over the limit (run metal-3-signoff, 23 pins, worst ``spare_02_aoi/A1`` 1.698 ns). The release's base then
changed once more: one clock buffer of a segment bank's branch went from X4 to X8, which moved a few cells and wires,
and the same script on that base gives 22 pins, worst 1.916 ns (run release-1.3, below). The misses are all on wires
between groups: a NAND or NOR driving 520 to 1,100 um between neighbouring or diagonal groups, a spare flop whose output
runs 1,137 um, and the sweep's band gate enable, which the change reaches 1,100 um from its driver.

Release 1.3
-----------

Run release-1.3 built the metal revision on the release's routed base (commit 2c80bbc). The script took the seed-4
placement, 1,732 um over the signals' planned lengths in all, and used these spares:

.. list-table::
   :header-rows: 1

   * - group
     - part
     - flops
     - gates
   * - ``spare_00``
     - ``beats`` and one repeater
     - 2
     - 7
   * - ``spare_01``
     - ``lines`` and two repeaters
     - 2
     - 9
   * - ``spare_02``
     - ``lines``, one repeater and one of two inverters
     - 1
     - 7
   * - ``spare_06``
     - ``lines`` and two repeaters
     - 1
     - 8
   * - ``spare_03``
     - ``marks`` and one repeater
     - 1
     - 6
   * - ``spare_04``
     - ``marks`` and one repeater of two inverters
     - 1
     - 7
   * - ``spare_09``
     - ``marks``
     - 2
     - 3
   * - ``spare_08``
     - ``causes`` and one repeater
     - 1
     - 8
   * - ``spare_05``
     - one repeater of two inverters
     - 0
     - 2

.. image:: ../doc/metal_change.png

*The change of run release-1.3 (``make doc/metal_change.png``): spare groups red, SRAMs green, the changed nets' wires
by layer (Metal2 blue, Metal3 yellow, Metal4 magenta, Metal5 green). The parts' homes, the medians of the base pins
that they read or drive: ``beats`` (273, 410) um, ``lines`` (815, 471), ``marks`` (1891, 501), ``causes``
(2039, 784).*

That is 11 of the 30 spare flops and 57 of the 135 spare gates; the ``lines`` and ``marks`` parts were also given
``spare_07`` and ``spare_13`` and used neither. The script's own lines (``metal.log`` of the run) give, for each cell of
the change, the spare that it takes and the lengths of its signals' wires, which decide the choice:

.. code-block:: text

    beats.u_short                            sg13g2_nor2_1    -> spare_00_nor1    its signals' wires 4, 14, 15 um
    beats.u_closed                           sg13g2_inv_1     -> spare_00_aoi     its signals' wires 14, 7 um
    beats.u_start                            sg13g2_nand2_1   -> spare_00_nand1   its signals' wires 4, 377, 123 um
    beats.u_stray                            sg13g2_nor2_1    -> spare_00_nor0    its signals' wires 9, 4, 30 um
    beats.u_seen                             sg13g2_nand2_1   -> spare_00_nand0   its signals' wires 4, 553, 123 um
    beats.u_open_or_start                    sg13g2_mux2_1    -> spare_00_mux     its signals' wires 9, 377, 7 um
    beats.short_beat$_DFF_PN0_               sg13g2_dfrbpq_1  -> spare_00_flop1   its signals' wires 15, 1120 um
    beats.stray_beat$_DFF_PN0_               sg13g2_dfrbpq_1  -> spare_00_flop0   its signals' wires 30, 1205 um
    lines.length_count[0]$_DFFE_PN0P_        sg13g2_dfrbpq_1  -> spare_01_flop1   its signals' wires 39, 540 um
    lines.length_count[1]$_DFFE_PN0P_        sg13g2_dfrbpq_1  -> spare_02_flop0   its signals' wires 495, 40 um
    lines.line_long$_DFFE_PN0P_              sg13g2_dfrbpq_1  -> spare_06_flop1   its signals' wires 29, 32 um
    lines.line_seen$_DFF_PN0_                sg13g2_dfrbpq_1  -> spare_01_flop0   its signals' wires 553, 34 um
    lines._17_                               sg13g2_inv_1     -> spare_01_inv1    its signals' wires 519, 39 um
    lines._18_                               sg13g2_inv_1     -> spare_02_nor1    its signals' wires 6, 40 um
    lines._19_                               sg13g2_nand2_1   -> spare_02_nand0   its signals' wires 534, 519, 6 um
    lines._20_                               sg13g2_nand2_1   -> spare_01_nand1   its signals' wires 618, 519, 523 um
    lines._21_                               sg13g2_nand2_1   -> spare_02_nand1   its signals' wires 523, 523, 40 um
    lines._22_                               sg13g2_nor2_1    -> spare_02_nor0    its signals' wires 6, 523, 508 um
    lines._23_                               sg13g2_nor2_1    -> spare_01_aoi     its signals' wires 618, 553, 12 um
    lines._24_                               sg13g2_nor2_1    -> spare_06_nor0    its signals' wires 5, 32, 13 um
    lines._25_                               sg13g2_inv_1     -> spare_06_inv1    its signals' wires 5, 7 um
    lines._26_                               sg13g2_nor2_1    -> spare_01_nor0    its signals' wires 618, 519, 2 um
    lines._27_                               sg13g2_nor2_1    -> spare_01_nor1    its signals' wires 2, 578, 11 um
    lines._28_                               sg13g2_nand2_1   -> spare_06_nand1   its signals' wires 618, 7, 573 um
    lines._29_                               sg13g2_nand2_1   -> spare_06_nand0   its signals' wires 573, 1112, 12 um
    lines._30_                               sg13g2_nand2_1   -> spare_01_nand0   its signals' wires 523, 573, 495 um
    lines._31_                               sg13g2_nor2_1    -> spare_06_nor1    its signals' wires 14, 32, 518 um
    lines._32_                               sg13g2_nor2_1    -> spare_06_aoi     its signals' wires 618, 14, 29 um
    lines._33_                               sg13g2_inv_1     -> spare_01_inv0    its signals' wires 12, 34 um
    marks.done_length$_DFFE_PN0P_            sg13g2_dfrbpq_1  -> spare_04_flop1   its signals' wires 22, 41 um
    marks.current_length$_DFFE_PN0P_         sg13g2_dfrbpq_1  -> spare_03_flop1   its signals' wires 22, 563 um
    marks.band_flag_length$_DFFE_PN0P_       sg13g2_dfrbpq_1  -> spare_09_flop1   its signals' wires 520, 22 um
    marks.flag_length$_DFF_PN0_              sg13g2_dfrbpq_1  -> spare_09_flop0   its signals' wires 30, 574 um
    marks._13_                               sg13g2_nand2_1   -> spare_04_nand0   its signals' wires 645, 523, 41 um
    marks._14_                               sg13g2_inv_1     -> spare_03_nor0    its signals' wires 545, 4 um
    marks._15_                               sg13g2_nand2_1   -> spare_03_nand0   its signals' wires 561, 523, 4 um
    marks._16_                               sg13g2_mux2_1    -> spare_04_mux     its signals' wires 447, 22, 563, 41 um
    marks._17_                               sg13g2_mux2_1    -> spare_03_mux     its signals' wires 91, 534, 22, 563 um
    marks._18_                               sg13g2_nand2_1   -> spare_03_nand1   its signals' wires 525, 441, 411 um
    marks._19_                               sg13g2_inv_1     -> spare_03_inv1    its signals' wires 518, 518 um
    marks._20_                               sg13g2_nor2_1    -> spare_04_nor1    its signals' wires 525, 518, 2 um
    marks._21_                               sg13g2_nor2_1    -> spare_04_nor0    its signals' wires 2, 2, 574 um
    marks._22_                               sg13g2_nand2_1   -> spare_04_nand1   its signals' wires 523, 2, 555 um
    marks._23_                               sg13g2_mux2_1    -> spare_09_mux     its signals' wires 520, 555, 22, 556 um
    marks._24_                               sg13g2_inv_1     -> spare_09_inv1    its signals' wires 555, 5 um
    marks._25_                               sg13g2_nor2_1    -> spare_09_nor0    its signals' wires 5, 30, 556 um
    causes.u_cause_next                      sg13g2_nand2_1   -> spare_08_nand0   its signals' wires 4, 318 um
    causes.u_cause                           sg13g2_nor2_1    -> spare_08_nor0    its signals' wires 4, 27, 304 um
    causes.u_next                            sg13g2_inv_2     -> spare_08_inv0    its signals' wires 12, 17 um
    causes.u_load                            sg13g2_a21oi_1   -> spare_08_aoi     its signals' wires 632, 520, 14, 12 um
    causes.u_keep                            sg13g2_nor2_1    -> spare_08_nor1    its signals' wires 632, 3, 14 um
    causes.u_done_cleared                    sg13g2_inv_1     -> spare_08_inv1    its signals' wires 3, 27 um
    causes.u_raise                           sg13g2_mux2_1    -> spare_08_mux     its signals' wires 27, 220, 244 um
    causes.done_flag_length$_DFF_PN0_        sg13g2_dfrbpq_1  -> spare_08_flop1   its signals' wires 17, 27 um
    repeater0                                buffer           -> spare_03_xor     its signals' wires 259, 524 um
    repeater1_first                          inverter         -> spare_04_aoi     its signals' wires 524, 11 um
    repeater1                                inverter         -> spare_04_inv1    its signals' wires 556, 11 um
    repeater2                                buffer           -> spare_01_mux     its signals' wires 215, 1038 um
    repeater3                                buffer           -> spare_02_mux     its signals' wires 1038, 518 um
    repeater4                                buffer           -> spare_00_xor     its signals' wires 1038, 7 um
    repeater5                                buffer           -> spare_08_xor     its signals' wires 561, 89 um
    repeater6                                buffer           -> spare_01_xor     its signals' wires 508, 11 um
    repeater7                                buffer           -> spare_06_mux     its signals' wires 578, 12 um
    repeater8_first                          inverter         -> spare_02_aoi     its signals' wires 1112, 11 um
    repeater8                                inverter         -> spare_02_inv1    its signals' wires 540, 11 um
    repeater9                                buffer           -> spare_06_xor     its signals' wires 13, 1120 um
    repeater10_first                         inverter         -> spare_05_nor0    its signals' wires 5, 1205 um
    repeater10                               inverter         -> spare_05_inv1    its signals' wires 518, 5 um

Sign-off's ``frozen`` check found no cell added, removed, resized or moved, no change to the base layers, clock tree,
ports, pins or outline, and 107 nets rerouted, which are the 107 nets of the script's ``changed_nets.txt``. The routed
clock check of the metal layout passed at both corners; its extraction puts the macro clocks of banks 0 and 2 0.011 ns
later than the base's, from new wires beside them, and every bank's capture flops stay within 0.035 ns of their macro.

Every new net at the flow's extraction, with its routed and planned length and the worst slack of the paths through it
(``eco/metal_final.tcl``, ``final.log`` of the run; slack in ns, setup and hold at each corner):

.. code-block:: text

    net                                  signal                             um  planned  slow su  slow ho  fast su  fast ho
    eco_beats__03_                       beats._03_                         22       15    3.042     0.49    4.069    0.149
    eco_beats__02_                       beats._02_                         14       14    4.911    2.095    6.796    0.813
    eco_beats__01_                       beats._01_                          4        4    3.042     0.49    4.069    0.149
    eco_beats__06_                       beats._06_                         38       30    3.009    0.483     4.06    0.145
    eco_beats__05_                       beats._05_                          5        4    3.009    0.483     4.06    0.145
    eco_beats__04_                       beats._04_                         12        9    3.166    0.798    4.131    0.269
    spare_00_flop1.scan_q                short_beat                       1137     1120    2.311    1.369    5.741    0.486
    spare_00_flop0.scan_q                stray_beat                       1092     1205     5.74    1.007    7.114    0.341
    spare_01_flop1.scan_q                lines.length_count[0]              34       39    1.303    0.367    5.351    0.122
    spare_02_flop0.scan_q                lines.length_count[1]              35       40    2.305    0.498    5.795    0.177
    spare_06_flop1.scan_q                lines.line_long                    42       32    3.749    0.551    6.341    0.202
    spare_01_flop0.scan_q                line_seen                         558      553    6.152    1.005    7.303    0.354
    eco_lines__01_                       lines._01_                        527      519    1.303    1.572    5.351    0.608
    eco_lines__02_                       lines._02_                          8        6    2.305    1.235    5.795    0.446
    eco_line_mark                        line_mark                         541      534    5.417    1.235    6.979    0.446
    eco_lines__03_                       lines._03_                        538      523    0.851    3.321    5.176    1.295
    eco_lines__04_                       lines._04_                        546      523     3.13     2.13    6.085    0.818
    eco_lines__05_                       lines._05_                        516      508    0.851    3.978    5.176    1.524
    eco_lines__06_                       lines._06_                         13       12    6.162    1.142    7.316    0.433
    eco_lines__07_                       lines._07_                          5        5    2.311     1.98    5.741     0.75
    eco_lines__08_                       lines._08_                          9        7    2.311     1.98    5.741     0.75
    eco_lines__09_                       lines._09_                          2        2    2.697    3.292    5.938    1.292
    eco_lines__10_                       lines._10_                        582      578    0.851    3.292    5.176    1.292
    eco_lines__11_                       lines._11_                        575      573    2.311     1.98    5.741     0.75
    eco_lines__12_                       lines._12_                       1112     1112    0.851    3.087    5.176    1.164
    eco_lines__13_                       lines._13_                        495      495     3.13     1.98    6.085     0.75
    eco_lines__14_                       lines._14_                         15       14     5.74     0.75    7.114    0.282
    eco_lines__15_                       lines._15_                         38       29     5.74     0.75    7.114    0.282
    eco_lines__16_                       lines._16_                         41       34    6.162    1.142    7.316    0.433
    spare_04_flop1.scan_q                marks.done_length                  50       41     3.66     0.43    6.271    0.155
    spare_03_flop1.scan_q                marks.current_length              557      563    6.549     0.82    7.449    0.285
    spare_09_flop1.scan_q                band_flag_length                  522      520    6.644    0.738    7.499    0.259
    spare_09_flop0.scan_q                marks.flag_length                 569      574    5.857    0.836    7.189    0.297
    eco_marks__01_                       marks._01_                        527      523    2.979    1.836    6.007    0.705
    eco_marks__02_                       marks._02_                          6        4    4.182    1.946    6.505    0.755
    eco_line_overflow_changed            line_overflow_changed             559      561    2.979    1.946    6.007    0.755
    eco_marks__03_                       marks._03_                         31       22    5.263    0.769    6.939    0.289
    eco_marks__04_                       marks._04_                         31       22      3.3    1.187    6.123    0.446
    eco_marks__05_                       marks._05_                        532      525    4.534    2.353    6.658    0.916
    eco_marks__06_                       marks._06_                        524      518    3.232    3.659    6.098    1.458
    eco_marks__07_                       marks._07_                          2        2    3.232    2.353    6.098    0.916
    eco_marks__08_                       marks._08_                          2        2    3.232    1.561    6.098    0.607
    eco_marks__09_                       marks._09_                        556      555    3.232    1.561    6.098    0.607
    eco_marks__10_                       marks._10_                         31       22    3.232    1.052    6.098      0.4
    eco_marks__11_                       marks._11_                          6        5    3.368    1.561    6.156    0.607
    eco_marks__12_                       marks._12_                         37       30    3.368    1.561    6.156    0.607
    eco_length_cause_next_changed        length_cause_next_changed         312      318    6.009     0.65     7.25    0.239
    eco_causes__01_                      causes._01_                         5        4    6.009     0.65     7.25    0.239
    eco_causes__05_                      causes._05_                        24       17    3.504     0.83    6.172    0.308
    eco_causes__04_                      causes._04_                        15       12    3.504     0.83    6.172    0.308
    eco_causes__03_                      causes._03_                        14       14    3.504     0.83    6.172    0.319
    eco_causes__02_                      causes._02_                         4        3    6.833     0.83    7.578    0.319
    eco_flag_raise_changed               flag_raise_changed                244      244    0.741    1.011    4.997    0.383
    spare_08_flop1.scan_q                causes.done_flag_length            25       27    1.163     0.61    5.158    0.225
    eco_repeater0                        repeater0                         529      524    4.327    1.961    6.573    0.748
    eco_repeater1_inverted               repeater1_inverted                 12       11    4.327    1.961    6.573    0.748
    eco_repeater1                        repeater1                         561      556    4.327    1.961    6.573    0.748
    eco_repeater2                        repeater2                        1054     1038    3.232    2.095    6.098    0.813
    eco_repeater3                        repeater3                         521      518    3.232    3.659    6.098    1.458
    eco_repeater4                        repeater4                          13        7    4.762    2.095    6.741    0.813
    eco_repeater5                        repeater5                          88       89    2.979    1.946    6.007    0.755
    eco_repeater6                        repeater6                          14       11    0.851    3.978    5.176    1.524
    eco_repeater7                        repeater7                          16       12    0.851    3.292    5.176    1.292
    eco_repeater8_inverted               repeater8_inverted                 12       11    0.851    3.087    5.176    1.164
    eco_repeater8                        repeater8                         564      540    0.851    3.087    5.176    1.164
    eco_repeater9                        repeater9                          16       13    2.311    3.091    5.741    1.211
    eco_repeater10_inverted              repeater10_inverted                 5        5     5.74    1.371    7.114    0.552
    eco_repeater10                       repeater10                        521      518     5.74    1.371    7.114    0.552
    corner slow: setup WNS 0.516 TNS 0.000, hold WNS 0.235 TNS 0.000 ns
    corner fast: setup WNS 2.825 TNS 0.000, hold WNS 0.094 TNS 0.000 ns

The longest new wire is 1,137 um (``short_beat``, the output of ``spare_00_flop1``). Sign-off's extraction, with 12%
more capacitance at the slow corner and the transitions over the limit, puts the worst setup path of the revision at
+0.251 ns, from ``u_pixel_input.beat_start_of_line`` to ``spare_01_flop1/D``, and its worst hold at +0.106 ns at the
fast corner. Twenty-two pins on eight nets exceed the 1.2 ns transition limit at the slow corner (sign-off's
``max_slew.rpt``, nets from the metal netlist, lengths from the table above):

.. code-block:: text

    pins over                                                    up to       net (routed length)
    spare_02_aoi/A1, A2; spare_06_nand0/Y                          1.92 ns   lines._12_: a NAND in spare_06, 1,112 um to an
                                                                             inverter in spare_02
    spare_06_xor/A; spare_00_flop1/Q;                              1.64 ns   short_beat: the spare flop's output, 1,137 um
      u_edge_extractor.bottom_window[10]$_DFF_P_/SCD (its chain's next)      to a repeater in spare_06
    spare_08_aoi/A1; spare_08_nor1/A;                              1.64 ns   the sweep's band gate enable, a base net that
      u_sweep_engine.u_band_gate.u_cell/GATE; _068870_/Y                     the change extends to spare_08, 1,170 um east
                                                                             of its X2 NAND
    spare_06_mux/A0; spare_01_nor1/Y                               1.45 ns   lines._10_: a NOR, 582 um
    spare_02_mux/A0; spare_00_xor/A; spare_01_mux/X                1.35 ns   repeater2: a multiplexer, 1,054 um
    spare_01_xor/A; spare_02_nor0/Y                                1.33 ns   lines._05_: a NOR, 516 um
    spare_01_nand0/B; spare_02_nand1/Y                             1.23 ns   lines._04_: a NAND, 546 um
    spare_04_aoi/A1, A2; spare_03_xor/X                            1.21 ns   repeater0: an XOR as buffer, 529 um

Why the spares fall short
-------------------------

The change needs 11 registers and 43 gates over four units some 1.5 mm apart, while the groups stand 520 to
570 um apart with one multiplexer and one AND-OR-invert each:

* A spare flop that holds its value needs a select, and each group has one multiplexer for two flops, so the parts
  spread over more groups than their flops need.
* Every connection between groups is 520 um or more, which is already past what a NOR, XOR or AND-OR-invert drives at
  1.2 ns, and two groups on either side of the SRAM rows west of 1,610 um are far apart whatever their distance.
* Near the pixel input the logic of the change fills the groups that repeaters would need.

What the rule should have been
------------------------------

For a change of this size the groups would need to stand about 350 um apart, 24 to 30 groups over the core, each with
a multiplexer for each flop and an X4 buffer or inverter for long connections, and no group's reach should cross a
macro row. That is some 7,000 um2, against the 4,500 um2 that the outline leaves at 52.5% utilization, so the base would
first have to recover area, for instance with the narrower extractor and chainer found after release 1.1 (3,930 um2).
Spare outputs kept reachable through routing, which release 1.3 adds, belong in the rule from the start.


On the spare groups of release 1.4
==================================

The base now carries 31 spare groups on a grid of at most 400 um in each free region, each with two flops, two
multiplexers, two NAND, two NOR, one inverter, an XOR, an AND-OR-invert and two ``buf_4`` (specification, *Spare
cells*). Only the buffers may drive out of a group. We built the release-1.3 change (the present
``eco/line_length_spares.sv`` and patch) on a routed trial of that base, as the rule's acceptance test.

What the script does now
------------------------

* Each change cell takes a spare of its kind or one that stands in for it: an AND-OR-invert for a NAND (its OR input
  left tied low) or a NOR, a NAND, NOR or AND-OR-invert with joined inputs for an inverter. Repeaters are the groups'
  buffers alone, and the group's members are checked against their masters.
* A signal whose driver is not a buffer serves its own group and its scan successor only. Whatever lies beyond (reads
  in other groups, moved base pins) is taken by a buffer of the driver's group. The annealing counts this: the wire
  from the group's buffer is costed against the buffer's reach, and each group that would send out more signals than
  it has buffers pays 5,000 um a signal.
* Wires are measured round the macros on the spare plan's 10 um grid (``routed_distances``), and the drive lengths are
  the 1.0 ns reaches of the specification's table: 260 um for NOR, XOR and AND-OR-invert, 420 um for NAND, 640 um for
  inverter, multiplexer and flop, 1,520 um for ``buf_4``.
* A base net that the change reads may take new branches only as long as its far end stays under 1.1 ns
  (``eco/base_drive.py``: the driver's table at its input transition, the base wire's measured degradation, the
  branch joined behind all of the base wire at 0.209 fF/um and 1.40 ohm/um, the flow's capacitance raised by 12%).
  Past that, or past eight loads, a buffer near the net and its driver takes every read.
* A base net that only gains loads keeps its wires. In the routing session they are held like every other net, with
  a gap cut nearest the new loads and a pin in the gap, and the router joins the new loads to that pin. A base net
  that loses pins (the overflow flag, the OR of the band causes, the length cause's data) is routed anew as before.
* The final stage, and ``make metal-nets`` on sign-off's SPEF, list every new net and every base net that the change
  reads or takes pins from, with its driver, its length and transition in the base and after the change.

Runs
----

Run spare-base-1.4 built the base of commit 6131806 here (``make final gds``, four layout threads) and timed it with
``make signoff-timing``. Run metal-spare-1 is ``make metal`` at commit 8369cea on that base, then
``make metal-signoff`` and ``make metal-nets``. Run metal-spare-2 is ``make metal`` at commit fe8cb44, which picks a
tap by its branch from the net, in the flow's extraction only.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's extraction)
     - base, spare-base-1.4
     - metal, metal-spare-1
     - metal, release-1.3
   * - setup WNS, slow, ``clk_pix`` (func)
     - +0.617 ns
     - +0.621 ns
     - +0.251 ns
   * - hold WNS, fast, ``clk_pix`` (func and shift)
     - +0.096 ns
     - +0.098 ns
     - +0.106 ns
   * - pins over 1.2 ns
     - 0
     - 0
     - 22
   * - worst transition
     - 1.045 ns, ``rebuffer26795/A``
     - 1.045 ns, ``rebuffer26795/A``
     - 1.916 ns, ``spare_02_aoi/A1``

The worst pin of the metal layout is a base pin that the base shows alike. The worst new net is at 0.504 ns. The
router left no marker, antenna or wiring fault (``metal change: 0 markers, 0 antenna violations, 0 wiring faults``),
and 127 nets were changed. Sign-off ran every group up to ``frozen``, all of which passed but ``electrical``:

.. code-block:: text

    FAIL  electrical   19 of 21 items passed, 1105 s
            fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ... remove the row
    PASS  slack        42 of 42 items passed, 1139 s
    PASS  equiv        6 of 6 items passed, 1283 s
    PASS  frozen       5 of 5 items passed, 1504 s

The transition rows of release 1.3 have left the pending list since. The run was then killed, with another sign-off
running beside it on the machine's 48 GB, so the groups after ``frozen`` (layout, DRC and LVS among them) are unchecked
for this change. Equivalence to the patched RTL, the scan shift run and the four-state run passed in the same make.

Spare use
---------

The annealing took seed 1 (152 um over the planned lengths, every signal out of a group on a buffer). Of 31 groups,
13 are used: 11 of 62 flops, 43 of 279 logic gates and 21 of 62 buffers.

.. list-table::
   :header-rows: 1

   * - group
     - part
     - spares
   * - ``spare_23``
     - ``beats``
     - flop0 flop1 mux1 nand1 nor0 nor1 inv0 aoi drive0 drive1
   * - ``spare_24``
     - ``lines``
     - flop1 nand0 nand1 nor0 drive0 drive1
   * - ``spare_25``
     - ``lines``
     - flop1 nand0 nand1 nor0 nor1 aoi drive0 drive1
   * - ``spare_28``
     - ``lines``
     - flop1 nand0 nand1 nor0 nor1 inv0 aoi drive0 drive1
   * - ``spare_29``
     - ``lines``
     - flop1 nand1 nor1 aoi drive0 drive1
   * - ``spare_03``
     - ``marks``
     - flop0 flop1 mux0 mux1 nand0 nand1 nor0 nor1 drive0 drive1
   * - ``spare_04``
     - ``marks``
     - flop0 flop1 mux0 nand0 nand1 nor0 nor1 drive0
   * - ``spare_06``
     - ``marks``
     - nand1 aoi drive0
   * - ``spare_07``
     - ``causes``
     - flop1 mux1 nand0 nand1 nor0 nor1 inv0 aoi drive0 drive1
   * - ``spare_16``, ``spare_18``
     - taps and repeaters of the band gate enable
     - drive0
   * - ``spare_27``
     - taps of ``token_idle_close``, a repeater of ``line_open``
     - drive0 drive1
   * - ``spare_30``
     - tap of ``token_valid``
     - drive0

Fourteen buffers take a signal out of its group (``short_beat``, ``stray_beat``, ``line_seen``, ``line_mark``,
``band_flag_length``, four signals between the groups of ``lines`` and two of ``marks``, and the three outputs to base
pins). Five tap base nets: the band gate enable (1,017 um of branches, from its X2 NAND), ``line_open`` (1,752 um,
read by ``beats``, ``lines`` and ``marks``), ``token_valid``, ``token_idle_close`` and, in metal-spare-1 only, the
start-of-line port. Two repeat the taps of the band gate enable and ``line_open`` on their way east.

The longest new wire is 1,341 um, the ``buf_4`` in ``spare_25`` that taps ``line_open``, at 0.504 ns.

The rule left unused 18 groups, every XOR, and both multiplexers of five of the nine groups that hold logic. The
change's logic needed no more than one group each for ``beats`` and ``causes``. ``lines`` spreads over four groups for
its four flops and 17 gates, since a group holds at most six NAND, NOR and inverter functions, and ``marks`` over
three.

New nets
--------

Every new net of metal-spare-1 on sign-off's extraction (``make metal-nets``): routed and planned length in um, worst
transition at the slow corner in ns, and the worst setup and hold slack through the net at each corner in ns, with
the flow's constraints, which time the functional and shift paths together.

.. code-block:: text

    net                            signal                         um planned   slew slow su slow ho fast su fast ho
    eco_beats__03_                 beats._03_                     50      53  0.156   2.358   0.446   3.895   0.108
    eco_beats__02_                 beats._02_                      4       3  0.105   6.024   1.388   7.292   0.496
    eco_beats__01_                 beats._01_                     10       3  0.142   2.358   0.446   3.895   0.108
    eco_beats__06_                 beats._06_                     33      26  0.164   2.413   0.356   3.911   0.075
    eco_beats__05_                 beats._05_                      5      11  0.119   3.056   0.356   4.119   0.075
    eco_beats__04_                 beats._04_                      8      11  0.084   2.413   1.316   3.911   0.408
    spare_23_flop0.scan_q          short_beat                     49      95  0.128   5.934   0.561   7.255   0.199
    spare_23_flop1.scan_q          stray_beat                     46      77  0.105    6.49   0.534   7.468   0.192
    spare_28_flop1.scan_q          lines.length_count[0]          56      81  0.118   5.994   0.526   7.244   0.185
    spare_24_flop1.scan_q          lines.length_count[1]          27      71  0.140    5.68   0.563   7.129   0.204
    spare_25_flop1.scan_q          lines.line_long                29      55  0.117   6.361   0.543   7.413   0.195
    spare_29_flop1.scan_q          line_seen                      51      96  0.166   6.234    0.58   7.364   0.206
    eco_lines__01_                 lines._01_                     18      15  0.108   5.994   0.891   7.244   0.329
    eco_lines__02_                 lines._02_                     14       9  0.140    5.68   1.063   7.129   0.381
    eco_line_mark                  line_mark                      16      19  0.120    5.68   1.222   7.129   0.433
    eco_lines__03_                 lines._03_                     23      30  0.233   5.772   1.004   7.217    0.37
    eco_lines__04_                 lines._04_                      3       7  0.075   5.772   0.749   7.217   0.274
    eco_lines__05_                 lines._05_                     10       3  0.137   6.018   1.004    7.31    0.37
    eco_lines__06_                 lines._06_                      9       1  0.250   6.165   0.712    7.34   0.259
    eco_lines__07_                 lines._07_                      6       5  0.144   5.934    1.01   7.255   0.355
    eco_lines__08_                 lines._08_                      3      17  0.077   5.934    1.01   7.255   0.355
    eco_lines__09_                 lines._09_                      4       3  0.184   6.256   0.891   7.403   0.329
    eco_lines__10_                 lines._10_                      5      17  0.097   6.018   0.891    7.31   0.329
    eco_lines__11_                 lines._11_                     18      19  0.217   5.934    1.01   7.255   0.355
    eco_lines__12_                 lines._12_                     26      36  0.099   5.952   0.891    7.27   0.329
    eco_lines__13_                 lines._13_                     27      26  0.131   5.772   0.749   7.217   0.274
    eco_lines__14_                 lines._14_                      9      16  0.114    6.49   0.735   7.468   0.268
    eco_lines__15_                 lines._15_                     39      26  0.266   6.099   0.735   7.348   0.268
    eco_lines__16_                 lines._16_                     32      36  0.152   6.165   0.712    7.34   0.259
    spare_03_flop1.scan_q          marks.done_length              21      89  0.101   5.122   0.492   6.881   0.191
    spare_03_flop0.scan_q          marks.current_length           26     121  0.118   7.068   0.547   7.685   0.197
    spare_04_flop1.scan_q          band_flag_length               42      84  0.135   6.615   0.483   7.499    0.17
    spare_04_flop0.scan_q          marks.flag_length              34      67  0.110   6.715   0.557    7.54   0.194
    eco_marks__01_                 marks._01_                     18      19  0.117   4.813   1.048   6.774   0.377
    eco_marks__02_                 marks._02_                     12       5  0.115    5.34   1.056   6.962   0.392
    eco_line_overflow_changed      line_overflow_changed          16      19  0.114   4.813   1.056   6.774   0.392
    eco_marks__03_                 marks._03_                     20      46  0.076    5.56   0.715   7.112   0.262
    eco_marks__04_                 marks._04_                     43      53  0.115   2.528   0.777   5.955   0.282
    eco_marks__05_                 marks._05_                      3      13  0.074   5.578   1.268   7.099   0.444
    eco_marks__06_                 marks._06_                      3      13  0.093   4.751   1.961   6.803   0.696
    eco_marks__07_                 marks._07_                     18      23  0.134   4.751   1.268   6.803   0.444
    eco_marks__08_                 marks._08_                      7       7  0.099   4.751   0.896   6.803   0.326
    eco_marks__09_                 marks._09_                     12      30  0.140   4.751   0.896   6.803   0.326
    eco_marks__10_                 marks._10_                     20      36  0.073   4.865   0.759   6.837   0.277
    eco_marks__11_                 marks._11_                      3       3  0.072   4.751   0.902   6.803   0.331
    eco_marks__12_                 marks._12_                     48      43  0.209   4.751   0.864   6.803     0.3
    eco_length_cause_next_changed  length_cause_next_changed      23      23  0.116   5.549   0.609   7.079   0.218
    eco_causes__01_                causes._01_                     5       7  0.135   5.549   0.609   7.079   0.218
    eco_causes__05_                causes._05_                    31      26  0.138   2.951   0.859   6.121   0.319
    eco_causes__04_                causes._04_                    12      15  0.157   2.951   0.859   6.121   0.319
    eco_causes__03_                causes._03_                     8       6  0.108   2.951   0.859   6.121   0.319
    eco_causes__02_                causes._02_                     2       1  0.057   6.748   0.859    7.56   0.319
    eco_flag_raise_changed         flag_raise_changed             20      19  0.080   0.496   1.111   4.994   0.405
    spare_07_flop1.scan_q          causes.done_flag_length        45      74  0.171   0.979   0.597   5.156   0.205
    eco_repeater0                  repeater0                     327     346  0.105   6.615   0.928   7.499   0.346
    eco_repeater1                  repeater1                     154     149  0.081   0.496   1.111   4.994   0.405
    eco_repeater2                  repeater2                      67      63  0.051   5.549   0.609   7.079   0.218
    eco_repeater3                  repeater3                     564     590  0.141    5.68   1.222   7.129   0.433
    eco_repeater4                  repeater4                      43      49  0.041   4.813   1.056   6.774   0.392
    eco_repeater5                  repeater5                    1222    1205  0.446   6.234   1.128   7.364   0.404
    eco_repeater6                  repeater6                     257     265  0.110   5.994   1.222   7.244   0.433
    eco_repeater7                  repeater7                     789     801  0.275    5.68   1.063   7.129   0.381
    eco_repeater8                  repeater8                     540     545  0.176   5.772   1.157   7.217   0.421
    eco_repeater9                  repeater9                     588     644  0.214   5.934    1.01   7.255   0.355
    eco_repeater10                 repeater10                    664     672  0.184   4.813   1.048   6.774   0.377
    eco_repeater11                 repeater11                    326     321  0.105   4.751   1.268   6.803   0.444
    eco_repeater12                 repeater12                    767     761  0.274   5.934   1.463   7.255   0.524
    eco_repeater13                 repeater13                    760     763  0.301    6.49   1.051   7.468   0.374
    eco_repeater14                 repeater14                    809     799  0.289   2.951   3.233   6.121   1.229
    eco_repeater15                 repeater15                   1341    1324  0.504   4.751   1.388   6.803   0.496
    eco_repeater16                 repeater16                    433     427  0.202   2.358   1.182   3.895   0.355
    eco_repeater17                 repeater17                    509     515  0.144   5.627   1.268   7.123   0.444
    eco_repeater18                 repeater18                    298     325  0.110   5.578   1.298   7.099    0.46
    eco_repeater19                 repeater19                    877     867  0.234   2.951   3.233   6.121   1.229
    eco_repeater20                 repeater20                    511     501  0.142   4.751   1.961   6.803   0.696

Base nets
---------

The base nets that the change reads or takes pins from, on sign-off's extraction of the base (spare-base-1.4) and
of the metal layout (metal-spare-1). All keep their base wires but the three that lose pins and the pixel beat,
whose 2 um of wire leave no run for a pin.

.. list-table::
   :header-rows: 1

   * - base net (signal)
     - driver
     - wire added
     - transition, base
     - transition, metal
   * - ``_018060_`` (pixel beat)
     - ``sg13g2_nor2_1``
     - 120 um
     - 0.092 ns
     - 0.389 ns
   * - ``net28135`` (``pix_tuser[1]`` behind its port buffer)
     - ``sg13g2_buf_1``, 834 um of base wire
     - 102 um
     - 0.727 ns
     - 0.911 ns
   * - ``u_pixel_input.line_open``
     - ``sg13g2_sdfrbpq_1``
     - 371 um
     - 0.107 ns
     - 0.404 ns
   * - ``u_pixel_input.beat_start_of_line``
     - ``sg13g2_sdfrbpq_1``
     - 692 um
     - 0.077 ns
     - 0.879 ns
   * - ``u_edge_extractor.token_valid``
     - ``sg13g2_sdfrbpq_1``
     - 112 um
     - 0.157 ns
     - 0.261 ns
   * - ``u_edge_extractor.token_idle_close``
     - ``sg13g2_sdfrbpq_1``
     - 114 um
     - 0.099 ns
     - 0.206 ns
   * - ``_034940_`` (current-line gate enable)
     - ``sg13g2_nand2_1``
     - 347 um
     - 0.103 ns
     - 0.683 ns
   * - ``_006512_`` (line-done gate enable)
     - ``sg13g2_nor2b_2``
     - 122 um
     - 0.398 ns
     - 0.532 ns
   * - ``u_contour_chainer.line_done_valid``
     - ``sg13g2_sdfrbpq_2``
     - 58 um
     - 0.274 ns
     - 0.319 ns
   * - ``u_contour_chainer.band_close_valid``
     - ``sg13g2_sdfrbpq_1``
     - 237 um
     - 0.135 ns
     - 0.410 ns
   * - ``_019047_`` (band gate enable)
     - ``sg13g2_nand2_2``
     - 106 um
     - 0.465 ns
     - 0.568 ns
   * - ``u_segment_store.line_overflow`` (gives its loads)
     - ``sg13g2_sdfrbpq_1``
     - 0 um
     - 0.094 ns
     - 0.115 ns
   * - ``_010433_`` (OR of the band causes, gives its loads)
     - ``sg13g2_or4_1``
     - 117 um
     - 0.090 ns
     - 0.191 ns
   * - ``_002412_`` (length cause's data, gives its pin)
     - ``sg13g2_and2_1``
     - 22 um
     - 0.069 ns
     - 0.083 ns

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - result (flow's extraction)
   * - 1
     - the new kinds and fits, buffers out of each group, distances round the macros, taps placed before the buffers
       out of each group
     - one NOR out of its group unbuffered (``lines._03_``, 285 um, 0.63 ns): a tap had taken its group's second
       buffer
   * - 2
     - buffers out of each group first, taps from what is left
     - every signal out of a group on a buffer, but the start-of-line port at 1.21 ns: the whole 834 um net was routed
       anew
   * - 3
     - base branches bounded by the far-end model of ``eco/base_drive.py``
     - the port net tapped 643 um from its driver and routed anew at 1.38 ns: beside the held wires its coupling went
       from 53 to 169 fF
   * - 4 (metal-spare-1)
     - base nets that only gain loads keep their wires, and the new loads join a pin cut into them
     - the port net at 0.82 ns (0.91 ns in sign-off's extraction), every pin under 1.2 ns
   * - 5 (metal-spare-2)
     - a tap is the buffer with the shortest branch from the net, and none where no buffer lies nearer than the reads
     - the port net untapped with a 122 um branch at 0.80 ns, setup +0.485 ns and hold +0.080 ns as in attempt 4

Left open
---------

* The sign-off of metal-spare-1 stopped after ``frozen``, so its layout, DRC and LVS groups are unchecked, and
  metal-spare-2 was not signed off.
* This is the release-1.3 change, not the corrected one.
* ``line_open`` and the start-of-line port still pass their planned branch lengths (363 um against 360 um, 257 um
  against 250 um), and the start-of-line beat takes 692 um of branches from an X1 flop (0.879 ns).
* The base trial was built with four layout threads, the release with eight; the spare groups and base nets are the
  same, but routed wires may differ.
