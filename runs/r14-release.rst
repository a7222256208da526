r14: release 1.1 run from a clean clone
=======================================

The release run took a clean clone of commit 1e06d4b and ran, one after
another, the CI script with an empty HOME, ``make signoff``, the sign-off
with the release bars and ``make handoff`` compared against that sign-off's
report. Every step passed, in 52 minutes on 8 threads, and the ECO's final
DEF equals r13's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Time
     - Verdict
   * - ``.ci/run`` (``make check-tools``, ``make test``)
     - 7 min 0 s
     - 7 passed, 0 failed
   * - ``make signoff`` (release 1.0 rebuilt from its commit, the
       functional ECO, sign-off, own checks, routed bad case, equivalence
       of the ECO's netlist with the new RTL)
     - 19 min 7 s
     - SIGNOFF PASS, 30 passed; own checks 7 passed; routed bad case fails
       as it must; ECO netlist and RTL equivalent
   * - ``signoff run signoff/moonbow_slr.toml --release``
     - 15 min 39 s
     - SIGNOFF PASS, 30 passed
   * - ``make handoff HANDOFF_SIGNOFF_REPORT=build/signoff/moonbow_slr/report.json``
     - 10 min 35 s
     - HANDOFF PASSED (netlist, SDC, hold, chains, GDS, views, budgets)

::

  SIGNOFF PASS moonbow_slr: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: setup_slack_ns=0.044012 hold_slack_ns=0.005913 power_mw=99.391 cell_area_um2=7202.5
           die_area_um2=35639 synth_cells=40109 occasion_lane_cycles=2.089e+05
  frozen: cells_added 27, cells_removed 3, cells_resized 0, cells_moved 1, nets_rerouted 65
  Verdict: EQUIVALENT (exit 0) (the ECO's netlist against the release 1.1 RTL)

  Netlist and SPEF read back in OpenSTA: worst slack, ps
    mode   corner      setup  sign-off      hold  sign-off  verdict
    func   slow        44.01     44.01     22.81     22.81  PASS 0.00 ps apart
    func   typical    308.53    308.53     13.08     13.08  PASS 0.00 ps apart
    func   fast       374.95    374.95      6.16      6.16  PASS 0.00 ps apart
    shift  slow      4270.37   4270.37     20.40     20.40  PASS 0.00 ps apart
    shift  typical   4478.91   4478.91     13.08     13.08  PASS 0.00 ps apart
    shift  fast      4523.44   4523.44      5.91      5.91  PASS 0.00 ps apart

  Own checks: hold buffers 5.22% (375.64 of 7,202.49 um2); clk_core skew 61.2 ps at SS,
  47.7 ps at FF over all sinks; shift hold at FF +5.4 ps worst over 16 chains

Sign-off's record check, now against the figures that r13 wrote, passes
(20 of 20). All figures equal r13's, since the flow and the ECO run on a
fixed thread count. The stand-alone hand-off SDCs give the project's port
slacks within 0.70 ps in functional mode and 1.88 ps in shift mode at every
corner, and the typical views pass the same read-backs as the slow and fast
ones. The equivalence target was also run by hand on release 1.0's netlist
against the new RTL, where it must fail, and did (``INCONCLUSIVE (exit 2)``,
with 1,006 differing points named); only exit 0 passes it.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each mode, from
sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Times are in ns; arrivals include the 5% derate and the SRAM
derate where one applies.

Functional setup at SS, +44.0 ps. It runs from
``u_correlator.g_lane[6].u_lane.step[0]`` to ``phase[18]`` of the same lane,
the phase accumulator's carry chain. The launch clock reaches the start at
0.2534 through the root, two tree levels and the lane's step gate; the
capture clock reaches the end at 0.2148 after the next edge, through the
pipe gate and a local tree. Most of the 0.876 ns of data delay is a chain of
15 full adders (``FAx1``), about 0.03 to 0.05 ns each. Two hold cells
(``HB1xp67``, 0.05 ns together) sit at its end, where the same input is also
a short path from the lane's parameters.

::

  0.2534 ^ u_correlator.g_lane[6].u_lane.step[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.3313 v u_correlator.g_lane[6].u_lane.step[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  0.3945 ^ _72440_/CON (FAx1_ASAP7_75t_L)
  ...   (13 more FAx1 and inverters)
  1.0624 v _72492_/SN (FAx1_ASAP7_75t_L)
  1.0796 ^ _72493_/Y (OAI22x1_ASAP7_75t_L)
  1.1060 ^ hold5745/Y (HB1xp67_ASAP7_75t_L)
  1.1293 ^ hold9292/Y (HB1xp67_ASAP7_75t_L)
  1.1293   data arrival time
  1.2148 ^ u_correlator.g_lane[6].u_lane.phase[18]$_DFF_P_/CLK
  -0.0300  clock uncertainty, +0.0126 reconvergence pessimism, -0.0240 setup
  0.0440   slack (MET)

Functional hold at FF, +6.2 ps. It is a scan hop inside clk_core, from
``u_correlator.g_lane[5].u_lane.param_start[13]`` (clock at 0.1271 through
lane 5's parameter gate) to the SI pin of ``g_lane[6].u_lane.step[17]``
(clock at 0.1554 through lane 6's step gate). The data delay is the flop's
own 0.031 ns, with no hold cell; the two gates share the leaf buffer
``clkbuf_leaf_20_clk_core``, so reconvergence pessimism gives 0.021 ns back.
Sign-off times the SI pins in functional mode too, since the scan flops keep
their SI checks whatever SE holds.

::

  0.1271 ^ u_correlator.g_lane[5].u_lane.param_start[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.1580 v u_correlator.g_lane[5].u_lane.param_start[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  0.1581 v u_correlator.g_lane[6].u_lane.step[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  0.1554 ^ u_correlator.g_lane[6].u_lane.step[17]$_DFF_P_/CLK
  +0.0100 uncertainty, -0.0206 reconvergence pessimism, +0.0072 hold
  0.0062   slack (MET)

Shift setup at SS, +4,270 ps. The input ``ring_in_addr[7]`` is timed 4.5 ns
after the test clock's arrival at its reference register
(``u_descrambler.occ_rx_time[16]``, 0.2477), through its port buffer, a
repair buffer and the ring node's address decode (13 cells, 0.78 ns) to
``u_ring_node.u_regs.ring_out_data[0]``, whose clock arrives at 10.1727. No
hold cell is on the path.

Shift hold at FF, +5.9 ps. The input ``scan_in[0]`` is timed from the test
clock's arrival at ``u_kalman_unwrap.distance_q[28]`` (0.1291) through its
port buffer and two hold cells (``HB4xp67`` and ``BUFx2``, 0.045 ns) to the
SI pin of the first flop of chain 0, ``u_descrambler.input_data_q[6]``, whose
clock arrives at 0.1650.

::

  0.1291 ^ u_kalman_unwrap.distance_q[28]$_DFF_P_/CLK   (reference of the input delay)
  0.1313 v scan_in[0] (in)
  0.1416 v scan_in_0_buffer3573/Y (BUFx2_ASAP7_75t_L)
  0.1750 v hold10128/Y (HB4xp67_ASAP7_75t_L)
  0.1865 v hold10129/Y (BUFx2_ASAP7_75t_L)
  0.1865 v u_descrambler.input_data_q[6]$_DFF_P_/SI
  0.1650 ^ u_descrambler.input_data_q[6]$_DFF_P_/CLK
  +0.0100 uncertainty, +0.0057 hold
  0.0059   slack (MET)

Release 1.0 had +4.3 ps on this path, with the same cells and wires. The
input's reference register changed with the ECO's new flop, since the port
budgets are timed from the register nearest the clock's mean arrival: it was
``u_correlator.g_lane[2].u_lane.param_start[0]`` at 0.1275, 1.6 ps earlier.

Not run here
------------

The flow from scratch on the new RTL and the idle power comparison belong to
r13 and were not repeated. The SRAM views are typical only, so SRAM path
slacks, power and IR are estimates.
