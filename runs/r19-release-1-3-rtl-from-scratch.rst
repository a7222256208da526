r19: the tree's flow on release 1.3's RTL, from scratch
=======================================================

Release 1.3 is released as a metal-only change, so no layout of its function
exists from the flow itself. To show that the next full-layer release can
start from the new RTL, the tree's flow ran once from scratch at the
footprint on the patched copy (``make release-1.3-scratch``: the patches of
``eco/`` applied to a copy of the tree in ``build/release_1_3``, then ``make
eco`` there, 6 threads). The run is neither signed off nor released. Sign-off
ran its slack, clocks and electrical checks on it (all passed), and the own
checks ran in full (all passed; the utilization check read release 1.2's
floorplan, see below).

The flow needed no change. Synthesis gave 40,791 cells against release 1.2's
40,109 (the saturation and snapshot logic), the floorplan's utilization came
out at 52.1% of the footprint's core, inside its window of 50% to 54%, and
the layout reached GDS in 7 min 50 s from the floorplan. The chain-end rule
moved the ends of three chains, and 23 lockup latches were needed (28 in
release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (run r17)
     - Release 1.3 RTL (this run)
   * - setup WNS, func SS / TT / FF (ps)
     - +28.3 / +290.6 / +378.2
     - +40.0 / +304.1 / +371.7
   * - hold WNS, func SS / TT / FF (ps)
     - +14.8 / +11.5 / +6.0
     - +21.0 / +10.1 / +5.4
   * - setup WNS, shift SS (ps)
     - +4,199
     - +4,195
   * - hold WNS, shift SS / TT / FF (ps)
     - +9.7 / +8.2 / +5.1
     - +17.0 / +10.1 / +5.4
   * - clk_core mean insertion, SS / FF (ps; release 1.1's 254.9 / 155.0)
     - 256.7 / 158.2
     - 258.7 / 162.6
   * - clk_fab mean insertion, SS / FF (ps; release 1.1's 271.9 / 170.0)
     - 271.7 / 169.8
     - 272.6 / 168.4
   * - clk_core skew over all sinks, SS / FF (ps)
     - 73.4 / 50.7
     - 58.8 / 44.7
   * - clk_core registers / SRAM pins at SS (ps)
     - 53.9 / 18.1
     - 41.0 / 16.5
   * - clk_fab skew over all sinks, SS / FF (ps)
     - 50.8 / 33.8
     - 41.7 / 24.9
   * - latest sink, clk_core / clk_fab at SS (ps)
     - 286.1 / 282.9
     - 277.5 / 277.6
   * - clk_smp and clk_ring mean at SS (ps)
     - 141.4 and 219.5
     - 139.0 and 212.6
   * - hold buffers per clock (% of cell area without spares): clk_core,
       its SRAM inputs, clk_fab, its SRAM inputs, clk_ring, clk_smp SRAM
       inputs
     - 3.31, 0.81, 0.53, 0.32, 0.62, 0.34
     - 3.46, 0.75, 0.50, 0.32, 0.55, 0.32
   * - hold buffers, total
     - 5.94% (5.85% with spares)
     - 5.90% (5.81% with spares)
   * - clock slew at TT, worst clock pin (ps)
     - 47.6
     - 47.0
   * - shift hold per chain at FF, worst (ps)
     - +6.0
     - +5.4
   * - SLVT share, without spares
     - 13.0%
     - 11.8%
   * - placed cells (867 of them spares), cell area without spares
     - 49,661, 7,152 um2
     - 50,432, 7,233 um2

Every figure that these checks judge meets its target. clk_core's mean
insertion at FF lies 7.6 ps after release 1.1's, within the 10 ps that the
specification allows but closer to it than release 1.2's 3.2 ps; a full-layer
release from this RTL would hold it with the clock round as it stands. What
was not run on this layout: the rest of sign-off (bench, equivalence,
crossings, power, IR, DRC and the rest), the hand-off and the frozen
footprint check. The utilization figure is the flow's own (FLW-0914), since
the own utilization check reads the tree's floorplan.
