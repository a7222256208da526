r07: first whole sign-off, and the grid's vias above M6
=======================================================

``make signoff`` rebuilt r06 from a clean flow folder (synthesis to the
ECO's GDS in 2 min 40 s) and ran the whole sign-off in 23 min on the
machine's cores. Of 29 checks 26 passed and three failed:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  drc          3 of 5 items passed
        fail rule/M7.W.2: 122 of 'Max. horizontal width of M7 : 640nm' at (52.83, 78.27) ...
        fail rule/V6.S.1-2-3: 1344 of 'Min. spacing between V6 : 45nm' at (52.99, 78.16) ...
  FAIL  gatesim      22 of 24 items passed
        fail synth/test=reset_smp: ... BENCH FAIL OCC_NO_DESC reads 1, expected 0, after: [21655 ns]
        fail final/test=reset_smp: ... the same
  ERROR record       runs/signoff.csv has no row for moonbow_slr

  figures: setup_slack_ns=0.043344 hold_slack_ns=0.00454 power_mw=99.088 ir_drop_pct=1.68
           clock_slew_ps=43.0 port_skew_ns=0.0561 cell_area_um2=7111 utilisation_pct=54.3

Both drc rules sit in the power grid. M6 reached the M9 straps by via stacks
through M7 and M8, and a stack left an M7 pad as wide as the M9 strap
(1.6 um, where M7 may be 0.64 um wide), with pdngen's V6 arrays closer than
45 nm between 32 nm cuts. The grid now has M7 straps of 0.544 um under the M9
straps, joined to M6 and to M8 with a cut pitch of 0.078 um, and M8 to M9
with 0.114 um. The reset_smp failure is the same on the synthesized netlist,
so it lies in the design or its bench, not in the layout. The record row is
written by a run with ``--record``, once the run passes.

With the new grid the placement moved a little, and routing and timing
changed with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - sign-off drc
     - 1,466 markers in 2 rules
     - pass (80 of 400 windows)
   * - sign-off slack, electrical
     - pass
     - pass
   * - global-route overflow at the end
     - 3 edges, free tracks
     - 0
   * - setup WNS clk_core, hold WNS (flow, extracted)
     - +33.7, +5.5 ps
     - +11.3, +6.1 ps
   * - clk_core, clk_fab mean at SS
     - 220.9, 248.6 ps
     - 213.6, 222.6 ps
   * - clk_core skew, insertion (SS)
     - 41.7, 246.2 ps
     - 32.2, 229.7 ps
   * - hold buffers, all clocks
     - 4,510, 298.8 um2
     - 4,960, 320.0 um2 (4.5%)
   * - of which on SRAM inputs
     - 554, 39.8 um2
     - 513, 36.4 um2
   * - logic cells, SLVT share
     - 47,973, 11.2%
     - 48,251, 8.8%

Most SRAM clocks stand 35 to 52 ps ahead of their launching registers at SS
(21 to 37 ps at FF). Two did not get there: the first estimate SRAM
(9.7 ps) and the RE FIFO's write clock (2.4 ps), whose six timed tries found
no nearer net with an earlier arrival. Their inputs got hold buffers instead.
