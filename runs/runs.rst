Runs
====

One row per run that decided something. Slack is at the slow corner (setup) and the fast or slow corner as stated
(hold), in ns. Area is standard-cell area in um2 without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - synth-32
     - 9aba7ba
     - synthesis
     - 0.004 (estimate)
     -
     -
     -
     -
     - 1,174,656
     - first_synthesis
   * - place-32
     - 9aba7ba
     - detailed placement
     - 0.66
     - 0
     - -0.60 (ideal clocks)
     -
     -
     -
     - first_synthesis
   * - synth-24
     - dbc2a20
     - synthesis
     - 0.13 (estimate)
     -
     -
     -
     -
     - 1,048,230
     - first_synthesis
   * - place-24
     - dbc2a20
     - detailed placement
     - 0.52
     - 0
     - -0.59 (ideal clocks)
     -
     -
     - 1,343,139
     - placement_24
   * - bench-1
     - 13cd8c4
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - gated_reset
   * - mutants-1
     - 9aba7ba
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - mutants_first
   * - mutants-2
     - 20faeb9
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - mutants_second
   * - eco-1
     - b49b27b
     - ECO, detailed routing
     - 0.833
     - 0
     - 0.058 (fast, 60 ps)
     -
     - 0
     - 1,391,719
     - eco_extended_temperature
   * - release-1
     - b49b27b
     - GDS, whole sign-off
     - 0.824
     - 0
     - 0.068 (fast)
     - 0
     - 0
     - 1,405,267
     - routed_base
   * - review-1
     - c3aa010
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - second_review
   * - release-2a
     - 580b91a
     - GDS, clock check and ``rtl`` failed
     - 0.840
     - 0
     - 0.022 (fast)
     - 0
     - 0
     - 1,399,628
     - release_2
   * - release-2b
     - f2ccc72
     - GDS, ``electrical`` failed
     -
     -
     -
     - 0
     -
     - 1,405,971
     - release_2
   * - mutants-3
     - 305467e
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - second_review
   * - release-2
     - c1b52cb
     - GDS, whole sign-off, SIGNOFF PASS
     - 0.835
     - 0
     - 0.0076 (fast)
     - 0
     - 0
     - 1,410,845
     - release_2
   * - eco-2
     - c1b52cb
     - ECO, whole sign-off, SIGNOFF PASS
     - 0.835
     - 0
     - 0.072 (fast, 60 ps)
     - 0
     - 0
     - 1,412,291
     - release_2
   * - drc-extra-2
     - c1b52cb
     - DRC with the extra rule sets, base and ECO GDS
     -
     -
     -
     -
     - 0
     -
     - release_2
   * - hold-correlation
     - 3b4f6e5
     - GDS, whole sign-off, SIGNOFF PASS at both levels
     - 0.835
     - 0
     - 0.0076 (fast)
     - 1
     - 0
     - 1,410,845
     - hold_correlation
   * - hold-stage-a
     - 3b4f6e5 and the hold stage
     - GDS, sign-off ``slack``, ``electrical``, ``corners``
     - 0.835
     - 0
     - 0.093 (fast)
     - 1
     - 0
     - 1,413,545
     - hold_correlation
   * - diagonal-model
     - 588f12e
     - model, three rules against every case
     -
     -
     -
     -
     -
     -
     - diagonal_pairing
   * - diagonal-1
     - 510fafd and the hold stage
     - GDS, sign-off ``slack``, ``electrical``, ``corners``
     - 0.558
     - 0
     - 0.065 (fast, ``shift``)
     - 50
     - 0
     -
     - diagonal_pairing
   * - mutants-4
     - 21e53e6
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - mutants_diagonal
   * - rehearsal-1.0
     - 702ce92
     - GDS, whole sign-off at both levels, only ``record`` failed
     - 0.558
     - 0
     - 0.065 (fast)
     - 50
     - 0
     - 1,617,761
     - release_1_0
   * - release-1.0
     - 246cac4
     - GDS, whole sign-off, SIGNOFF PASS
     - 0.558
     - 0
     - 0.065 (fast)
     - 50
     - 0
     - 1,617,761
     - release_1_0
   * - eco-1.0
     - 246cac4
     - ECO, whole sign-off, SIGNOFF PASS
     - 0.558
     - 0
     - 0.045 (fast, 60 ps)
     - 50
     - 0
     - 1,618,069
     - release_1_0
   * - drc-extra-1.0
     - 246cac4
     - DRC with the extra rule sets, base and ECO GDS
     -
     -
     -
     -
     - 0
     -
     - release_1_0
   * - gate-units
     - 9619e70
     - global routing, floorplan check 54.62%
     - 0.622
     - 0
     - 0.215 (slow)
     - 104
     -
     - 1,149,653 (synthesis)
     - area_recovery
   * - gate-lists
     - cb860d9
     - global routing, floorplan check 52.96%
     - 0.417
     - 0
     - 0.147 (slow)
     - 125
     -
     - 1,078,912 (synthesis)
     - area_recovery
   * - mutants-gated-0
     - cb860d9
     - mutants, 23 of 30: memories with several write clocks
     -
     -
     -
     -
     -
     -
     - mutants_gating
   * - mutants-gated
     - 5609018
     - mutants, 27 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - mutants_gating
   * - synthesis-effort
     - 5609018
     - synthesis at high, high with four seeds and highest effort
     - 0.03 (estimate)
     -
     -
     -
     -
     - 1,064,979 (synthesis)
     - area_recovery
   * - effort-4
     - 1c51b0f
     - global routing, floorplan check 52.63%
     - 0.363
     - 0
     - 0.217 (slow)
     - 196
     -
     - 1,064,979 (synthesis)
     - area_recovery
   * - effort-4-timing
     - 1c51b0f
     - GDS, sign-off timing checks alone
     - 0.754
     - 0
     - 0.013 (fast, removal)
     -
     - 0
     - 1,530,279
     - area_recovery
   * - preview-1.1
     - 23e9c75
     - GDS and ECO, whole sign-off at both levels, only ``record`` failed
     - 0.754
     - 0
     - 0.096 (fast), ECO 0.076
     -
     - 0
     - 1,530,769
     - area_recovery
   * - diagonal-narrow
     - e81ab15
     - global routing, floorplan check 52.36%
     - 0.595
     - 0
     - 0.088 (fast)
     - 120
     -
     - 1,053,635 (synthesis)
     - area_recovery
   * - release-1.1
     - daf4b96
     - GDS, whole sign-off, SIGNOFF PASS
     - 0.793
     - 0
     - 0.091 (fast)
     - 120
     - 0
     - 1,494,795
     - release_1_1
   * - release-1.1-eco
     - daf4b96
     - ECO, whole sign-off, SIGNOFF PASS
     - 0.793
     - 0
     - 0.071 (fast, 60 ps)
     - 120
     - 0
     - 1,494,997
     - release_1_1
   * - drc-extra-1.1
     - daf4b96
     - DRC with the extra rule sets, base and ECO GDS
     -
     -
     -
     -
     - 0
     -
     - release_1_1
   * - sweep-time-1.1
     - daf4b96 (RTL)
     - RTL simulation, sweep-time testbench, two of three cases late
     -
     -
     -
     -
     -
     -
     - sweep_time
   * - random-start-1
     - f8c3bba (RTL)
     - RTL simulation from random register values, overflow case, seeds 1 and 2 pass, seeds 3, 4 and 11 fail
     -
     -
     -
     -
     -
     -
     - random_start
   * - random-start-2
     - 4217aca (RTL)
     - RTL simulation from random register values, overflow case, seeds 1 to 12 pass
     -
     -
     -
     -
     -
     -
     - random_start
   * - sweep-time-fix
     - 8f25ef6
     - RTL simulation, sweep-time testbench, every case meets the bound
     -
     -
     -
     -
     -
     -
     - sweep_time
   * - preview-sweep
     - af2983c (attempt 1 alone, not in main's history)
     - GDS and ECO, whole sign-off at both levels, only ``record`` failed
     - 0.832
     - 0
     - 0.108 (fast), ECO 0.088
     -
     - 0
     -
     - sweep_time
   * - release-1.2-start
     - 2e218e9
     - GDS; the ECO stopped at its placement check (DPL-0033), run stopped
     -
     -
     -
     -
     -
     -
     - release_1_2
   * - release-1.2
     - 063a0f8
     - GDS, whole sign-off, SIGNOFF PASS
     - 0.552
     - 0
     - 0.098 (fast)
     - 184
     - 0
     - 1,493,522
     - release_1_2
   * - release-1.2-eco
     - 063a0f8
     - ECO, whole sign-off, SIGNOFF PASS
     - 0.550
     - 0
     - 0.078 (fast, 60 ps)
     - 184
     - 0
     - 1,493,901
     - release_1_2
   * - drc-extra-1.2
     - 063a0f8
     - DRC with the extra rule sets, base and ECO GDS
     -
     -
     -
     -
     - 0
     -
     - release_1_2
   * - spare-base
     - 4790d51
     - GDS of the base with fifteen spare groups and planned reset trees, before the release
     - 0.552
     - 0
     - 0.097 (fast)
     -
     - 0
     - 1,503,510
     - metal_eco
   * - length-tests-1
     - frozen RTL, patched tests
     - RTL simulation, the five length tests and ``frames`` fail on the RTL without the length cause, the other runs pass
     -
     -
     -
     -
     -
     -
     - line_length_tests
   * - length-tests-2
     - patched RTL and tests
     - sign-off ``design`` and ``bench`` on the patched sources, 16 of 16 runs pass
     -
     -
     -
     -
     -
     -
     - line_length_tests
   * - metal-1
     - spare-base
     - metal change routed, the change as one module on the nearest spares
     - -4.226
     -
     -
     -
     - 0
     -
     - metal_eco
   * - metal-2
     - spare-base
     - metal change routed, four parts, repeaters group to group
     - -1.452
     - -3.195
     - 0.232 (slow)
     -
     - 0
     -
     - metal_eco
   * - metal-3
     - spare-base
     - metal change routed, reworked RTL and placement; 10 slew pins over
     - 0.503
     - 0
     - 0.097 (fast)
     -
     - 0
     -
     - metal_eco
   * - metal-3-signoff
     - spare-base
     - sign-off structure, crossings, equiv, parasitics, electrical of metal-3; electrical fails, 23 pins over
     -
     -
     -
     -
     -
     -
     - metal_eco
   * - release-1.3-first
     - cfecc9f
     - three levels to GDS; the base's routed clock check failed (bank 2 capture flops +0.064 ns, limit 0.05), so
       the base sign-off did not start; ECO PASS and metal OPEN, not the release's record
     -
     -
     -
     - 86
     - 0
     - 1,503,510
     - release_1_3
   * - bank-branches
     - f4d2b6b
     - base from the clock tree stage with a bank branch's inner buffers sized alike, ECO and metal on it; every
       routed clock check passes; metal ``electrical`` alone: 22 pins over, worst 1.916 ns
     - 0.52 (flow)
     - 0
     - 0.09 (fast, flow)
     -
     - 0
     - 1,503,998
     - release_1_3
   * - release-1.3
     - 2c80bbc
     - GDS, whole sign-off, SIGNOFF PASS
     - 0.637
     - 0
     - 0.105 (fast)
     - 86
     - 0
     - 1,503,998
     - release_1_3
   * - release-1.3-eco
     - 2c80bbc
     - ECO, whole sign-off, SIGNOFF PASS
     - 0.637
     - 0
     - 0.085 (fast, 60 ps)
     - 86
     - 0
     - 1,505,404
     - release_1_3
   * - release-1.3-metal
     - 2c80bbc
     - metal revision, whole sign-off, SIGNOFF OPEN: ``electrical`` 22 pins over 1.2 ns (pending)
     - 0.251
     - 0
     - 0.106 (fast)
     - 86
     - 0
     - 1,503,998
     - metal_eco
   * - patched-runs-1.3
     - 2c80bbc
     - sweep-time (12 cases pass, least slack 96 cycles) and random-start (seeds 1, 2, 3, 4, 11 pass) on the patched
       RTL
     -
     -
     -
     -
     -
     -
     - line_length_tests
   * - drc-extra-1.3
     - 2c80bbc
     - DRC with the extra rule sets on the base and ECO GDS side by side, then on the metal GDS; views of all three
       revisions
     -
     -
     -
     -
     - 0
     -
     - release_1_3
   * - spare-reach-1.3
     - d8463f7
     - base rebuilt to sign-off's extraction; ``make spare-reach``
     - 0.524
     - 0.000
     - 0.095 (fast)
     -
     - 0
     - 1,503,998
     - spare_rule
   * - spare-trial-1
     - 6131806
     - base with 31 spare groups, to GDS
     - 0.485
     - 0.000
     - 0.080 (fast)
     - 0
     - 0
     - 1,510,281
     - spare_rule
   * - area-start
     - d8463f7
     - synthesis and unit sizes of release 1.3's RTL
     - 0.010 (estimate)
     -
     -
     -
     -
     - 1,054,455
     - area_recovery
   * - area-extractor
     - cbfe905
     - synthesis after three extractor changes
     - 0.02 (estimate)
     -
     -
     -
     -
     - 1,055,525
     - area_recovery
   * - area-end
     - 0b94081
     - synthesis, unit sizes, floorplan check (52.25%), sign-off lock, design, bench, coverage and mutants,
       sweep-time and random-start on the narrower extractor and chainer
     - 0.02 (estimate)
     -
     -
     -
     -
     - 1,047,875
     - area_recovery
   * - ll-corrected-13
     - 71c7a70
     - the corrected cases on the release-1.3 patched RTL: every changed or new test fails
     - 
     - 
     - 
     - 
     - 
     - 
     - line_length_tests
   * - ll-corrected-rtl
     - 59e4c76
     - the corrected cases on the corrected RTL; sign-off ``bench`` 16 of 16
     - 
     - 
     - 
     - 
     - 
     - 
     - line_length_tests
   * - ll-int-bench, ll-int-bench-2
     - b686ce3, 9fb7bfc
     - the patched bench of the integrated change, before and after the area merge: 16 of 16, 110.1 kHz
     - 
     - 
     - 
     - 
     - 
     - 
     - line_length_tests
   * - preview-1.4
     - 9fb7bfc
     - base and ECO to sign-off, stopped in DRC; every group it reached passed
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_4
   * - release-1.4
     - dcdf314
     - ``make -k -j2 signoff --record``: base SIGNOFF PASS; ECO killed for memory; metal stopped
     - 0.825
     - 0.000
     - 0.097 (fast)
     - 0
     - 0
     - 1,491,713
     - release_1_4
   * - release-1.4-eco
     - dcdf314
     - the ECO level again in the same folder: SIGNOFF PASS
     - 0.825
     - 0.000
     - 0.079 (fast, 60 ps)
     - 0
     - 0
     - 1,491,789
     - release_1_4
   * - release-1.4-metal
     - 73d7b45, 37fdbe8
     - the metal level on the release base: first start not equivalent, second SIGNOFF PASS
     - 0.827
     - 0.000
     - 0.098 (fast)
     - 0
     - 0
     - 1,491,713
     - metal_eco
   * - release-1.4-whole
     - 9b3b28e
     - ``make -k -j2 signoff --record`` from a clean checkout: SIGNOFF PASS at all three levels
     - 0.825 (metal 0.827)
     - 0.000
     - 0.097 (fast); ECO 0.079 (fast, 60 ps)
     - 0
     - 0
     - 1,491,713 (ECO 1,491,789)
     - release_1_4
   * - drc-extra-1.4
     - 9b3b28e, 0ebae95
     - the kit's main and extra DRC sets on the three GDS of release-1.4-whole, then ``make views``
     -
     -
     -
     -
     - 0 (base, ECO, metal)
     -
     - release_1_4
   * - synthesis-area
     - 3f5fb4f to bc75199
     - synthesis and scan swap of the mended RTL, at four synthesis settings; the most effort for area kept
     - 0.01 (estimate)
     -
     -
     -
     -
     - 1,051,144 (52.45% starting utilization)
     - release_1_5
   * - scan-enable
     - 98d85de, flow branch
     - sign-off ``slack`` and ``electrical`` with ``scan_en`` free in ``shift``, on a routed base and ECO of release 1.4's RTL
     - +24.59 (``scan_en`` paths)
     - 0.000
     - +0.154 (``scan_en`` paths, fast, ECO)
     -
     -
     -
     - release_1_5
   * - release-1.5-first
     - a8ecfe3
     - ``make -k -j2 signoff --record`` from a clean checkout: stopped at the routed clock check (bank 2, +0.053 ns) and in the metal script
     - 0.377 (flow)
     - 0.000
     - 0.095 (fast, flow)
     - 0
     - 0
     - 1,491,275
     - release_1_5
   * - sweep-time-1.5
     - bc75199
     - ``make sweep-time`` on the base RTL and on the patched RTL: every band of the twelve cases met its bound
     -
     -
     -
     -
     -
     -
     - release_1_5
   * - release-1.5-whole
     - a1efaa1, 8311350
     - ``make -k -j2 signoff --record`` from a clean checkout: base and ECO SIGNOFF PASS; the metal level again at 8311350: SIGNOFF PASS
     - 0.632 (ECO 0.631)
     - 0.000
     - 0.101 (fast); ECO 0.081 (fast, 60 ps)
     - 0
     - 0
     - 1,494,735 (ECO 1,494,866)
     - release_1_5
   * - release-1.5-final
     - 59ed720
     - ``make -k -j2 signoff --record`` from a clean checkout, 43 minutes: SIGNOFF PASS at all three levels, figures equal to release-1.5-whole; then ``make views``: views of the three revisions written; ``make signoff-drc-extra`` on the three GDS: drc passed on each
     - 0.632 (ECO 0.631)
     - 0.000
     - 0.101 (fast); ECO 0.081 (fast, 60 ps)
     - 0
     - 0
     - 1,494,735 (ECO 1,494,866)
     - release_1_5
   * - ci-1.5
     - 5be92f8
     - ``.ci/run`` with an empty HOME on a clean clone: passed in 8 minutes on an idle machine
     -
     -
     -
     -
     -
     -
     -
   * - faults-1.5
     - 0e2527a RTL, f2e453c bench and cases
     - the new cases on the release-1.5 RTL, each in its bench run: ``short_line_backlog`` (241 errors, ``token_kept`` 9 times), ``noisy_slivers`` (100 errors), patched ``length_long_run`` (``length_mark_kept`` 424 times); all pass on the mended RTL
     -
     -
     -
     -
     -
     -
     - release_1_6
   * - synthesis-tries
     - 076e963, c0e3acb
     - synthesis and floorplan of the mended RTL: four seeds 2,056,095 um2 with macros, starting utilization 52.64% (floorplan check failed); eight seeds 2,048,576 um2, 52.47%
     -
     -
     -
     -
     -
     -
     - release_1_6
   * - sweep-time-1.6
     - 076e963
     - ``make sweep-time`` on the mended RTL and on the patched RTL: 12 cases pass on each, least slack 97 cycles (``fine_pitch_strips``)
     -
     -
     -
     -
     -
     -
     - release_1_6
   * - release-1.6
     - cec42a5
     - ``make -k -j2 signoff --record`` from a clean checkout: base SIGNOFF PASS (29 passed), ECO SIGNOFF PASS (30 passed); metal level stopped (layout of the old metal script)
     - 0.816 (ECO 0.816)
     - 0.000
     - 0.096 (fast); ECO 0.076 (fast, 60 ps)
     - 0
     - 0
     - 1,496,294
     - release_1_6
   * - release-1.6-metal
     - eab62be
     - ``make -k metal-signoff --record`` on the base stages of release-1.6: SIGNOFF PASS (30 passed), own checks passing
     -
     -
     -
     -
     -
     -
     - release_1_6
   * - ci-1.6
     - eab62be
     - ``.ci/run`` with an empty HOME on a clean clone: passed in 47 minutes on a shared machine
     -
     -
     -
     -
     -
     -
     - release_1_6
   * - release-1.6-final
     - 3519925
     - ``make -k -j2 signoff --record`` from a clean checkout, 115 minutes: SIGNOFF PASS at all three levels, own checks passing; layouts equal to release-1.6 and release-1.6-metal
     - 0.816 (ECO 0.816, metal 0.634)
     - 0.000
     - 0.096 (fast); ECO 0.076 (fast, 60 ps); metal 0.096
     - 0
     - 0
     - 1,496,294 (ECO 1,496,454)
     - release_1_6
   * - ci-1.6-final
     - 3519925
     - ``.ci/run`` with an empty HOME on a clean clone: passed in 31 minutes beside three DRC runs; mutants 16 minutes
     -
     -
     -
     -
     -
     -
     - release_1_6
   * - drc-extra-1.6
     - 3519925
     - ``make signoff-drc-extra`` on the three GDS of release-1.6-final, side by side: drc passed on each (862 rules, about 127 minutes each)
     -
     -
     -
     -
     - 0
     -
     - release_1_6
   * - edge-column-faults
     - 1690a8b
     - RTL testbench on ``swath_edge_steps`` and ``geometry``, the RTL and six copies each with one edge-column line changed: the case passes on the RTL and fails on each copy, ``geometry`` passes on all
     -
     -
     -
     -
     -
     -
     - release_1_6
   * - signoff-1.6-edges
     - 1690a8b
     - ``make -k -j2 signoff --record`` from a clean checkout, 53 minutes: SIGNOFF PASS at all three levels, own checks passing; ``runs/signoff.csv`` as committed
     - 0.816 (ECO 0.816, metal 0.634)
     - 0.000
     - 0.096 (fast); ECO 0.076 (fast, 60 ps); metal 0.096
     - 0
     - 0
     - 1,496,294 (ECO 1,496,454)
     - release_1_6
   * - ci-1.6-edges
     - 1690a8b
     - ``.ci/run`` with an empty HOME on a clean clone: passed in 10.5 minutes beside signoff-1.6-edges; mutants 446 s
     -
     -
     -
     -
     -
     -
     - release_1_6
