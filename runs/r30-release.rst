r30: release run of release 1.5
================================

The release run took three clean clones of commit 2783191 with an empty
HOME, at 8 threads: one for ``.ci/run``, one for ``make signoff`` (the strip)
and one for ``make signoff-corner SIGNOFF_ARGS=--record`` (the corner), which
started once the strip's sign-off runs were under way, so that no more than
two sign-off runs overlapped. The corner's two configurations then ran with
``--release``, and both hand-offs ran. The corner's final DEF (sha256
``c6b41a10...``) equals the one built from the same commit in a scratch
folder for run r29, and the strip's (``5020a884...``) equals release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Step
     - Time
     - Verdict
   * - ``.ci/run``
     - 40 min 54 s (under the run's load)
     - 13 passed, 0 failed
   * - ``make signoff`` (strip)
     - 72 min 39 s
     - SIGNOFF PASS moonbow_slr, 29 passed; SIGNOFF PASS moonbow_slr-1g, 29
       passed; own checks 7 of 7; routed bad cases fail as they must;
       footprint equal; EQUIVALENT
   * - ``make signoff-corner SIGNOFF_ARGS=--record``
     - 98 min 19 s
     - SIGNOFF PASS moonbow_slr-corner, 28 passed; SIGNOFF PASS
       moonbow_slr-corner-1g, 28 passed; own checks 7 of 7; corner footprint
       equal to its script's; EQUIVALENT
   * - corner configurations with ``--release``, side by side
     - 56 min 43 s and 54 min 35 s (under load)
     - SIGNOFF FAIL in both, 28 passed, failed: mutants alone (23 of 30,
       bar 26; the ``tool:`` row)
   * - ``make handoff`` (strip)
     - 39 min 43 s (under load)
     - 8 passed, 0 failed, HANDOFF PASSED
   * - ``make OUTLINE=corner handoff``
     - 41 min 9 s (under load)
     - 8 passed, 0 failed, HANDOFF PASSED; LEF pins (611) and pin order equal
       to ``flow/footprint_corner.def``

Sign-off's ``lock`` item compares the limits with the locked copy that lies
beside the project's folder. The strip's clone had none beside it, so
``lock`` was not applicable in its two runs; ``signoff run ... --only lock``
in the same clone with the copy in place then passed (3 of 3 and 2 of 2).
The corner's runs compared it and passed. ``record`` was not applicable in
the corner's runs because ``--record`` wrote their rows of
``runs/signoff.csv``. The strip's hand-off first stopped at once on a wrong
path to the strip's report (``build/signoff/report.json``; sign-off writes it
under ``build/signoff/moonbow_slr``) and passed when run again with the right
one.

The corner's sign-off
---------------------

.. code-block:: text

   SIGNOFF PASS moonbow_slr-corner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS moonbow_slr-corner-1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.049678 ns, u_correlator.g_lane[2].u_lane.sin_word[7] -> u_correlator.g_lane[2].u_lane.acc_q_sum[7]   (0.832 ns)
   setup/func/SS  0.21768 ns, the same path                                                                           (1.0 ns)
   hold/func/FF   0.005059 ns, u_correlator.report_tx_time_q[0] -> u_correlator.prof_tx_time[3] (scan input)
   hold/shift/FF  0.005059 ns, the same path
   drop/VDD 1.1269 %, drop/VSS 1.3893 % at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   total 68.96 mW on the run test=workload, mode func, corner TT

Worst paths, with what limits each. Sign-off gives the worst path of each
mode and corner; the worst of each clock at SS is the flow's final report on
its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Path
     - Slack (ps)
     - Start, end and limit
   * - setup, clk_core, SS
     - +49.7 (sign-off), +40.3 (flow's)
     - lane 2's sine table word ``sin_word[7]`` to its accumulator
       ``acc_q_sum[7]``: the lane's complex multiply and carry-save
       accumulate in one 0.832 ns cycle; cells
   * - setup, clk_fab, SS
     - +52.5 (flow's); +210.6 at TT (sign-off)
     - ``fab_res_tready`` to the result queue's ``stored_q[8]``: the port
       budget of 1.0 ns of 1.664 ns
   * - setup, clk_smp, SS
     - +661.2 (flow's)
     - the FIFO's synchronizers, under 250 ps of uncertainty; none
   * - setup, clk_ring, SS
     - +661.7 (flow's)
     - the ring's registers, under 300 ps of uncertainty and the 4.5 ns
       port budget; none
   * - hold, func, FF
     - +5.1
     - ``report_tx_time_q[0]`` to ``prof_tx_time[3]``'s scan input, a scan
       hop: the flow's hold margin of 5 ps
   * - hold, shift, FF
     - +5.1
     - the same scan hop; the chains' worst is +5.1 ps over 16 chains

The own checks passed, 7 of 7:

.. code-block:: text

   PASS clk_core register spread 13.8 ps from the earliest to the latest register at SS (at most 20)
   PASS clk_core skew, all       41.7 ps from earliest to latest, all sinks, at SS (at most 80)
   PASS clk_fab skew, all        44.0 ps from earliest to latest, all sinks, at SS (at most 80)
   clk_core  SRAM pins' lead on the registers' mean: 34.7 ps on average, 32.5 to 35.7 ps     (SS)
   clk_core  SRAM pins' lead on the registers' mean: 26.3 ps on average, 20.5 to 31.5 ps     (FF)
   PASS hold-buffer area         352.73 um2 of 7886.53 um2 standard-cell area without spares (4.47%, budget under 10%; 4.41% with spares)
   PASS SLVT share               2836 of 53228 standard cells without spares (5.3%, at most 35%)
   PASS shift hold               worst 5.1 ps over 16 chains, 0 chain endpoints failing

Hold buffers by group, of the standard-cell area without spares: clk_core
2.63%, its SRAM inputs 0.40% (459 buffers); clk_fab 0.28%, its SRAM inputs
0.11% (133), its output ports 0.04%; clk_ring 0.78%; clk_smp's SRAM inputs
0.24% (236). No SRAM pin stood on its fastest branch, so the lead floor cost
nothing on the SRAM-input lines.

Against release 1.4's layout
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Strip (r24; the same DEF in r30)
     - Corner (r30)
   * - die, utilization at the floorplan
     - 392.85 x 90.72 um, 54.1%
     - 266.76 x 133.38 um, 53.4%
   * - setup SS at 0.832 / 1.0 ns (ps)
     - +38.6 / +206.6
     - +49.7 / +217.7
   * - setup TT / FF at 0.832 ns (ps)
     - +214.8 / +290.1
     - +210.6 / +290.4
   * - hold func / shift at FF (ps)
     - +5.0 / +5.0
     - +5.1 / +5.1
   * - clk_core register spread SS / FF (ps)
     - 12.9 / 18.5
     - 13.8 / 15.9
   * - clk_core / clk_fab mean insertion SS (ps)
     - 258.2 / 270.7
     - 247.5 / 194.7
   * - clk_core / clk_fab skew, all sinks SS (ps)
     - 43.9 / 39.1
     - 41.7 / 44.0
   * - hold buffers; SRAM inputs on clk_core; SLVT
     - 5.40%; 0.88%; 2.9%
     - 4.47%; 0.40%; 5.3%
   * - static IR VDD / VSS
     - 1.13% / 1.39%
     - 1.13% / 1.39%
   * - workload power at TT, 0.832 / 1.0 ns (mW)
     - 69.0 / 65.7
     - 69.0 / 65.6
   * - idle power at TT, 0.832 ns (mW)
     - 49.81
     - 49.74
   * - cell area, routed wire length
     - 8,074 um2, 436,471 um
     - 8,006 um2, 419,100 um
   * - placed instances with taps and macros
     - 59,855
     - 59,543

clk_fab's tree is 76 ps shorter at SS than in the strip: its registers sit
under the north row near the clock pins, and the corner has no chain to
hold it on release 1.1's figure. clk_core's is 10.7 ps shorter. The SRAM
inputs take 0.40% of the cell area in hold buffers on clk_core, against
0.88% in the strip and 0.43% in r27's corner layout; we did not break that
difference down by SRAM. SLVT is 5.3% of the cells against r27's 3.0%, well
within the 35% limit; the repair rounds of this placement chose more SLVT
cells, which was not traced further. The IR drop is the same to 0.01%,
because its worst point is the register file's supply pins, whose place
relative to the grid and the nearest bumps is the same in both outlines.

Idle power (``make idle-power-corner``, 13 min 22 s, both layouts at
0.832 ns on the extra bench's idle interval of 12.5 us at TT):

.. code-block:: text

   idle interval                       strip       corner     change
   total                              49.812       49.735     -0.078 mW
   clock network                       1.811        1.714     -0.097 mW
   registers                           0.667        0.672     +0.005 mW
   combinational                       0.070        0.084     +0.014 mW
   SRAMs (views and stated)           47.264       47.264     +0.000 mW
   leakage                             2.043        2.056     +0.013 mW
   total less all SRAM power           2.548        2.471     -0.078 mW

The clock network draws 0.097 mW less while idle. The clk_fab tree is 76 ps
shorter at SS, with its registers near the clock pins, which fits that; the
split between the four clocks was not measured. The
leakage is 0.013 mW higher, in line with the larger SLVT share (5.3%
against 2.9%). The registers and the combinational logic differ by 5 and
14 uW, with the same RTL and bench: the corner's netlist has other repair
buffers and sizes, which were not traced cell by cell. The SRAMs are the
same views at the same activity.

Not run: ``make model`` (no protocol model in this design), and the
metal-only ECO targets of earlier releases, which this release does not
use.
