Runs
====

One row per run that decided something. Slacks are at the slow corner with
5% OCV unless the row says otherwise; hold is at the fast corner. Each run has
a record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 9 9 9 7 12 10

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Instances
   * - `r01 <r01-trial-synthesis.rst>`_
     - synthesis
     - +32 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 5,667
     - 40,554
   * - `r02 <r02-first-placement.rst>`_
     - placement
     - +47.0
     - 0
     - not timed
     - not routed
     - not routed
     - see record
     - 48,320
   * - `r03 <r03-first-route.rst>`_
     - GDS
     - +22.7
     - 0
     - +1.9
     - 426 edges
     - 0
     - 7,098
     - see record
   * - `r04 <r04-scan-timing-and-eco.rst>`_
     - GDS after ECO
     - +27.8
     - 0
     - +5.2
     - 3 edges, free tracks
     - 0
     - 7,097
     - 52,885
   * - `r05 <r05-lockup-bounds-and-port-buffers.rst>`_
     - GDS after ECO
     - +41.0 (sign-off)
     - 0
     - -14.2 (sign-off, shift)
     - 3 edges, free tracks
     - 0
     - 7,082
     - 52,676
   * - `r06 <r06-shift-eco-per-corner.rst>`_
     - GDS after ECO
     - +43.3 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 3 edges, free tracks
     - 0
     - 7,108
     - 53,053
   * - `r07 <r07-full-signoff-and-grid-vias.rst>`_
     - GDS after ECO, sign-off
     - +18.7 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 7,102
     - 53,331
   * - `r08 <r08-dense-top-straps.rst>`_
     - GDS after ECO, sign-off
     - +33.7 (flow)
     - 0
     - +6.0 (flow)
     - 2 edges, free tracks
     - 0
     - 7,136
     - 53,416
   * - `r09 <r09-whole-signoff.rst>`_
     - SIGNOFF PASS (with --record)
     - +44.2 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 2 edges, free tracks
     - 0
     - 7,139
     - 53,416
   * - `r10 <r10-closing-signoff.rst>`_
     - whole sign-off, SIGNOFF PASS
     - +44.2 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 2 edges, free tracks
     - 0
     - 7,139
     - 53,416
   * - `r11 <r11-sram-clock-trees.rst>`_
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +44.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 9 edges, free tracks
     - 0
     - 7,200
     - 54,282
   * - `r12 <r12-release.rst>`_
     - release run from a clean clone: CI, whole sign-off, release bars,
       hand-off; all pass
     - +44.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 9 edges, free tracks
     - 0
     - 7,200
     - 54,282
   * - `r13 <r13-functional-eco.rst>`_
     - release 1.1 functional ECO on r12's layout, whole sign-off, SIGNOFF
       PASS, own checks pass; from-scratch comparison fails skew and
       crossings
     - +44.0 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0 (incremental)
     - 0
     - 7,202
     - 54,306
   * - `r14 <r14-release.rst>`_
     - release 1.1 run from a clean clone: CI, whole sign-off with the ECO,
       release bars, hand-off; all pass
     - +44.0 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0 (incremental)
     - 0
     - 7,202
     - 54,306
   * - `r15 <r15-scratch-at-footprint.rst>`_
     - release 1.2's flow from scratch at release 1.1's footprint: tree
       step stop, insertion aims, clock round, spares; GDS
     - +28.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 7,263
     - 54,741
   * - `r16 <r16-release-1-0-rtl-at-footprint.rst>`_
     - the same flow on release 1.0's RTL at the footprint; GDS, not signed
       off
     - +45.8 (sign-off slack only)
     - 0
     - +5.4 (sign-off slack only)
     - 0
     - not run
     - 7,295
     - see record
   * - `r17 <r17-release.rst>`_
     - release 1.2 run from a clean clone: CI, whole sign-off from scratch,
       release bars, hand-off
     - +28.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 7,263
     - 54,741
   * - `r18 <r18-metal-only-change.rst>`_
     - release 1.3's metal-only change on release 1.2's layout: endpoints,
       edits on 19 spares, held routing, sign-off on the change's
       configuration; review fixes
     - +28.3 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0 (51 nets, held routing)
     - 0
     - 7,263
     - 54,741
   * - `r19 <r19-release-1-3-rtl-from-scratch.rst>`_
     - the tree's flow on release 1.3's RTL from scratch at the footprint;
       GDS, not signed off
     - +40.0 (sign-off slack only)
     - 0
     - +5.4 (sign-off slack only)
     - 0
     - not run
     - 7,344
     - see record
   * - `r20 <r20-release.rst>`_
     - release 1.3 run from a clean clone: CI, whole sign-off with the
       metal-only change, release bars, hand-off; all pass
     - +28.3 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0 (51 nets, held routing)
     - 0
     - 7,263
     - 54,741
   * - `r21 <r21-grade-paths.rst>`_
     - release 1.3's RTL at 0.832 ns, to the final layout; sign-off's slack,
       clocks, power and IR only
     - -93.5 placed, +21.8 (sign-off)
     - 0 (sign-off)
     - +4.4 (sign-off)
     - 3
     - not run
     - 7,297
     - not counted
   * - `r22 <r22-grade-retiming.rst>`_
     - the grade's RTL, placement
     - +15.2 placed
     - 0
     - not timed
     - n/a
     - n/a
     - 7,147 (floorplan)
     - 44,332 (synthesis)
   * - `r23 <r23-grade-full-pass.rst>`_
     - the grade's first full pass to the final layout; sign-off at 0.832
       and 1.0 ns, own checks
     - +38.6 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 8,074
     - 59,855
   * - `r24 <r24-release.rst>`_
     - release 1.4 run from clean clones: sign-off passes at both clock
       sets; the release bars fail on mutants
     - +38.6 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 8,074
     - 59,855
   * - `r25 <r25-mutants-at-release-bars.rst>`_
     - release 1.4's sources, sign-off with the release bars (mutants
       read) and the macro pin probe; no layout
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r26 <r26-corner-first-pass.rst>`_
     - the corner outline's first placement and full pass; sign-off at
       0.832 and 1.0 ns, own checks (register spread missed)
     - +36.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 8,036
     - 54,339 cells (sign-off's count, without taps and macros)
   * - `r27 <r27-corner-register-spread.rst>`_
     - the corner with early tree buffers delayed; sign-off passes at both
       clock sets, own checks 7 of 7, hand-off
     - +30.5 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 8,048
     - 59,847
   * - `r28 <r28-release-attempt.rst>`_
     - release run of release 1.5: the strip signed off again; the corner's
       sign-off failed on the scan enable, and after the stitch's fix its
       clock round stopped
     - strip +38.6 (sign-off); corner not timed
     - 0
     - strip +5.0 (sign-off)
     - 0
     - 0
     - 8,074 (strip)
     - 59,855 (strip)
   * - `r29 <r29-corner-sram-trees.rst>`_
     - the corner's SRAM trees by row with repeated trunks: the routed clock
       round passes; trial sign-off of both corner configurations passed all
       but ``record`` (r27's rows)
     - +36.5 (sign-off, trial layout)
     - 0
     - +5.2 (sign-off, trial layout)
     - 0
     - 0
     - 8,009
     - 59,529
   * - `r30 <r30-release.rst>`_
     - release run of release 1.5: SIGNOFF PASS in both corner and both
       strip configurations, own checks, equivalence and both hand-offs
     - corner +49.7, strip +38.6 (sign-off)
     - 0
     - corner +5.1, strip +5.0 (sign-off)
     - 0
     - 0
     - 8,006 (corner)
     - 59,543 (corner)
   * - `r31 <r31-power-breakdown.rst>`_
     - power of release 1.5's final layouts by clock class and unit, idle and
       workload (sign-off's power runs of r30); no layout built
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r32 <r32-upper-gate-trials.rst>`_
     - clock tree with the upper gates, both outlines: clk_core's mean misses
       its aim by 17 ps (strip) and 34 ps (corner) at the tree step with six
       gates, within 10 ps with the correlator's alone; six gates routed with
       the insertion tolerance raised: idle logic 1.57 / 1.43 mW, workload
       17.84 / 17.46 mW; not signed off
     - strip +25.6, corner +51.8 (flow, routed trial)
     - 0 (flow)
     - strip +6.5, corner +5.8 (flow, routed trial)
     - not recorded
     - not checked
     - not taken
     - not taken
   * - `r33 <r33-release-1-6-attempt.rst>`_
     - release run of release 1.6 at e04e3ce: strip signed off at both clock
       sets (``--release``: mutants alone), idle logic 1.770 mW, workload
       17.61 mW; corner stopped in its routed clock round (clk_fab +12.4 ps)
     - strip +50.4 (sign-off)
     - 0 (sign-off)
     - strip +4.3 (sign-off, shift)
     - not recorded
     - strip 0 judged (sign-off)
     - strip 8,068
     - strip 53,477 (standard cells without taps, fillers and spares)
   * - `r34 <r34-clock-tree-trials.rst>`_
     - clock tree trials from r33's databases and floorplan: the reset
       controller's far clk_fab spare flop found as the corner's extra
       clk_fab level, a late tree's root sized at the routed round (strip
       clk_core +2.7 ps, corner clk_fab +0.5 ps), the round's trim on its
       own extraction (strip spread 14.8 ps at SS on the final trial layout)
     - strip +35.8 (flow, clock round)
     - 0 (flow)
     - strip -2.5 before the hold rounds (flow)
     - not recorded
     - not checked
     - not taken
     - not taken
   * - `r35 <r35-release-1-6-second-attempt.rst>`_
     - release run of release 1.6 at 57ff037: SIGNOFF PASS in all four
       configurations, own checks 7 of 7 and EQUIVALENT in both outlines;
       clk_core spread 14.5 (strip) and 17.2 ps (corner); idle logic 1.768 /
       1.664 mW, workload 17.66 / 17.18 mW; ``--release`` runs and CI not run
       after an out-of-memory stop
     - strip +26.8, corner +36.3 (sign-off)
     - 0 (sign-off)
     - strip +5.2, corner +5.3 (sign-off)
     - not recorded
     - 0 (sign-off, both)
     - strip 8,039, corner 8,016
     - strip 54,393, corner 54,137 (placed, sign-off)
   * - `r36 <r36-resets-sidelobes-track.rst>`_
     - release run of the reset, sidelobe and antenna mends at 0458f24:
       SIGNOFF PASS in all four configurations, own checks 7 of 7 and
       EQUIVALENT in both outlines; a first attempt stopped on a gate-level
       miss (the scan's power registers not cleared), a second on the
       strip's clk_core tree 12 ps late (one more level), each mended
     - strip +44.2, corner +51.4 (sign-off)
     - 0 (sign-off)
     - strip +5.4, corner +5.75 (sign-off)
     - not recorded
     - 0 (sign-off, both)
     - strip 8,256, corner 8,210
     - strip 56,319, corner 55,799 (placed, sign-off)
   * - `r37 <r37-tree-builds.rst>`_
     - the power rise of r36 traced to the tree builder's free part; tree
       step builds 20 leaf cluster settings and takes the leanest on time;
       release run at 484610b: SIGNOFF PASS in all four configurations, own
       checks 7 of 7 and EQUIVALENT in both outlines (a first attempt failed
       the strip's register spread, 21.1 ps, mended in the routed round);
       idle logic 1.760 / 1.723 mW, workload 17.67 / 17.55 mW
     - strip +39.0, corner +30.3 (sign-off)
     - 0 (sign-off)
     - strip +3.0, corner +3.4 (sign-off)
     - not recorded
     - 0 (sign-off, both)
     - strip 8,257, corner 8,247
     - strip 56,571, corner 56,482 (placed, sign-off)
   * - `r38 <r38-power-figures-core-reset.rst>`_
     - the core reset's context crossing mended; spare gates off the tree,
       tree builds judged on the idle and workload runs, power recovery on
       the global route, SRAM gates beside their pins (layouts t1 to t6
       stopped or missed); release run at 3e2833b: SIGNOFF PASS in all four
       configurations, EQUIVALENT, own checks 6 of 7 in each outline (clock
       means and the corner's spread); all four stated power figures kept
     - strip +2.5, corner +8.3 (sign-off)
     - 0 (sign-off)
     - strip +3.2, corner +3.4 (sign-off)
     - not recorded
     - 0 (sign-off, both)
     - strip 8,037, corner 8,027
     - strip 56,285, corner 56,318 (placed, sign-off)
