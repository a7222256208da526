r24: release 1.4 run from clean clones
======================================

The release run took clean clones of commit 2315a95 with an empty HOME and
ran ``make signoff`` (the layout from scratch and release 1.3's at its commit,
sign-off in both configurations side by side, the own checks, the routed bad
cases, the footprint check and the equivalence of the final netlist), sign-off
with the release bars in both configurations, ``make handoff``, ``make
idle-power`` and ``make pictures`` on 8 threads, with ``.ci/run`` in a clone of
its own beside them. Its final DEF equals byte for byte that of run r23, whose
figures the documents quote.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Step
     - Time
     - Verdict
   * - ``make signoff``
     - 32 min 32 s
     - SIGNOFF PASS moonbow_slr, 30 passed; SIGNOFF PASS moonbow_slr-1g, 30
       passed; own checks 7 passed; footprint equal; EQUIVALENT
   * - ``signoff run signoff/moonbow_slr.toml --release``
     - 19 min 25 s
     - SIGNOFF FAIL, 29 passed; failed: mutants
   * - ``signoff run signoff/moonbow_slr_1g.toml --release``
     - 19 min 2 s
     - SIGNOFF FAIL, 29 passed; failed: mutants
   * - ``make handoff`` with both sign-off reports
     - 11 min 54 s
     - 8 passed, 0 failed; LEF pins and pin order equal the footprint
   * - ``make idle-power``, ``make pictures``
     - 6 min 46 s, 9 s
     - idle 49.8 mW against release 1.3's 87.0; workload 69.0 mW (0.832 ns)
       and 65.7 mW (1.0 ns) against 99.2
   * - ``.ci/run`` on 2315a95
     - 13 min 32 s
     - 7 passed, 1 failed: the bad case ``scan_chains_cut`` found a lockup
       latch at position 100 of chain 3 and did not apply
   * - ``.ci/run`` on the commit that fixed the case
     - 21 min 58 s (under the run's load)
     - 8 passed, 0 failed

At the release bars only the design's own runs count for mutants: 23 of 30
against 26. The survivors are ``fraction_setup``, the work gate's enable stuck
at 1, ``!core_rst_n`` stuck at 1 in the snapshot request, and the inverted
reset terms of four SRAM clock gates, all of which change only when a clock
gate opens (see r23). The activity runs catch those six.

Release 1.3 (r20) against release 1.4 (this run):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - clk_core period, occasion time
     - 1.0 ns, 26.11 us
     - 0.832 ns, 21.72 us
   * - setup WNS, func SS / TT / FF (ps)
     - +28.3 / +290.6 / +378.2
     - +38.6 / +214.8 / +290.1 (+206.6 at SS at 1.0 ns)
   * - hold WNS, func / shift at FF (ps)
     - +6.0 / +4.6
     - +5.0 / +5.0
   * - clk_core register spread at SS (ps)
     - 53.9
     - 12.9
   * - clk_core / clk_fab mean insertion at SS (ps)
     - 256.7 / 271.7
     - 258.2 / 270.7
   * - hold buffers, SLVT
     - 5.94%, 13.0%
     - 5.40%, 2.9%
   * - static IR VDD / VSS
     - 2.21% / 2.73%
     - 1.13% / 1.39%
   * - power on the workload, idle (mW)
     - 99.2, 87.0
     - 69.0, 49.8
   * - cells synthesized, utilization at floorplan / end
     - 40,791, 51.9% / 54.8%
     - 44,317, 54.1% / 56.7%

Worst paths: setup at SS on clk_core ``group_est_i[43]`` to lane 4's
``acc_q_sum[12]`` (+38.6 ps, the estimate broadcast into the carry-save
accumulator, cells), on clk_fab ``fab_res_tready`` to ``stored_q[8]`` (+63.5
ps, the port budget); hold at FF in both modes lane 7's ``param_step[3]`` to
``step[4]`` (+5.0 ps, the hold margin). Each RTL change and its path family
is in r22, each unit latency in the specification's "Main budgets".
