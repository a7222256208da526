r36: reset isolation, the detector's sidelobe test and the track's antenna
==========================================================================

Three RTL faults were mended in one change and laid out in both outlines:
each domain's ports and crossing sides stop while it is busy (specification,
"Resets", step 1), the first-path detector passes over a tap when one of the
next two exceeds four times its power, and each peer's filter follows one
antenna, kept in state bit 225. The new benches (``make reset-isolation``,
``make track-bench``) failed on the RTL before the change and pass after it
(verification plan, "Resets, sidelobes and the track's antenna").

Trial layouts
-------------

Both outlines were first laid out at commit ebbdc06 (the three mends, before
the tests) in clones of their own at 7 threads. Both closed in the flow
(clk_core setup +37.7 ps in the strip and +42.3 ps in the corner, hold
+5.4 and +5.5 ps, 0 DRC), and the strip's hand-off passed 8 of 8, its
reference registers at most 0.99 ps apart over the corners, so the SDC
read-back miss of run r35 did not come back on this layout.

First release attempt
---------------------

The first release run, at commit 57bd0f2, was stopped. Sign-off's gate-level
simulation failed ``backpressure`` on the synthesized and the final netlist:

.. code-block:: text

   fail synth/test=backpressure: fails from seed1, seed2, seed3, ones: BENCH FAIL result record of
   occasion 0 differs: got cec487a400000000001e87a4ff801800 expected cec487a400000000001e87a400001800

The record's delay was -128 (a clamped fraction below tap 0) against 0. The
scan's two power registers that carry W(h - 1) and W(h - 2) were not cleared
at the start of a scan, so a tap confirmed at 0 took their start-up values,
or the last detection's powers, as Wm. The RTL simulator starts them at 0,
which hid it; the netlist runs start from random states. Both registers are
now cleared when the scan starts (commit e2a6d6a), and the first-path unit
bench runs a detection that stops early with a strong tap two on, then one
at tap 0: before the fix it gave ``found 1 delay -128 ... expected 1 3``.

Second release attempt
----------------------

At e2a6d6a the corner passed everything but ``record`` (the recorded
figures of r35 no longer fit the larger RTL: 45,835 synthesized cells
against 44,465, which ``--record`` renews). The strip stopped in the routed
clock round:

.. code-block:: text

   [INFO FLW-0952] clk_core: 0 insertion delay buffers, mean arrival off its aim by slow +12.1 ps, fast +12.2 ps
   [ERROR FLW-0957] clk_core: mean arrival off its aim by slow +12.1 ps, fast +12.2 ps, beyond 10 ps

The tree builder had given clk_core one level more than in the trial for
the same 7,355 sinks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree step, clk_core
     - trial (ebbdc06)
     - e2a6d6a
   * - buffers, levels, path depth
     - 405, 7, 5 to 7
     - 441, 8, 6 to 8
   * - latency after the tree builder
     - 238.1 to 263.0 ps
     - 251.8 to 278.7 ps
   * - mean off its aim: tree step, global route, routed round (SS)
     - +1.5, +19.9, +0.5 ps
     - +11.0, +28.0, +12.1 ps

The register tree has no insertion chain to take out when it comes out
late, and its root was already at its best size (BUFx12f SLVT). The routed
round now sizes the tree's gates and buffers from the top down toward the
insertion aims instead of the clock's own mean when the mean is still late
beyond the tolerance (commit 0458f24; specification, "Clock trees"). On the
stopped database it sized 186 and left the mean at -0.8 / +4.3 ps:

.. code-block:: text

   [INFO FLW-0978] clk_core: late tree, 186 gates and buffers sized toward the aims, mean now off by slow -0.8 ps, fast +4.3 ps

The step acts only on a tree that would otherwise stop the round, so the
corner's layout is the same with it.

Release run
-----------

Clean clones of commit 0458f24 with an empty HOME beside the locked copy,
at 7 threads; release 1.3's rebuild for ``[frozen]`` was taken from a
rebuild at its own commit earlier in the session. At most two sign-off runs
went at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Step
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (strip)
     - 35 min
     - SIGNOFF PASS moonbow_slr and moonbow_slr-1g, 29 passed each
       (``lock`` 3 of 3, ``frozen`` 0 changes in ports, pins, pin order and
       outline); own checks 7 of 7; the routed bad cases fail as they must;
       footprint equal; EQUIVALENT
   * - the corner's layout, then both configurations with ``--record``,
       own checks, footprint and equivalence, as ``make signoff-corner``
     - 61 min, a wait for the strip's sign-off included
     - SIGNOFF PASS moonbow_slr-corner and moonbow_slr-corner-1g, 28 passed
       each; own checks 7 of 7; corner footprint equal to its script's;
       EQUIVALENT

.. code-block:: text

   strip, 0.832 ns (1.0 ns: setup 0.212 ns)
   setup/func/SS  0.044161 ns, u_correlator.group_est_i[6] -> u_correlator.g_lane[3].u_lane.acc_i_sum[12]
   hold/func/FF   0.005622 ns, u_correlator.g_lane[3].u_lane.param_step[7] -> u_correlator.g_lane[2].u_lane.param_step[7] (scan input)
   hold/shift/FF  0.005433 ns, u_reset_ctrl.u_core.busy -> u_reset_ctrl.u_core_busy_fab_sync.stage1_q
   drop/VDD 1.1257 %, drop/VSS 1.39 % at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   total 69.42 mW on the run test=workload, mode func, corner TT (macro 51.57)

   corner, 0.832 ns (1.0 ns: setup 0.219 ns)
   setup/func/SS  0.051371 ns, u_correlator.group_est_i[43] -> u_correlator.g_lane[7].u_lane.acc_q_sum[13]
   hold/func/FF   0.005924 ns, u_correlator.g_lane[4].u_lane.sin_word[1] -> u_correlator.g_lane[4].u_lane.cos_word[3] (scan input)
   hold/shift/FF  0.00575 ns, u_ring_node.status_hold[71] -> u_ring_node.status_shadow[71]
   drop/VDD 1.1347 %, drop/VSS 1.4011 % at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   total 69.25 mW on the run test=workload, mode func, corner TT (macro 51.57)

Own checks on the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - strip
     - corner
   * - clk_core mean at SS / FF (aim)
     - 254.3 / 160.2 ps (254.9 / 155.0)
     - 253.6 / 158.0 ps (247.5 / 153.6)
   * - clk_fab mean at SS / FF (aim)
     - 271.6 / 169.2 ps (271.9 / 170.0)
     - 189.4 / 118.2 ps (194.7 / 120.3)
   * - clk_core register spread at SS (at most 20)
     - 13.7 ps
     - 15.2 ps
   * - latest sink clk_core / clk_fab at SS (at most 350)
     - 262.5 / 274.7 ps
     - 259.4 / 193.7 ps
   * - skew over all sinks at SS, clk_core / clk_fab (at most 80)
     - 43.6 / 28.6 ps
     - 43.3 / 39.6 ps
   * - hold buffers (under 10%)
     - 5.29% (clk_core 2.94%, its SRAM inputs 0.82%)
     - 4.60% (clk_core 2.81%, its SRAM inputs 0.40%)
   * - SLVT share (at most 35%)
     - 1.5%
     - 1.1%
   * - chains, shift hold at FF
     - 16 of 540 to 541 flops, +5.6 ps
     - 16 of 540 to 541 flops, +5.9 ps
   * - starting utilization
     - 54.4%
     - 53.8%

Against r35 the netlist grew by 1,370 synthesized cells (45,835) and the
cell area by 2.4 to 2.7% (strip 8,256 um2, corner 8,210 um2), the detector's scan
registers and compares among them; both outlines still close with margin.

After the sign-off runs
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Step
     - Time
     - Verdict
   * - ``make handoff`` (strip) at 0458f24
     - 40 min, beside other runs
     - 7 passed, 1 failed: the stand-alone shift SDC read back 2.04 ps apart
       from the project's SDC and from sign-off on every port of the slow
       session (below)
   * - ``make OUTLINE=corner handoff`` at 0458f24
     - 36 min
     - 7 passed, 1 failed: functional output hold at FF 2.29 ps apart from
       sign-off (below)
   * - both hand-offs again at e41f157, with the SDC tolerance of commit
       7175ea3
     - 22 and 24 min
     - HANDOFF PASSED, 8 of 8 each, compared with both sign-off reports of
       each outline
   * - ``.ci/run`` in a clean clone of 0458f24
     - 39 min
     - 16 passed, 1 failed: the own-check bad case
       ``hold_buffers_fab_pileup`` passed the check at 9.98% (below)
   * - ``.ci/run`` in a clean clone of e41f157
     - 28 min
     - 17 passed, 0 failed, exit 0
   * - ``--release``, moonbow_slr and moonbow_slr-1g
     - 23 and 17 min
     - SIGNOFF FAIL on ``mutants`` alone (22 of 30 by the design's own runs,
       the ``tool:`` row); every other check passed, ``record`` included
   * - ``--release``, moonbow_slr-corner and moonbow_slr-corner-1g
     - 24 min each, side by side
     - SIGNOFF FAIL on ``mutants`` alone (22 of 30 by the design's own runs,
       the ``tool:`` row); every other check passed

Memory ran out once more: with the strip's ``--release`` pair, the corner's
first ``--release`` pair, both hand-offs and ``.ci/run`` going, the kernel
killed one sign-off controller (``Out of memory: Killed process ... anon-rss:
7279704kB``) and the corner's pair was stopped by hand. Each of the three
was run again later with at most two sign-off runs going.

The hand-offs' SDC step failed on a property of a plain SDC, not of the
layout. It names one reference register a clock for all corners, and the
best such register of scan_clk in the strip lies 2.04 ps from the helper's
own pick at SS (clk_ring in the corner: 2.29 ps at FF), so every port of that
clock moves by that much against a tolerance of 2 ps. Run r35's strip missed
the same way by up to 0.4 ps. The read-back and the summary now take the
offset that the SDC's header states, plus 0.1 ps for its rounding, where it
is above 2 ps; every other session keeps 2 ps, and the integration notes
give the two clocks and their offsets.

The bad case ``hold_buffers_fab_pileup`` puts delay cells in series before
every clk_fab register input. With 24 a register it came to 814.18 um2 of
8,156.82 um2 (9.98%) on the larger netlist and passed the hold-buffer check;
it now takes 32 and fails at 12.71%.

Power
-----

``make idle-power-corner`` on both final layouts (the extra bench's idle
interval of 12.5 us) and sign-off's workload run, at TT and 0.832 ns, the
total less all SRAM power (estimates on typical-only SRAM views):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure (mW)
     - strip r35
     - strip r36
     - corner r35
     - corner r36
   * - idle logic power
     - 1.768
     - 2.059
     - 1.664
     - 1.922
   * - idle clock network
     - 1.305
     - 1.618
     - 1.220
     - 1.484
   * - idle registers
     - 0.355
     - 0.351
     - 0.353
     - 0.351
   * - workload logic power
     - 17.66
     - 17.85
     - 17.18
     - 17.68

The idle clock network rose by 0.31 mW in the strip and 0.26 mW in the
corner, whose layout did not take the late-tree sizing, while the registers
stayed put. The cause was not traced in this run; the breakdown by unit
(``make clock-power``) was not run. Both power targets (1.27 and 1.23 mW
idle, about 16.5 mW on the workload) stay missed.
