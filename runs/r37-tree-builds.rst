r37: the clock trees' free part after the RTL mends, and the tree step's builds
===============================================================================

Run r36's layouts of the mended RTL drew more logic power than release 1.6's
stated figures (run r35): idle 2.059 mW against 1.768 in the strip and
1.922 against 1.664 in the corner, workload 17.85 against 17.66 and 17.68
against 17.18 mW (TT, 0.832 ns, all SRAM power left out). This run traced
the rise, mended it in the tree step, and laid both outlines out again.

Where the power went
--------------------

Both of r35's layouts were rebuilt in a clean clone of its commit 57ff037 at
7 threads. They came out as released: idle 1.7676 and 1.6636 mW, workload
17.663 and 17.182 mW. ``make clock-power`` then ran on r35's and r36's
layouts with the same idle and workload runs (the script's check against
sign-off's groups first had to count the spare gates as sign-off does, see
below). Idle, by class (mW):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - strip r35
     - strip r36
     - corner r35
     - corner r36
   * - tree above the gates
     - 0.988
     - 1.292
     - 0.894
     - 1.152
   * - SRAM tree
     - 0.252
     - 0.262
     - 0.251
     - 0.267
   * - clock gates
     - 0.090
     - 0.086
     - 0.100
     - 0.085
   * - free registers
     - 0.326
     - 0.322
     - 0.324
     - 0.323
   * - everything else (leakage)
     - 0.112
     - 0.096
     - 0.095
     - 0.095

The whole rise is in the tree above the gates, the free part that runs
while the block is idle: +0.304 mW in the strip (clk_core +0.275, of which
the shared top +0.208 and the spare gates' leaves +0.041) and +0.258 mW in
the corner (clk_core +0.197, clk_fab +0.048). No register and no gate's
enable changed: the mends' new registers are behind the detector's work gate
and the Kalman unit's context gate, as the change intended.

The trees themselves had changed shape. The tree builder made 441 clk_core
buffers in the strip against 396 in r35, with path depth 6 to 8 against 5 to
6. The free tree grew from 61 to 106 buffers (corner 58 to 109), its upper
levels went from three to six, with many buffers of a single load placed
within 1 um of the next, and the mean number of free buffers above a clock
gate went from 3.10 to 3.94 (corner 3.49 to 4.13). Every register moved
deeper, free ones most:

.. code-block:: text

   free buffers from clk_core's port to the register, strip, tree step
                       r35            r36
   free registers      5 (all 181)    6 to 8 (mean 7.48)
   correlator          4 to 5         4 to 7 (mean 5.01)
   first path          4              5 to 7 (mean 5.15)
   ring node           4 to 5         6 to 7 (mean 6.10)

The workload rose by the same free tree, and in the corner also behind the
gates (+0.156 mW, mostly the correlator's lanes, open nearly all the
workload) and in combinational logic (+0.135 mW, the mends' own logic and
its placement).

Why the tree changed
--------------------

The tree step's input changed only by the mends' 1,370 cells, and the tree
builder's answer to that is not smooth. On r36's placed database:

* Moving one register (``u_reset_ctrl.u_busy_core_sync.stage2_q[0]``) by
  0.2 um before the tree turned clk_core's 441 buffers (path depth 6 to 8)
  into 382 (5 to 7). Moving another (``u_first_path.pending_q``) changed
  nothing.
* Builds with the builder's leaf clusters held to 16, 24, 32 or 48 sinks and
  spans of 25, 40 or 60 um gave 45 to 129 free clk_core buffers with no
  trend in either setting, and mean arrivals 243 to 288 ps at SS in the
  strip. r35's own placement gave 55 free buffers with the builder's own
  clusters, which is near the least that any setting gave.
* Settings of the builder's skew limit (50, 60 or 80 ps), of the buffer
  distance (60, 100 or 150 um) and a build without timing were also tried.
  The skew limit changed nothing; the others gave no lean tree on time (the
  build without timing came out 34 ps late in the strip and 41 ps in the
  corner).

So the r35 figures rested on a lean draw of the builder, and r36 on a fat
one. Nothing in the mended RTL asks for a deeper tree.

The mend
--------

The tree step now builds the trees first in sessions of its own, once for
each of 20 leaf cluster settings (the builder's own clusters, at most 48,
32, 24 or 16 sinks, each with a span of 60, 40 or 25 um or none), and judges
each build at SS on the placement estimate: the power of the buffers from
the clock ports down to the gates and free registers, and the mean arrival
at clk_core's and clk_fab's registers against the insertion aims. The flow's
own build takes the setting with the least free power among those no later
than the aims, since the later steps add 3 to 11 ps and only add delay
(specification, "Clock trees"). The builder repeats a build exactly at one
thread count, and the flow's build matched its trial in the strip (542
buffers, path depth 5 to 6, the same latencies).

At the tree step of r36's placed databases (idle estimate at TT, placement
parasitics, ``make power-estimate``):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Tree step
     - strip idle (mW)
     - strip clk_core mean off its aim, SS / FF (ps)
     - corner idle (mW)
     - corner clk_core mean off its aim, SS / FF (ps)
   * - r35's layout (its own placement)
     - 1.765
     - +1.5 / +1.7
     - 1.717
     - +2.8 / +2.8
   * - r36 as built
     - 2.148
     - +11.0 / +10.5
     - 1.971
     - +7.5 / +5.4
   * - r36's placement, the kept build
     - 1.820
     - +4.8 / +5.2
     - 1.745
     - +3.3 / +2.5

The strip keeps clusters of at most 16 sinks within 60 um (759.7 uW of free
buffers at SS against the builder's own 1,018.4), the corner clusters of at
most 16 sinks (719.5 against 894.1). Small clusters put more buffers behind
the gates (strip 716 against 452 in r35), which the workload pays for while
the correlator runs.

The clock power script
----------------------

``make clock-power`` failed its own check against sign-off's groups on both
r35's and r36's runs, by 0.029 to 0.032 mW: sign-off counts the 66 spare
clock gates as combinational, since with both enables low its timer sees no
clock at their outputs, and the script counted them as clock. The script now
maps them as sign-off does, and its figures equal sign-off's on all four
runs of each layout.

First release attempt
---------------------

Clean clones of commit 1986b50 with an empty HOME, at 7 threads, took the
same tree builds as the trials, and the layouts came out as the trials had.
The strip's ``make signoff`` gave SIGNOFF PASS in both configurations (29
passed each) but failed its own clock-tree check:

.. code-block:: text

   clk_core  registers    7253    238.7    259.8    250.6     21.1
   FAIL clk_core register spread 21.1 ps from the earliest to the latest register at SS (at most 20)

The earliest registers were all behind lane 7's parameter gate (238.7 to
240.8 ps) and the latest behind lane 5's (259.6 to 259.8 ps). Each gate
drives its 42 registers directly. The routed round had left lane 7's gate
6.3 ps early at ICGx6p67DC: the next smaller size gives a clock slew of
68.5 ps at SS, over the round's 60 ps, and lane 5's gate was 8.2 ps late at
its largest size. The corner's layout was done and its sign-off half run
when this was found; it was stopped.

The routed round's trim now gives such a gate, one that drives its registers
directly and is still early beyond the 3 ps tolerance, a buffer between its
output and its registers, and sizes the buffer and then the gate. Both stop
with the gate while its unit is idle. Run on the first attempt's routed
databases, the trim's spread at SS (the layout tool's extraction, no derate)
went from 17.8 to 14.6 ps in the strip and from 17.0 to 14.3 ps in the
corner, with six gates buffered in each. The lanes' parameter gates, the
detector's power gate and the Kalman unit's operand gate took one in the
strip. In the corner, lane 7's parameter gate, three ring counters' gates
and the Kalman unit's rate and range gates took one.

``.ci/run`` in a clean clone of 1986b50 passed 18 of 18 in 1,510 s beside the
layouts.

Release run
-----------

Clean clones of commit 484610b with an empty HOME, at 7 threads, with
``SIGNOFF_ARGS=--record``; the corner's sign-off waited for the strip's, so
that at most two sign-off runs went at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Step
     - Time
     - Verdict
   * - ``make signoff`` (strip)
     - 53 min
     - SIGNOFF PASS moonbow_slr and moonbow_slr-1g, 29 passed each
       (``frozen`` 0 changes); own checks 7 of 7; routed bad cases fail as
       they must; footprint equal; EQUIVALENT
   * - the corner's layout and both configurations, own checks, footprint
       and equivalence, as ``make signoff-corner``
     - 80 min, the wait for the strip's sign-off included
     - SIGNOFF PASS moonbow_slr-corner and moonbow_slr-corner-1g, 28 passed
       each; own checks 7 of 7; footprint equal to its script's; EQUIVALENT
   * - ``make handoff`` (strip)
     - 30 min
     - HANDOFF PASSED, 8 of 8
   * - ``make OUTLINE=corner handoff``
     - 17 min
     - HANDOFF PASSED, 8 of 8
   * - ``.ci/run`` in a clean clone of 484610b, beside the layouts
     - 23 min
     - 18 passed, 0 failed

Both outlines took the trials' tree builds, and the routed round buffered
the same six gates in each as on the first attempt's databases.

.. code-block:: text

   strip, 0.832 ns (1.0 ns: setup 0.207 ns)
   setup/func/SS  0.039044 ns, u_correlator.g_lane[5].u_lane.cos_negative -> u_correlator.g_lane[5].u_lane.acc_i_sum[12]
   hold/func/FF   0.005116 ns, u_kalman_unwrap.delay_q[12] -> u_kalman_unwrap.found_q (scan input)
   hold/shift/FF  0.003021 ns, fab_ctx_req_data[75] -> u_peer_context.slot_data_q[75]
   drop/VDD 1.1256 %, drop/VSS 1.3897 % at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   total 69.24 mW on the run test=workload, mode func, corner TT

   corner, 0.832 ns (1.0 ns: setup 0.198 ns)
   setup/func/SS  0.030265 ns, u_correlator.g_lane[5].u_lane.cos_negative -> u_correlator.g_lane[5].u_lane.acc_i_sum[12]
   hold/func/FF   0.004876 ns, fab_ctx_req_data[9] -> u_peer_context.slot_data_q[9]
   hold/shift/FF  0.003443 ns, rst_fab_n -> u_reset_ctrl.u_fab.u_pin_sync.stage1_q
   drop/VDD 1.1346 %, drop/VSS 1.4004 % at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   total 69.12 mW on the run test=workload, mode func, corner TT

Own checks on the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - strip (r36)
     - corner (r36)
   * - clk_core register spread at SS (at most 20)
     - 17.1 ps (13.7)
     - 14.5 ps (15.2)
   * - clk_core mean at SS / FF, off its aim
     - -3.9 / +2.0 ps (-0.6 / +5.2)
     - +3.8 / +3.0 ps (+6.1 / +4.4)
   * - clk_fab mean at SS / FF, off its aim
     - +1.7 / -2.0 ps (-0.3 / -0.8)
     - +2.2 / +3.0 ps (-5.3 / -2.1)
   * - hold buffers (under 10%)
     - 5.34% (5.29%)
     - 5.03% (4.60%)
   * - SLVT share (at most 35%)
     - 2.1% (1.5%)
     - 3.1% (1.1%)
   * - worst shift hold per chain at FF
     - +5.1 ps (+5.6)
     - +5.3 ps (+5.9)

Setup at SS is 5.2 ps (strip) and 21.1 ps (corner) below r36's, and the
worst path of both is now lane 5's accumulator; both keep at least 30 ps.

Power
-----

``make power-held`` on the release run's idle runs (the two commands of
``make idle-power-corner``, run one outline at a time beside the sign-off
runs) and its workload runs:

.. code-block:: text

   run                       logic (mW)  held (mW)    margin  report
   strip idle                     1.760      1.768    +0.008  build/idle_power_strip/report.json
   corner idle                    1.723      1.664    -0.059  build/idle_power_corner/report.json  OVER
   strip workload                17.671      17.66    -0.011  build/signoff/moonbow_slr/report.json  OVER
   corner workload               17.553      17.18    -0.373  build/signoff_corner/report.json  OVER
   FAIL power held: corner idle 1.723 mW over 1.664; strip workload 17.67 mW over 17.66; corner workload 17.55 mW over 17.18

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure (mW)
     - strip r36
     - strip r37
     - corner r36
     - corner r37
   * - idle logic power
     - 2.059
     - 1.760
     - 1.922
     - 1.723
   * - idle, tree above the gates
     - 1.292
     - 1.018
     - 1.152
     - 0.941
   * - workload logic power
     - 17.85
     - 17.67
     - 17.68
     - 17.55
   * - workload, tree behind the gates
     - 1.697
     - 1.801
     - 1.720
     - 1.775

The tree step took back 0.30 mW of idle power in the strip and 0.20 mW in
the corner, and the strip's idle is again within release 1.6's figure. The
small clusters that the kept builds use put more buffers behind the gates,
which the workload pays for (+0.10 and +0.05 mW). Still above the figures,
and listed in ``signoff/pending`` (row ``power_held``): the strip's workload
by 0.011 mW, the corner's idle by 0.059 mW and its workload by 0.373 mW.
The corner's workload holds +0.17 mW of combinational power from the mended
RTL's logic, which no tree can take back. ``make clock-power`` ran on both
final layouts; its bad cases first failed to start on the build's relative
run folder and were mended (commit 9efd488).

Not run
-------

* The four configurations with ``--release``: run r36 saw them fail on the
  mutant check alone (the ``tool:`` row), and the RTL has not changed since.
* ``make idle-power`` against release 1.3's layout.
