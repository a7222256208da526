r17: release 1.2 run from a clean clone
=======================================

The release run took a clean clone of commit 85fd3cf and ran, one after
another, the CI script with an empty HOME, ``make signoff`` (release 1.2 from
scratch, release 1.1 rebuilt at its commit as the ``[frozen]`` start,
sign-off, own checks, routed bad cases, footprint check, equivalence of the
final netlist with the RTL), the sign-off with the release bars and ``make
handoff`` against that sign-off's report, on 8 threads. Every step passed, in
57 minutes. Its final DEF equals
byte for byte the one of the development run at 2902f7c, whose figures the
documents quote, since the commits between them changed no flow script.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Time
     - Verdict
   * - ``.ci/run`` (``make check-tools``, ``make test``)
     - 7 min 34 s
     - 7 passed, 0 failed
   * - ``make signoff``
     - 24 min 10 s
     - SIGNOFF PASS, 30 passed; own checks 7 passed; both routed bad cases
       fail as they must; footprint equal; final netlist and RTL equivalent
   * - ``signoff run signoff/moonbow_slr.toml --release``
     - 13 min 59 s
     - SIGNOFF PASS, 30 passed
   * - ``make handoff HANDOFF_SIGNOFF_REPORT=build/signoff/moonbow_slr/report.json``
     - 11 min 4 s
     - HANDOFF PASSED (netlist, SDC, hold, chains, GDS, views, budgets, footprint)

::

  SIGNOFF PASS moonbow_slr: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: setup_slack_ns=0.028298 hold_slack_ns=0.005105 power_mw=99.182 cell_area_um2=7262.8
           die_area_um2=35639 synth_cells=40109 placed_cells=49661 occasion_lane_cycles=2.089e+05
  frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
  PASS footprint: flow/footprint.def equals the one written from release 1.1's layout
  Verdict: EQUIVALENT (exit 0) (the final netlist against the RTL, scan_en held at 0)

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of runs r13 and r14; release 1.2's are this
run's. Sign-off gives the slacks, the IR drop, the power and the DRC; the own
checks give the clock trees (on sign-off's extraction), the hold buffers, the
shift hold, the SLVT share and the utilization.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup WNS, func SS / TT / FF (ps)
     - +44.0 / +308.5 / +375.0
     - +28.3 / +290.6 / +378.2
   * - hold WNS, func SS / TT / FF (ps)
     - +22.8 / +13.1 / +6.2
     - +14.8 / +11.5 / +6.0
   * - setup WNS, shift SS / TT / FF (ps)
     - +4,270 / +4,479 / +4,523
     - +4,199 / +4,419 / +4,495
   * - hold WNS, shift SS / TT / FF (ps)
     - +20.4 / +13.1 / +5.9
     - +9.7 / +8.2 / +5.1
   * - clk_core mean at the registers, SS / FF (ps)
     - 254.9 / 155.0
     - 256.7 / 158.2 (+1.8 / +3.2, within 10)
   * - clk_core skew at SS: all sinks / registers / SRAM pins (ps)
     - 61.2 / 32.9 / 21.9
     - 73.4 / 53.9 / 18.1
   * - clk_core skew at FF: all sinks / registers / SRAM pins (ps)
     - 47.7 / 25.0 / 17.8
     - 50.7 / 40.4 / 13.7
   * - clk_core latest sink, SS / FF (ps)
     - 272.8 / 168.4
     - 286.1 / 181.2
   * - clk_fab mean at the registers, SS / FF (ps)
     - 271.9 / 170.0
     - 271.7 / 169.8 (-0.2 / -0.2)
   * - clk_fab skew at SS: all sinks / registers / SRAM pins (ps)
     - 19.9 / 17.1 / 1.1
     - 50.8 / 23.0 / 0.7
   * - clk_fab skew at FF: all sinks / registers / SRAM pins (ps)
     - 13.6 / 12.8 / 0.3
     - 33.8 / 16.6 / 0.2
   * - clk_fab latest sink, SS / FF (ps)
     - 280.5 / 178.0
     - 282.9 / 176.4
   * - clk_smp / clk_ring mean at SS (ps)
     - 148.3 / 203.4
     - 141.4 / 219.5
   * - SRAM leads on the registers' mean at SS, clk_core / clk_fab (ps)
     - 21.4 to 43.3 / 10.3 to 11.3
     - 25.8 to 44.0 / 38.8 to 39.6
   * - hold buffers (% of cell area without spares): clk_core, its SRAM
       inputs, clk_fab, its SRAM inputs, clk_ring, clk_smp SRAM inputs
     - 3.44, 0.31, 0.48, 0.31, 0.41, 0.27
     - 3.31, 0.81, 0.53, 0.32, 0.62, 0.34 (clk_smp's own 0.01)
   * - hold buffers, total (without / with spares in the area)
     - 5.22%
     - 5.94% / 5.85% (424.8 of 7,152.0 um2)
   * - shift hold at FF, worst chain (ps)
     - +5.4
     - +6.0 (chain 15; the others +6.3 to +9.6)
   * - scan chains
     - 474 to 475 flops, 28 lockup latches
     - 474 to 475 flops (7,590), 28 lockup latches, 102 spare flops on none
   * - SLVT share (without spares)
     - 15.1%
     - 13.0% (6,356 of 48,794)
   * - static IR, VDD / VSS
     - 2.20% / 2.73%
     - 2.21% / 2.73%
   * - power on the workload at TT (estimate)
     - 99.39 mW
     - 99.18 mW
   * - idle power of the logic, SRAMs aside (estimate)
     - 1.910 mW
     - 2.072 mW
   * - die, core utilization at the floorplan / final
     - 35,639 um2; 52.0% / 54.6%
     - 35,639 um2; 51.9% / 54.8%
   * - cells: placed / synthesized
     - 49,226 / 40,109
     - 49,661 / 40,109
   * - spare cells
     - none
     - 867 in 51 islands, 110.8 um2 (1.56% of the final cell area)
   * - DRC, router violations
     - 0 / 0
     - 0 / 0

The register spread of clk_core grew from 33 to 54 ps at SS, because the
tree builder balances gated branches coarsely and the result queue's hold
register comes 10 to 15 ps after the rest; the SRAM pins therefore sit at the
skew floor, 70 ps before the latest register, and the total stays 6.6 ps
inside the limit. The shorter SRAM leads moved hold repair onto the SRAM
inputs (clk_core's SRAM inputs 0.31% to 0.81%). clk_fab's SRAM pins lead by
39 ps, so its skew over all sinks grew to 50.8 ps. The idle power of the
logic grew by 0.16 mW: the 102 spare flops are clocked in every cycle
(specification, "Spare cells"). clk_ring's tree came out 16 ps later at SS;
it has no aim, and the integration notes give its change.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each mode, from
sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Times are in ns; arrivals include the 5% derate.

Functional setup at SS, +28.3 ps. It runs from
``u_correlator.write_shift_q[0]`` to ``u_correlator.prof_wr_data[28]``, the
profile write data's select over the lane results: 36 cells, most of them
SLVT, 0.91 ns of data delay. What limits it is the clock: the launch flop
hangs on a BUFx4 leaf with 24 loads at 0.2555, while the capture flop sits
behind the correlator's write-data gate at 0.2016, so the path loses 54 ps
to skew, of which reconvergence pessimism gives 31 ps back.

::

  0.2555 ^ u_correlator.write_shift_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
  0.3289 v u_correlator.write_shift_q[0]$_DFFE_PP_/QN
  ...     (34 cells: FAx1, AOI/OAI, AO21, OR4, OR2x4 and the select)
  1.1629 v u_correlator.prof_wr_data[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1.2016 ^ u_correlator.prof_wr_data[28]$_DFF_P_/CLK (through u_write_data_gate)
  -0.0300 uncertainty, +0.0313 reconvergence pessimism, -0.0116 setup
  0.0283   slack (MET)

Functional hold at FF, +6.0 ps. A scan hop inside clk_core, from
``u_correlator.g_lane[1].u_lane.param_step[15]`` (clock at 0.1249 through
lane 1's parameter gate) to the SI pin of ``step[15]`` of the same lane
(clock at 0.1507 through its step gate). The data delay is the flop's own
0.031 ns with no hold cell, and the two gates share the leaf
``clkbuf_leaf_12_clk_core``, so reconvergence pessimism gives 0.018 ns back.
It is the same kind of path as release 1.1's worst.

::

  0.1249 ^ u_correlator.g_lane[1].u_lane.param_step[15]$_DFF_P_/CLK
  0.1560 v u_correlator.g_lane[1].u_lane.param_step[15]$_DFF_P_/QN
  0.1561 v u_correlator.g_lane[1].u_lane.step[15]$_DFF_P_/SI
  0.1507 ^ u_correlator.g_lane[1].u_lane.step[15]$_DFF_P_/CLK
  +0.0100 uncertainty, -0.0179 reconvergence pessimism, +0.0074 hold
  0.0060   slack (MET)

Shift setup at SS, +4,199 ps. The input ``ring_in_addr[12]`` is timed 4.5 ns
after the test clock's arrival at its reference register
(``u_correlator.g_lane[5].u_lane.acc_i[7]``, 0.2528), through its port
buffer, four delay cells that setup repair used as buffers on the long wire
from the west edge, and the ring node's address decode (10 cells), 0.89 ns
in all, to ``u_ring_node.u_regs.ring_out_data[19]``, clocked at 10.1818. The
port's 4.5 ns budget limits it.

Shift hold at FF, +5.1 ps. The input ``fab_ctx_req_data[83]`` is timed from
the test clock's arrival at ``u_correlator.g_lane[1].u_lane.result_q[23]``
(0.1320, clk_core's tree) through its port buffer (``HB1xp67``) and one hold
cell (``HB3xp67``, 0.051 ns together) to ``u_peer_context.slot_data_q[83]``,
whose clock comes through clk_fab's insertion chain and the slot gate at
0.1686. What limits it is the 37 ps by which clk_fab's tree lies after the
clk_core register that the budget counts from, which hold repair paid for
with the smallest cells that met the margin.

::

  0.1320 ^ u_correlator.g_lane[1].u_lane.result_q[23]$_DFF_P_/CLK   (reference of the input delay)
  0.1374 v fab_ctx_req_data[83] (in)
  0.1571 v input194/Y (HB1xp67_ASAP7_75t_L)
  0.1883 v hold6270/Y (HB3xp67_ASAP7_75t_L)
  0.1883 v u_peer_context.slot_data_q[83]$_DFF_P_/D
  0.1686 ^ u_peer_context.slot_data_q[83]$_DFF_P_/CLK
  +0.0100 uncertainty, +0.0046 hold
  0.0051   slack (MET)

Hand-off
--------

The netlist and SPEF read back in OpenSTA give sign-off's worst slacks to
0.01 ps at every mode and corner. The stand-alone SDCs give the project's
port-group slacks within 0.60 ps in functional mode and 0.92 ps in shift mode
(tolerance 2 ps). The footprint read-back found all 611 signal pins of the
LEF on the footprint's layers and shapes and the 614 lines of the pin order
equal to it. Against release 1.1's own hand-off (r14), the pin order table
is equal line for line and the 611 signal pins of the LEF are equal
text for text.

::

  # read-back steps: netlist PASS, sdc PASS, hold PASS, chains PASS, gds PASS, views PASS, budgets PASS, footprint PASS
  PASS footprint LEF pins: 611 in the footprint, 611 in the LEF; missing 0 [], not in the footprint 0 [], other layer or shape 0 []
  PASS footprint pin order: 614 lines against 614 from the footprint, 0 differ []

Not run here
------------

The flow on release 1.0's RTL belongs to r16 and the idle power comparison
to the development run (``make idle-power`` on release 1.1's rebuilt layout
and on this one, same figures since the DEF is the same). No ECO has used a
spare cell yet. The SRAM views are typical only, so SRAM path slacks, power
and IR are estimates.
