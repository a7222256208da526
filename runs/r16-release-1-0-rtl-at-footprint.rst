r16: the same flow on release 1.0's RTL
=======================================

To show that the flow is not fitted to one netlist, the flow of release 1.2
ran once more from scratch at the same footprint, on release 1.0's RTL: a
copy of the tree whose two modules that release 1.1 changed
(``rtl/first_path.sv`` and ``rtl/ring_node.sv``) come from release 1.0's
commit (``make release-1.0-rtl-tree``, then ``make eco`` there, 8 threads).
The run is neither signed off nor released. Sign-off ran its slack, clocks
and electrical checks on it, and the own checks ran in full.

The first try stopped at the scan stitch:

::

  [ERROR FLW-0935] no flop of u_peer_context.slot_data_q\[90\]$_DFF_P_'s clock can end its chain
    without launching a crossing

A band ended in clk_fab flops of the peer context, all of which feed clk_core
registers, and the chain-end rule took those paths for crossings. clk_core
and clk_fab are timed together, as sign-off's ``related_clocks`` says, so the
rule now treats them as one domain, and where no flop of the last clock
qualifies, the nearest flop of any clock ends the chain (with the lockup latch
that the stitch adds). Release 1.1's netlist had not met the case. The rule
moved the ends of two chains here, and the run then reached GDS in 5 min
36 s.

The other steps held without change. The utilization came out at 52.0%. The
routed stage found clk_core's tree 13.3 ps late on the global route's
estimate with an empty chain, and one stage on the extracted wires; the tree
step and the global route only warn for that reason.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (run r17)
     - Release 1.0 RTL (this run)
   * - setup WNS, func SS / TT / FF (ps)
     - +28.3 / +290.6 / +378.2
     - +45.8 / +310.6 / +368.5
   * - hold WNS, func SS / TT / FF (ps)
     - +14.8 / +11.5 / +6.0
     - +20.7 / +11.3 / +5.5
   * - setup WNS, shift SS (ps)
     - +4,199
     - +4,183
   * - hold WNS, shift SS / TT / FF (ps)
     - +9.7 / +8.2 / +5.1
     - +20.7 / +11.3 / +5.4
   * - clk_core mean insertion, SS / FF (ps; aims 254.9 / 155.0)
     - 256.7 / 158.2
     - 254.7 / 159.5
   * - clk_fab mean insertion, SS / FF (ps; aims 271.9 / 170.0)
     - 271.7 / 169.8
     - 272.8 / 169.4
   * - clk_core skew over all sinks, SS / FF (ps)
     - 73.4 / 50.7
     - 77.4 / 54.5
   * - clk_core registers / SRAM pins at SS (ps)
     - 53.9 / 18.1
     - 48.6 / 37.5
   * - clk_fab skew over all sinks, SS / FF (ps)
     - 50.8 / 33.8
     - 42.9 / 32.8
   * - latest sink, clk_core / clk_fab at SS (ps)
     - 286.1 / 282.9
     - 281.9 / 284.2
   * - clk_smp and clk_ring mean at SS (ps)
     - 141.4 and 219.5
     - 138.5 and 199.9
   * - hold buffers per clock (% of cell area without spares): clk_core,
       its SRAM inputs, clk_fab, its SRAM inputs, clk_ring, clk_smp SRAM
       inputs
     - 3.31, 0.81, 0.53, 0.32, 0.62, 0.34
     - 3.28, 0.82, 0.54, 0.39, 0.41, 0.37
   * - hold buffers, total
     - 5.94% (5.85% with spares)
     - 5.81% (5.72% with spares)
   * - clock slew at TT, worst clock pin (ps)
     - 47.6
     - 48.8
   * - shift hold per chain at FF, worst (ps)
     - +6.0
     - +5.6
   * - SLVT share, without spares
     - 13.0%
     - 14.8%

The release 1.2 column is the release run r17's. Both layouts meet every
target that these figures judge, with the insertion aims met to within 4.5 ps
at both corners. What was not run on this layout: the rest of sign-off (bench,
equivalence, crossings, power, IR, DRC and the rest), the hand-off and the
frozen footprint check.
