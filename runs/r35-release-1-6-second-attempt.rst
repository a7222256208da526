r35: release run of release 1.6, second attempt
===============================================

The run took clean clones of commit 57ff037 (run r34's three clock tree
changes on top of r33's design) with an empty HOME, each beside the locked
copy of the limits, at 7 threads: ``make signoff SIGNOFF_ARGS=--record`` in
the strip's clone and ``make signoff-corner SIGNOFF_ARGS=--record`` in the
corner's, side by side. Both outlines are now signed off at both clock sets.
The run's later steps did not all run, because memory ran out (below).

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Step
     - Time
     - Verdict
   * - ``make signoff-corner SIGNOFF_ARGS=--record``
     - 113 min
     - SIGNOFF PASS moonbow_slr-corner and moonbow_slr-corner-1g, 28
       passed each (``lock`` 3 of 3 and 2 of 2); own checks 7 of 7; corner
       footprint equal to its script's; EQUIVALENT
   * - ``make signoff SIGNOFF_ARGS=--record`` (strip)
     - 107 min
     - the layout, own checks 7 of 7, the routed bad cases (all four fail
       as they must), the footprint check (equal) and the final
       equivalence (EQUIVALENT) passed; both sign-off runs were stopped by
       the kernel's out-of-memory killer after ``frozen`` and ``crossings``
   * - both strip configurations again, side by side, on the same layout
     - 57 min
     - SIGNOFF PASS moonbow_slr and moonbow_slr-1g, 29 passed each
       (``lock`` 3 of 3 and 2 of 2, ``frozen`` 0 changes in ports, pins,
       pin order and outline against release 1.3's footprint)
   * - ``make idle-power-corner`` (both outlines' idle power)
     - 28 min (a first start was stopped to keep memory for the strip's
       sign-off)
     - IDLE POWER COMPARED
   * - both hand-offs, side by side after the sign-off runs
     - 42 min each
     - corner: 8 passed, 0 failed, HANDOFF PASSED, compared with both
       corner reports without a path given; strip: 7 passed, 1 failed,
       HANDOFF FAILED on the stand-alone SDC's read-back (below)
   * - ``.ci/run`` in a third clone, started again beside the hand-offs
     - 41 min
     - 15 passed, 0 failed, exit 0
   * - the four configurations with ``--release``, ``make idle-power``
       (strip against release 1.3)
     - stopped or not started
     - not run in r35 (below)

Memory
------

The strip's two sign-off runs were killed at 18:43, when the corner had
finished its own two and its ``--release`` pair had started: four sign-off
runs at once, each with a 7 GB controller and six timers of 1.5 GB in its
timing step, need more than the machine's 47 GB. The kernel log reads
``Out of memory: Killed process 30598 (python3) ... anon-rss:6987960kB``.
The strip's layout and every step after the sign-off runs were complete,
so only its two sign-off runs were started again, alone. The ``--release``
runs were stopped and are left for a run that keeps at most two sign-off
runs at a time; the idle-power comparison ran after the strip's sign-off,
and ``.ci/run`` was started again beside the hand-offs.

Clock trees
-----------

Own clock-tree check on each final layout, on sign-off's extraction, late
arrivals with the derate:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - strip (aim)
     - strip r33
     - corner (aim)
     - corner r33
   * - clk_core mean at SS / FF (ps)
     - 252.0 / 156.3 (254.9 / 155.0)
     - 259.9 / 161.7
     - 246.7 / 153.7 (247.5 / 153.6)
     - not reached
   * - clk_fab mean at SS / FF (ps)
     - 272.3 / 169.6 (271.9 / 170.0)
     - 271.5 / -
     - 190.1 / 119.0 (194.7 / 120.3)
     - +12.4 ps at SS, stopped
   * - clk_core register spread at SS (ps, at most 20)
     - 14.5
     - 20.9
     - 17.2
     - not reached
   * - latest sink clk_core / clk_fab at SS (ps, at most 350)
     - 260.4 / 279.8
     -
     - 254.9 / 194.6
     -

Every mean lies within 4.6 ps of its aim. The routed round's root sizing
did not act in either outline (both trees came out at or before their aims
there), but the tree step and the first global route sized the roots: the
strip's clk_core root from BUFx24 to BUFx16f SLVT at the tree step, the
corner's clk_fab root from BUFx24 to BUFx12f SLVT on the first global route.
The trim after the routed round sized 68 gates and buffers in the strip and
47 in the corner, and took the flow's clk_core spread from 17.0 to 13.7 ps
(strip) and from 22.5 to 17.3 ps (corner); the SRAM clock pins were then set
again and every one met its aim.

Sign-off
--------

Corner, at 0.832 ns unless marked:

.. code-block:: text

   SIGNOFF PASS moonbow_slr-corner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS moonbow_slr-corner-1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.036262 ns, u_correlator.g_lane[5].u_lane.cos_negative -> u_correlator.g_lane[5].u_lane.acc_q_sum[12]   (1.0 ns: 0.204 ns)
   hold/func/FF   0.00525 ns, u_kalman_unwrap.rate_q[11] -> u_kalman_unwrap.operand_q[24] (scan input)
   hold/shift/FF  0.00525 ns, the same path
   drop/VDD 1.1284 %, drop/VSS 1.3904 % at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   total 68.75 mW on the run test=workload, mode func, corner TT (macro 51.57)

Strip:

.. code-block:: text

   SIGNOFF PASS moonbow_slr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS moonbow_slr-1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS  0.02678 ns, u_kalman_unwrap.reseed_q -> u_peer_context.u_state_ram_0.u_macro/wd_in[190]   (1.0 ns: 0.195 ns)
   hold/func/FF   0.00522 ns, u_first_path.read_tag_q[6][2] -> u_first_path.read_left_q[5] (scan input)
   hold/shift/FF  0.00522 ns, the same path
   drop/VDD 1.1244 %, drop/VSS 1.3853 % at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   total 69.23 mW on the run test=workload, mode func, corner TT (macro 51.56)

Worst paths and what limits them (sign-off's worst of each mode and corner;
the worst of the other clocks from the flow's final report on its own
extraction, corner):

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Path
     - Slack (ps)
     - Start, end and limit
   * - setup, clk_core, SS
     - corner +36.3, strip +26.8
     - corner: a lane's cosine sign ``cos_negative`` to its accumulator
       ``acc_q_sum[12]``, the lane's complex multiply and carry-save
       accumulate in one 0.832 ns cycle (cells, as in releases 1.4 and 1.5);
       strip: the Kalman unit's ``reseed_q`` to a write-data pin of peer
       state SRAM 0, the SRAM's setup in its typical-only view with the 10%
       derate (an estimate)
   * - setup, clk_fab, SS
     - corner +104.7 (flow's)
     - ``fab_res_tready`` to the result queue's ``stored_q[7]``: the port's
       input budget of 1.0 ns of 1.664 ns
   * - setup, clk_smp, SS
     - corner +3,613.7 (flow's)
     - the reset synchronizer's last stage to a scan lockup latch on the
       latch's half period; none
   * - setup, clk_ring, SS
     - corner +4,241.7 (flow's)
     - ``ring_in_addr[5]`` to ``ring_out_data[27]`` under the 4.5 ns port
       budget and 300 ps of uncertainty; none
   * - hold, func, FF
     - corner +5.3, strip +5.2
     - a scan hop to a scan input (corner: ``rate_q[11]`` to
       ``operand_q[24]`` in the Kalman unit; strip: ``read_tag_q[6][2]`` to
       ``read_left_q[5]`` in the detector): the flow's hold margin of 5 ps
   * - hold, shift, FF
     - corner +5.3, strip +5.2
     - the same scan hop; the chains' worst is +5.3 ps (corner) and +5.2 ps
       (strip) over 16 chains

Own checks (7 of 7 in both outlines): hold buffers 4.74% of the cell area
in the corner (clk_core 2.94%, SRAM inputs on clk_core 0.39%) and 4.89% in
the strip (clk_core 2.79%, SRAM inputs on clk_core 0.54%), under 10% per
clock; SLVT 1.7% (corner) and 4.1% (strip) of the standard cells without
spares; chains of 535 to 536 flops in both; starting utilization 53.4% and
54.0%.

Power
-----

Power at TT and 0.832 ns against each outline's last release (strip: r24,
corner: r30), on the same runs, the total less all SRAM power. Idle is the
extra bench's idle interval of 12.5 us (``make idle-power-corner``, which
runs both outlines' final layouts); the workload is sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 13 13

   * - Figure (mW)
     - strip r24
     - strip r35
     - corner r30
     - corner r35
     - Target
   * - idle logic power
     - 2.548
     - 1.768
     - 2.471
     - 1.664
     - 1.27 / 1.23
   * - idle clock network
     - 1.811
     - 1.305
     - 1.714
     - 1.220
     -
   * - idle registers
     - 0.667
     - 0.355
     - 0.672
     - 0.353
     -
   * - idle combinational
     - 0.070
     - 0.108
     - 0.084
     - 0.091
     -
   * - workload logic power
     - 17.43
     - 17.66
     - 17.39
     - 17.18
     - about 16.5
   * - workload total (macro)
     - 69.00 (51.6)
     - 69.23 (51.56)
     - 68.96
     - 68.75 (51.57)
     -

Idle logic power falls by 31% in the strip and 33% in the corner, from the
correlator's branch and its registers behind the upper gate, and misses
half in both. The workload logic power moves by +1.3% (strip) and -1.2%
(corner) against the 5% asked: the correlator's gate is open about 90% of
the workload, and the rest of the tree runs as before. Both power targets
stay missed in both outlines after the three attempts of run r32. The SRAM
figures rest on typical-only views, so every total is an estimate.

SLVT and hold buffers by stage (V3)
-----------------------------------

``make stage-counts`` on both clones; SLVT of the standard cells without
spares, taps and fillers, and the hold buffers whose output reaches an SRAM
pin through buffers alone:

.. code-block:: text

   stage        strip SLVT  corner SLVT   strip SRAM-input hold  corner SRAM-input hold
   3_place        4.77%       4.80%             -                      -
   4_cts          4.72%       2.09%           0.99%                  0.62%
   5_1_grt        4.12%       1.70%           1.01%                  0.68%
   5_route        4.12%       1.70%           1.01%                  0.68%
   5_4_clock      4.15%       1.76%           1.01%                  0.68%
   6_final        4.13%       1.75%           1.01%                  0.68%

Both outlines leave placement at the same share, 4.8%, and the tree step
sets the rest: in the corner the tree step leaves 2.09% where the strip
keeps 4.72%, and the later stages move the share by less than a point. Run
r33 showed the difference at the same stage, smaller (corner 4.46%, strip
4.86%). So the share is decided at the tree step, where the clock tree and
its first repair come in, not by the outline's placement or the ECO rounds,
and it stays far below 35%. The
SRAM-input hold buffers are also placed at the tree step and hardly move
after it, 0.68% in the corner against 1.01% in the strip. The corner's
SRAM clock pins lead their launching registers' mean by 23 to 36 ps on
clk_core at SS (own check); why the strip's SRAM inputs take more was not
traced further in this run. This structural count differs from the
own check's attribution by endpoint (SRAM inputs on clk_core 0.39% in the
corner, 0.54% in the strip).

The strip's hand-off
--------------------

The strip's stand-alone SDC, read back on the hand-off netlist and SPEF,
gives every port group's slack 2.0 to 2.4 ps away from the project's SDC in
three of its eight mode and corner sessions, against a tolerance of 2 ps:

.. code-block:: text

   func fast:   FAIL port slack re in setup   hand-off 4341.02 ps, the project's SDC 4339.0 ps (within 2 ps)
   shift slow:  FAIL worst hold               11.03 ps, the project's SDC 8.64 ps
                FAIL port slack fab in hold   hand-off 37.33 ps, the project's SDC 34.94 ps (within 2 ps)
   shift fast:  FAIL port slack re in setup   hand-off 4892.95 ps, the project's SDC 4895.38 ps (within 2 ps)

Every port of a session moves by the same amount, so the stand-alone SDC's
reference arrival, which it writes into its port delays, stands about 2.4 ps
from the project's reference on this layout. The cause within the hand-off's
SDC writer was not found in this run. The corner's hand-off passed with the
same scripts. The other seven steps of the strip's hand-off passed.

Not run or not met
------------------

* The four configurations with ``--release`` and the strip's ``make
  idle-power`` against release 1.3: stopped or not started after the
  out-of-memory stop above. Run r33 saw
  the strip's two ``--release`` runs fail on mutants alone (the ``tool:``
  row); that was not repeated on these layouts.
* Both power targets, idle and workload, in both outlines (above).
* The strip's hand-off: the stand-alone SDC's read-back misses its 2 ps
  tolerance by up to 0.4 ps (above).
* The release note's 1.6 section and the "Release 1.6" commit wait for the
  ``--release`` runs.
