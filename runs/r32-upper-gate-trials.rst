r32: upper gates in the clock tree, placed trials
=================================================

The six upper gates of release 1.6 (specification, "Upper clock gates") and
the spare clock gates were judged at the clock-tree step of both outlines,
from the same synthesis and placement in each outline, at 4 threads. Each
trial changed one thing in how the upper gates enter the tree. The figures
are the flow's own at the tree step, on placement estimates at SS and FF:
the mean late arrival of clk_core's registers against its aim (release 1.1's
254.9 / 155.0 ps in the strip, release 1.5's 247.5 / 153.6 ps in the corner),
and the idle logic power at TT from ``make power-estimate`` on the tree's
database. At the same step release 1.5's trees read +1.9 / +5.3 ps (strip)
and +1.0 / +0.3 ps (corner) against these aims, and 2.614 mW (strip) and
2.493 mW (corner) of idle logic power. The tree step reads the idle power
0.9% (corner) to 2.6% (strip) above sign-off's figure of the final layout
(estimate checked against release 1.5's layouts, where it gives sign-off's
idle figures within 0.001 mW on sign-off's parasitics). The SRAM power rests
on typical-only views and is an estimate.

.. list-table:: Trials at the tree step, clk_core mean off its aim (SS / FF, ps) and idle logic power (mW)
   :header-rows: 1
   :widths: 8 44 16 16 8 8

   * - Trial
     - Upper gates and how they enter the tree
     - Strip
     - Corner
     - Strip mW
     - Corner mW
   * - T1
     - correlator only, at the centre of the registers, where the tree
       builder hangs it
     - +19.1 / +13.7
     - +24.8 / +15.1
     -
     -
   * - T2
     - correlator only, its clock pin then moved up to the root buffer
     - +4.1 / +5.0
     - +7.5 / +4.9
     - 1.774
     - 1.868
   * - T3
     - all six, moved up to the root buffer
     - +17.1 / +16.3
     - +34.4 / +34.1
     - 1.704
     - 1.432
   * - T3b
     - as T3, each gate taking over the loads of its tree's root buffer
     - +16.9 / +17.0
     - +34.4 / +34.1
     -
     -
   * - T4a
     - as T3, on the port's own net ahead of the root buffer
     - tree 100 ps later, stopped
     - tree 100 ps later, stopped
     -
     -
   * - T4b
     - as T3, the free part of the tree built again without the upper
       gates
     - +27.3 / +29.0
     - not finished
     -
     -
   * - T4c
     - as T4b, and each upper gate's tree built again on its own first
     - correlator's branch +18 late on the mean, stopped
     - first-path detector's +13 late, stopped
     -
     -
   * - T5
     - four gates (correlator, descrambler, Kalman unit, context unit),
       moved up as in T3; the first-path detector's and the result queue's
       gates taken out of a copy of the RTL
     - +18.5 / +15.5
     - not finished
     -
     -
   * - T6
     - all six, off the tree while it is built, then hung on the root
       buffer's output and each gate's tree built on its own
     - free part 197 ps, gated branches up to 385 ps (rise, SS), stopped
     - free part 209 ps, gated branches up to 345 ps, stopped
     -
     -

In T1 the tree builder hung the correlator's gate like any sink, below a
BUFx16f that drove it alone, and then made every other branch wait for the
gate's deeper branch (clk_core's register tree ran 25 ps later than release
1.5's on the first global route, and clk_fab's 16 ps later in the corner).
Moving the gate's clock pin up to the output of the tree builder's root
buffer (T2) takes that stage out, and the means come back within 10 ps of
their aims in both outlines. With all six gates (T3) the tree builder pads
the free branches and the other gates' branches to the deepest of them, and
moving the gates up afterwards cannot take that padding out: the gates then
sit early and the balancing delays them back to the padded mean. The idle
estimate falls to 1.70 mW (strip) and 1.43 mW (corner), but 178 and 160
buffers of the tree above the gates still run free, most of them padding.
Neither an upper gate taking over its root buffer's loads (T3b) nor the gates
on the port's own net (T4a, where the port's driver then drives the long
wires to the gates) helps, and building the free part again (T4b) leaves the
correlator's branch, itself padded, as the latest at +20 ps. Building each
gate's tree again on its own (T4c) does not take that out either. With four
gates (T5) the strip's mean still misses by 18.5 ps, so the miss is not the
first-path detector's or the result queue's alone. Built without the upper
gates, the free part of the tree is fast (197 ps in the strip, against
237 ps for release 1.5's whole tree at this step), but trees built on their
own below the gates (T6) come out far deeper than in the joint build, up to
385 ps.

The correlator's upper gate thus meets the insertion aims in both outlines
and stops 0.84 mW (strip) and 0.63 mW (corner) of idle power at this step.
With all six gates the idle estimate comes nearest the targets (1.27 and
1.23 mW), but the means miss their aims by 17 to 34 ps, and the later steps
do not bring them within 10 ps (routed, +13.2 and +33.4 ps, below): the
routed clock round can only add insertion delay. The tree-step trials were
not routed; T3 was then taken through routing as below.

Six gates routed and measured (T3R)
-----------------------------------

To measure the power of a routed layout, T3 was taken through routing and the
flow's rounds in both outlines, with the insertion tolerance of the routed
clock round raised to 40 ps for this trial only, so that the round goes on
past the miss. The round first stopped on an empty arrival: behind their
closed spare gates the spare flops are not clocked in functional mode, and
the tree library now leaves unused spare flops out of the balanced units.
Sign-off's power check then ran on each final layout (the idle run with the
idle configuration, the workload with the outline's own configuration), at
TT and 0.832 ns, and ``make clock-power`` split the figures. None of these
layouts was signed off.

.. list-table:: Routed six-gate trial against release 1.5 (logic power: total less all SRAM power, mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Strip r24
     - Strip T3R
     - Corner r30
     - Corner T3R
   * - idle logic power (target 1.27 / 1.23)
     - 2.548
     - 1.572
     - 2.471
     - 1.431
   * - workload logic power (target about 16.5)
     - 17.43
     - 17.84
     - 17.39
     - 17.46
   * - clk_core mean off its aim, routed round (SS / FF, ps)
     - +3.3 / +6.1
     - +13.2 / +14.2
     - 0 (its own aim)
     - +33.4 / +33.6
   * - clk_fab mean off its aim
     - -2.5 / -3.2
     - -0.7 / +0.5
     - 0
     - +37.7 / +29.1
   * - clk_core register spread at SS, routed round (ps)
     - 12.9
     - 19.5
     - 13.8
     - 17.4
   * - worst setup / hold, flow's own timing after the rounds (ps)
     - +38.6 / +5.0 (sign-off)
     - +25.6 / +6.5
     - +49.7 / +5.1 (sign-off)
     - +51.8 / +5.8

Idle power falls by 38% (strip) and 42% (corner), short of half. What is
left, in the strip's idle run:

.. code-block:: text

   shared tree above the gates     0.42 mW
   tree serving the spare gates    0.26 mW   (31 buffers to the 64 spare gates, spread over every island)
   SRAM trees                      0.26 mW
   RE FIFO, reset synchronizers,
   ring node, lockups              0.27 mW   (free registers and the tree to them)
   free registers elsewhere, gates,
   leakage                         0.36 mW

The spare gates cost more than the spare flops did: once the working
registers beside an island sit behind upper gates, the free tree runs 31
buffers to the islands alone. The workload gets worse, not better. The
correlator's upper gate is open 90% of the workload, and the tree as built
has 609 buffers against release 1.5's 466 (the padding of T3 and the deeper
gated branches), so the tree below the gates draws 2.18 mW against 1.09 mW
and the tree as a whole 0.6 mW more. Registers draw 0.3 mW less.

``make clock-power`` on these runs fails its own check: its clock class sums
read 0.031 mW (strip) and 0.029 mW (corner) more than sign-off's clock group,
and its combinational sums as much less. Sign-off counts some cells of the
new clock network, most likely the spare gates with their constant enable,
in its combinational group. The split above is given with that difference;
the mapping is not yet found.

Where the six-gate tree loses its picoseconds
---------------------------------------------

To find the cause, the tree step of T3 was repeated on the strip's placement
with a probe script at 4 threads, which reports the mean late arrival at SS
of each unit's registers against clk_core's aim and the stages above its
latest register. The tree builder's own tree already stands +22 ps off the
aim on the mean (release 1.5's stood at +2), and every unit lies within
+20 to +30 ps: the builder balances the free registers against the deepest
gated branches, and the gated branches against each other. A correlator
register under a lane gate has seven stages (root buffer, upper gate, the
gate's own root buffer, two buffers, lane gate, the lane gate's root buffer
and a leaf buffer), against six in release 1.5's tree.

.. list-table:: Probe of the six-gate tree, strip, mean late arrival at SS off clk_core's aim (ps)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Step
     - correlator
     - descrambler
     - first-path
     - Kalman
     - free units
   * - tree builder (T3)
     - +22.1
     - +22.5
     - +19.9
     - +23.7
     - +24 to +30
   * - gates moved up to the root buffer (T3)
     - +23.0
     - +26.1
     - +9.8
     - -6.0
     - +34 to +43
   * - and the root buffer below each upper gate taken out
     - +12.1
     - +15.0
     - +9.8
     - -4.6
     - +34 to +43
   * - and the free part built again, gates on its root
     - +34.9
     - +27.9
     - +28.0
     - +16.6
     - -25 to -31
   * - and the gates on a driver of their own at the port
     - +21.0
     - +21.3
     - +12.6
     - -2.4
     - -34 to -38

Moving the gates up loads the root net with five long wires, and the free
units get 10 ps later. Without the root buffer that the builder puts below
each upper gate, the correlator's branch gains 11 ps, but it stays at
+12 ps, and the descrambler's at +15 ps. A free part built again comes out
natural (about -30 ps), yet the gated branches hung on its root or on a
driver of their own are then 12 to 35 ps late. Whatever the order, the
correlator's and the descrambler's branches stay at least 12 ps late, and the
balancing can only delay the early ones to them. Slower edges in the tree
(an aim of 90 or 120 ps in place of 70 ps at the registers) made every
branch later, by +34 and +44 ps on the mean.

Decision
--------

The upper gates that keep their tree within the aims are the correlator's
alone (T2: +4.1 ps in the strip and +7.5 ps in the corner at SS). The five
other upper gates are left out of the RTL, which returns to release 1.5's in
those units, and release 1.6 is built with the correlator's gate and the
spare gates. Its idle estimate at the tree step was 1.774 mW (strip) and
1.868 mW (corner), so the idle targets (1.27 and 1.23 mW) are missed after
three attempts at the cause: six gates at the top (T3, routed as T3R), the
spare gates below the units' gates (T7), and the trees rebuilt around the
gates above. What limits each is the insertion aim, which no tree with more
than the correlator's gate met.

Not done
--------

* The probe's steps were judged at the tree step of the strip alone, on
  placement estimates; none was routed or tried in the corner.
* The spare gates stay on the free tree. T7 (each island's spare gate below
  its unit's upper gate, a copy of the spare-cell script only) gave
  1.371 mW (strip) and 1.338 mW (corner) of idle estimate, but missed
  clk_core's aim by 36.9 and 37.6 ps, and it would let a metal-only change
  use a spare only for a register that loads while its unit is busy.
* The free part of the tree, the RE FIFO's synchronizers and the ring
  node's crossings, and a leaner tree below the gates for the workload, are
  not reworked.
