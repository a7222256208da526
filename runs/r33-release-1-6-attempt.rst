r33: release run of release 1.6, first attempt
==============================================

The run took three clean clones of commit e04e3ce (the correlator's upper
gate alone, run r32) with an empty HOME, each beside the locked copy of the
limits, at 7 threads: ``make signoff SIGNOFF_ARGS=--record`` in the strip's
clone and ``make signoff-corner SIGNOFF_ARGS=--record`` in the corner's,
side by side, then each outline's two configurations with ``--release``,
its hand-off and its idle-power comparison, and ``.ci/run`` in a third clone
once both sign-off runs had ended. The strip is signed off at both clock
sets. The corner stopped in its routed clock round, so nothing after it ran
in that outline.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Step
     - Time
     - Verdict
   * - ``make signoff`` (strip)
     - 101 min 55 s
     - SIGNOFF PASS moonbow_slr, 29 passed (``lock`` 3 of 3); SIGNOFF PASS
       moonbow_slr-1g, 29 passed (``lock`` 2 of 2); own checks 6 of 7
       (clock trees failed, below); routed bad cases fail as they must;
       footprint equal; EQUIVALENT
   * - strip configurations with ``--release``, side by side
     - 47 min 22 s and 46 min 46 s
     - SIGNOFF FAIL in both, 29 passed, failed: mutants alone (23 of 30,
       bar 26; the ``tool:`` row)
   * - ``make handoff`` (strip, without a report path)
     - 29 min 37 s
     - 8 passed, 0 failed, HANDOFF PASSED
   * - ``make idle-power`` (strip)
     - 14 min 32 s
     - IDLE POWER COMPARED
   * - ``.ci/run``
     - 58 min 39 s (under the run's load)
     - 15 passed, 0 failed
   * - ``make signoff-corner SIGNOFF_ARGS=--record``
     - 31 min 31 s
     - stopped in the routed clock round: ``FLW-0957 clk_fab: mean arrival
       off its aim by slow +12.4 ps, fast +8.9 ps, beyond 10 ps``
   * - corner ``--release`` runs, hand-off, ``make idle-power-corner``
     - seconds each
     - not run: no corner layout

The strip
---------

The strip's hand-off, run without a report path, compared the read-back
netlist and SPEF with ``build/signoff/moonbow_slr/report.json`` and
``build/signoff_1g/report.json`` on its own (V2).

Both configurations passed with ``lock`` compared against the locked copy
(V1). The figures below are sign-off's, on the final layout, at 0.832 ns
unless marked.

.. code-block:: text

   setup_slack_func_SS_ns    0.050359    (1.0 ns: 0.218359)
   hold_slack_func_FF_ns     0.00513
   hold_slack_shift_FF_ns    0.004289
   cell_area_um2             8067.7      wire_length_um 434879
   power_mw (workload, TT)   69.18       macro 51.56, clock 3.18, sequential 4.38, combinational 10.05, leakage 2.04

The own clock-tree check first failed: the spare flops sit behind spare
gates whose functional enable is tied low, so in the functional mode they
have no clock edge, and the check took their infinite arrival into every
mean and skew. The check now leaves them out by that rule and counts them
(99 on clk_core, 5 on clk_fab, 1 on clk_smp, 5 on clk_ring), and fails any
other register without an arrival. Run again on the same final layout it
passes at SS and FF:

.. code-block:: text

   PASS clk_core mean insertion  259.9 ps mean at the registers at SS, +5.0 ps from release 1.1's 254.9 (at most 10 apart)
   PASS clk_core mean insertion  161.7 ps mean at the registers at FF, +6.7 ps from release 1.1's 155.0 (at most 10 apart)
   PASS clk_fab mean insertion   271.5 ps mean at the registers at SS, -0.4 ps from release 1.1's 271.9 (at most 10 apart)
   PASS clk_core skew, registers 20.9 ps from earliest to latest, registers, at SS (at most 80)

clk_core's register spread at SS is 20.9 ps, over the 20 ps that release 1.6
sets for both outlines. The own check judges that spread only in the corner,
so it passed here; it is a miss of the strip. The other six own checks
passed in the sign-off run (scan chains 535 to 536 flops, shift simulation,
four-state reset, hold buffers and SLVT share, utilization, shift hold
worst +5.1 ps at FF).

Power against release 1.4's strip (run r24), at TT and 0.832 ns, on the same
runs, total less all SRAM power:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW)
     - r24
     - r33
     - Target
   * - idle logic power
     - 2.548
     - 1.770
     - 1.27
   * - idle clock network
     - 1.81
     - 1.290
     -
   * - idle registers
     - 0.67
     - 0.355
     -
   * - idle combinational
     - 0.07
     - 0.124
     -
   * - workload logic power
     - 17.43
     - 17.61
     - about 16.5

Idle logic power falls by 31%, from the correlator's branch (46% of
clk_core's registers) and its free registers, and misses half. The workload
rises by 0.18 mW: the correlator's gate is open 90% of the workload, and its
clock pin and branch add to what release 1.5's tree drew. Both power targets
are missed in the strip after the three attempts of run r32. The SRAM
figures rest on typical-only views, so the totals are estimates.

The corner
----------

The corner reached its routed clock round in 31 minutes and stopped there.
clk_core came within its aim (+4.0 / +2.0 ps), clk_fab did not. Its tree
from the tree builder is 7.7 ps deeper than release 1.5's from the same
step (mean 185.2 against 177.5 ps at SS, 313 sinks in both), and 12.3 ps
deeper routed before the round (191.2 against 178.9 ps). The round balances
to the clock's present mean and can only add delay, so the aim stays out of
reach. The one change to clk_fab's tree in this release is the spare gates:
its spare flops, directly on the tree in release 1.5, now hang on spare
gates, and the tree builder balances the free registers against those gated
branches. That cause is likely but not yet shown by a trial. The fix to try
first is to take the spare gates' clock pins off the tree while it is built
and hang each on the nearest tree net afterwards, as the flow does for the
SRAM clock pins, since an unused spare flop has no timing path to balance.

Not run or not met
------------------

* The corner's sign-off, its ``--release`` runs, its hand-off and
  ``make idle-power-corner``: no layout.
* The strip's clk_core register spread (20.9 ps against 20 ps at SS), and
  both power targets in the strip.
* The new "arrival" verdict of the clock-tree check was not seen to fail on
  a bad input.
* V3 is traced only in part. ``make stage-counts`` on the two clones gives
  the SLVT share of the standard cells (spares left out) and the hold
  buffers whose output reaches an SRAM pin through buffers alone, a
  structural count that is not the own check's attribution by endpoint:

  .. code-block:: text

     stage        strip SLVT  corner SLVT   strip SRAM-input hold  corner SRAM-input hold
     3_place        4.77%       4.80%             -                      -
     4_cts          4.86%       4.46%           0.95%                  0.69%
     5_1_grt        5.53%       4.06%           1.01%                  0.77%
     6_final        5.50%       (none)          1.00%                  (none)

  Both outlines leave placement at the same share. In this release the
  strip gains SLVT at the tree step and the first global route, where the
  corner loses it, and the corner's tree and global route put fewer hold
  buffers on SRAM inputs. Release 1.5's corner gained its SLVT after these
  stages (5.3% final), so the corner's ECO rounds remain to be traced on a
  final corner layout.
