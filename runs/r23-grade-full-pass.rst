r23: the grade's first full pass, signed off at both clock sets
=================================================================

The integrated RTL of r22 went through the whole flow from scratch at the
footprint (``make eco``, 8 threads): placement, clock trees with the gated
branches balanced and the SRAM gates on the SRAM trees, routing, the ECO
rounds and the final views, in 23 minutes. Release 1.3's layout was rebuilt
at its commit beside it (``make release-1.3``, 8 threads, its base DEF equal
to release 1.2's by SHA-256) for the ``[frozen]`` check. Sign-off then ran
both configurations on the same layout, and the own checks ran on it. With
this pass the grade's RTL is frozen: a later RTL change needs a reason from
a report, a review or a failing test.

Results
-------

Both configurations passed every check but ``record``, whose rows in
``runs/signoff.csv`` were still release 1.3's (``period_ns`` 1 against
0.832, ``power_mw`` 99.2 against 69.0, ``synth_cells`` 40,791 against
44,317, and wire length, endpoints and the longest bound). They were renewed
with ``--record`` from this layout.

.. code-block:: text

   signoff/moonbow_slr.toml     29 passed; failed: record
     frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
     goals: period_ns 0.832 (at most 0.832), occasion_lane_cycles 2.089e+05, die_area_um2 35639
   signoff/moonbow_slr_1g.toml  29 passed; failed: record (no row yet for moonbow_slr-1g)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 0.832 / 1.664 ns
     - 1.0 / 2.0 ns
   * - setup WNS, func SS / TT / FF (ps)
     - +38.6 / +214.8 / +290.1
     - +206.6 / +338.5 / +374.1
   * - hold WNS, func SS / TT / FF (ps)
     - +19.5 / +10.7 / +5.0
     - the same
   * - setup WNS, shift SS (ps)
     - +4,114
     - +4,114
   * - hold WNS, shift SS / TT / FF (ps)
     - +19.5 / +10.7 / +5.0
     - the same
   * - power on the workload at TT (mW)
     - 69.0
     - 65.7
   * - static IR, VDD / VSS (%)
     - 1.13 / 1.39
     - 1.10 / 1.35

The worst paths at SS, and at FF for hold:

.. code-block:: text

   setup clk_core  +38.6  u_correlator.group_est_i[43] -> g_lane[4].u_lane.acc_q_sum[12]
                          estimate broadcast into the carry-save accumulator, 21 cells, 655 ps of data;
                          the capture sits behind the lane's accumulator gate, 11 ps of clock lost after the
                          pessimism credit
   setup clk_fab   +63.5  fab_res_tready -> u_result_queue.stored_q[8]   port budget 1.0 ns of 1.664 ns
   setup clk_smp   +3,626 u_re_fifo.write_binary_q[0] -> scan_lockup_2_3
   setup clk_ring  +4,194 ring_in_addr[10] -> u_ring_node.u_regs.ring_out_data[3]   port budget 4.5 ns
   hold  func FF   +5.0   g_lane[7].u_lane.param_step[3] -> g_lane[7].u_lane.step[4]
   hold  shift FF  +5.0   the same path; scan hops and ports have more

The own checks passed, 7 of 7, on parasitics extracted as sign-off extracts
them:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3 (r20)
     - This run
   * - clk_core register spread at SS / FF (ps)
     - 53.9 / 40.4
     - 12.9 / 18.5 (release 1.0: 32.9 / 25.0)
   * - clk_core skew over all sinks at SS / FF, latest sink at SS (ps)
     - 73.4 / 50.7, 286.1
     - 43.9 / 42.0, 265.4
   * - clk_core mean insertion at SS / FF (ps; release 1.1's 254.9 / 155.0)
     - 256.7 / 158.2
     - 258.2 / 161.2 (+3.3 / +6.2)
   * - clk_fab register spread, all sinks at SS (ps)
     - 50.8 (all sinks)
     - 9.0, 39.1
   * - clk_fab mean insertion at SS / FF (ps; release 1.1's 271.9 / 170.0)
     - 271.7 / 169.8
     - 270.7 / 167.8 (-1.2 / -2.2)
   * - SRAM pins' lead on their registers, clk_core at SS (ps)
     - 35 aimed
     - 31.1 to 36.8
   * - hold buffers (% of cell area without spares)
     - 5.94
     - 5.40: clk_core 2.93, its SRAM inputs 0.88, clk_fab 0.43, its SRAM
       inputs 0.31, clk_ring 0.50, clk_smp SRAM inputs 0.34
   * - shift hold at FF, worst chain
     - +4.6
     - +5.1 over 16 chains of 535 to 536 flops
   * - SLVT share of the cells
     - 13.0%
     - 2.9% (1,585 of 53,857)
   * - utilization at the floorplan / at the end
     - 51.9% / 54.8%
     - 54.1% / 56.7%

Power
-----

Power on the workload fell from 99.2 mW (release 1.3 at 1.0 GHz) to 69.0 mW
at 1.2 GHz. The SRAMs went from 85.0 mW to 51.6 mW: 45 mW are the 3 mW that
the specification states for each, and their views' clock-pin energy, paid
at every clock edge before, is now paid only in the cycles of an access. In
an estimate bank one SRAM of four is read in a cycle. Combinational power
rose from 8.5 to 9.7 mW and sequential from 3.4 to 4.5 mW, with the clock
and the 1,500 registers that the retiming added. Both rest on typical-only
SRAM views and are estimates.

Mutants at a release
--------------------

Sign-off's mutant check passed with the activity runs (29 of 30 and 18 of
20). At a release only the design's own runs count, and a probe with
``--release`` on this RTL gave 23 of 30 against a bar of 26. Six of the
seven survivors change only when a clock gate opens, and no port shows them:
the reset term of four SRAM clock gates inverted (the wrappers of the
estimate and result-queue SRAMs, the profile SRAM, the parameter SRAM and
the register file's read side), the work gate's enable stuck at 1, and
``!core_rst_n`` stuck at 1 in the snapshot request. The seventh is
``fraction_setup``. The locked bench may not look inside the design, and an
SRAM gate's reset term has no register behind it, so no test of the
design's own can catch them. The activity runs catch all six, and ``make
gate-mutants`` now also inverts the SRAM gates' reset terms and sees the
idle run fail. Sign-off's help sets aside a survivor that changes only a
RAM's pins while it is idle; each of these four changes only the macro's
clock pin in cycles where its enable is low, but sign-off kept them.
