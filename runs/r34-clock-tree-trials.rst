r34: clock tree trials for the corner's clk_fab and the clk_core spread
=======================================================================

Run r33 left two clock misses. The corner stopped in its routed clock round
with clk_fab's mean 12.4 ps late at SS, and the strip's clk_core register
spread was 20.9 ps against 20 ps. These trials ran in a worktree from r33's
databases and then from its floorplan, at 7 threads per outline, and read
each step's clock report (placement estimates unless marked). They decided
three changes to the flow, which the release run r35 then ran from scratch.

Where the corner's clk_fab depth came from
------------------------------------------

The tree builder balances every register against the branches behind clock
gates and reaches out to every sink. Four ways of treating the spare gates
were tried on the corner's placed database of r33 (clk_fab, mean rise
arrival at SS, from the tree builder):

.. list-table::
   :header-rows: 1
   :widths: 46 14 12 28

   * - Spare gates and flops while the tree is built
     - clk_fab mean (ps)
     - levels
     - outcome
   * - release 1.5 (r30): spare flops on the tree, no spare gates
     - 177.5
     - 5
     - signed off
   * - r33: spare gates on the tree, flops behind them
     - 185.2
     - 6
     - routed round +12.4 ps, stopped
   * - A: gates off the tree, hung afterwards on the nearest register leaf
     - 167.5
     - 5
     - 23 spare gates on one leaf in the strip, clock slews up to 290 ps at
       the gates (corner), stopped
   * - A': as A, on the nearest net of the free tree at any level, two to
       a net
     - 167.5
     - 5
     - stubs up to 75 um (corner) and 132 um (strip); clk_core's mean 42.7 ps
       later across the step that hangs them (239.0 to 281.7 ps, about 7 ps in
       r33), stopped
   * - B: spare flops on the tree as plain sinks, gates hung on their leaf
     - 205.5
     - 6
     - stopped
   * - C: the second spare flop of an island only within 20 um of a
       register of its clock (from the floorplan)
     - 180.0
     - 6
     - routed round +0.5 ps (below)

Hanging the gates afterwards (A, A') gives the builder the tree it would
build without spares, but the islands sit far from the free tree's nets,
because nearly half of clk_core's registers lie behind the correlator's
upper gate.
Every stub then loads an upper net that all registers share. B shows that
the flops cost as much as the gates. The distance from each spare gate to
the nearest register of its clock, on r33's placed databases, found the one
outlier: every gate lies within 16.4 um of such a register except the reset
controller's clk_fab gate, 69.9 um away in the corner and 137.2 um in the
strip. The reset controller's cluster has a tenth of its registers on
clk_fab, so its island took a clk_fab flop, but those registers sit beside
the fabric logic and the island at the cluster's centre. A spare flop there
would serve no change. With the reach rule (C) that island takes a second
clk_core flop: 100 spare flops on clk_core, 4 on clk_fab, 5 on clk_ring and
1 on clk_smp in both outlines.

A tree that comes out late
--------------------------

The tree builder's result still moves by 5 to 10 ps from one placement to
the next. In trial C the corner's clk_fab stood at its aim at the tree step
with no chain left (-0.9 ps), and read +21.3 ps on the first global route
(r33: +29.5 ps). The strip's clk_core came out of the builder with the upper
gate already at the top and 6 ps later than r33's (+11.4 ps at the tree
step, +31.9 ps on the first global route, against +4.1 and +23.0 ps in r33).
The routed round, which only adds or removes chain stages, would have
stopped on both.

The probe of the strip's tree step showed the port's net as the lever: the
port's BUFx2 driver carries the register tree's BUFx24 root and the SRAM
tree's BUFx24 root, so the roots' inputs see a 61 ps edge and 28 ps of delay
(clk_fab, with a BUFx12f chain stage under its port: 34 ps and 15 ps). So a
late tree with no chain left now sizes its root for the least error. In the
routed rounds of trial C:

.. code-block:: text

   [INFO FLW-0977] clk_core: tree root clkbuf_0_clk_core sized from BUFx16f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL   (strip)
   [INFO FLW-0952] clk_core: 0 insertion delay buffers, mean arrival off its aim by slow +2.7 ps, fast +3.1 ps
   [INFO FLW-0977] clk_fab: tree root clkbuf_0_clk_fab sized from BUFx24_ASAP7_75t_L to BUFx8_ASAP7_75t_SL     (corner)
   [INFO FLW-0952] clk_fab: 0 insertion delay buffers, mean arrival off its aim by slow +0.5 ps, fast +0.6 ps

The clk_core spread
-------------------

On r33's final strip layout (sign-off's extraction, late arrivals at SS) the
clk_core registers run from 252.1 to 272.9 ps. The latest, the Kalman unit's
``slips_q[7]``, stands 4 ps above the next, and the whole branch of the
Kalman context gate lies 5 to 8 ps above the median of 259.8 ps. The routed
round had resized that gate from ICGx2 SLVT to ICGx4 LVT on the placement
estimate and predicted -0.5 ps, and the gate came out 6 ps late on routed
wires. A first attempt moved registers more than 9 ps from the median to a
nearer leaf: on r33's layout it found no leaf to take the late registers,
since their whole branch was late, and in trial C's corner it moved 56
registers onto one leaf, which then came out earliest (232.5 ps). It was
taken out.

The round now trims instead: after routing and extracting its edits, each
gate and tree buffer still beyond 3 ps takes its best size again on the
extracted wires, with no delay buffer. Its effect on the flow's clk_core
spread (mean rise arrival, layout tool's extraction, SS):

.. code-block:: text

                     routed, before the round   after the round   after the trim
   strip, trial C            27.9 ps                13.8 ps           13.5 ps
   corner, trial C           41.4 ps                31.6 ps           20.2 ps

In the corner the trim sized 57 gates and buffers, and clk_core's hold at FF
then failed by 33.6 ps on 696 endpoints, every one an SRAM input (286 from
the descrambler's estimate writes). The trim had moved the registers that
launch into the SRAMs after the SRAM clock pins were set. The round now sets
the SRAM pins again after the trim, on offsets taken afresh, and stops on a
miss as before; that version first ran in the release run r35.

Trial C's strip ran on to its final layout. The own clock-tree check on it,
on sign-off's extraction (the check as of r33, which gives the spread as the
registers' skew):

.. code-block:: text

   PASS clk_core mean insertion  258.1 ps mean at the registers at SS, +3.2 ps from release 1.1's 254.9 (at most 10 apart)
   PASS clk_core skew, registers 14.8 ps from earliest to latest, registers, at SS (at most 80)
   PASS clk_fab mean insertion   272.4 ps mean at the registers at SS, +0.5 ps from release 1.1's 271.9 (at most 10 apart)
   PASS clk_core mean insertion  158.3 ps mean at the registers at FF, +3.3 ps from release 1.1's 155.0 (at most 10 apart)
   PASS clk_fab mean insertion   170.2 ps mean at the registers at FF, +0.2 ps from release 1.1's 170.0 (at most 10 apart)

The strip's clk_core spread at SS fell from 20.9 ps (r33) to 14.8 ps.

Not run or not met
------------------

* Trial C's corner did not reach its final layout with the SRAM pins set
  again after the trim. The release run is the first run of that version.
* Trials A, A' and B stopped at the tree step.
