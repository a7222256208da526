r31: where the logic's power goes in release 1.5
===============================================

Before any change for release 1.6 we measured where the logic's power goes,
on release 1.5's final layouts (release run r30: the strip's final DEF, equal
to release 1.4's, and the corner's), at TT and clk_core 0.832 ns, for the
bench's idle run and the workload run. The figures come from sign-off's own
power runs of r30 (``make idle-power-corner`` for the idle run, the grade's
sign-off for the workload), split by ``make clock-power``. That target walks
each clock from its port in the final database (``flow/clock_network.tcl``)
and classes every cell on the way: the tree above the clock gates, the SRAM
tree (buffers whose sinks are all SRAM clock pins), the gates, the tree below
them, the registers on the free tree and the registers behind a gate. Each
register, gate and macro belongs to the unit of its name, a correlator lane to
a unit of its own, a tree buffer below a gate to that gate's unit and a tree
buffer above the gates to the one unit it serves, or else to ``shared``.
``scripts/clock_power.py`` then sums sign-off's per-instance table
(``power/instances.tsv``) by class and unit, and reads each gate's open-cycle
share from sign-off's activity file (GCLK toggles over CLK toggles). The SRAM
figures rest on typical-only views and are estimates.

How the split was checked
-------------------------

The sums agree with sign-off's own figures in every run to within 1e-12 mW:
sign-off's clock group is exactly the four tree classes (642 cells in the
strip, 739 in the corner), its sequential group the registers, and its
combinational group the rest. A register's clock pin counts twice over, its
internal power in the register and the charging of its capacitance in the
driving tree buffer. The script fails on a missing file or report section, a
line it cannot parse, a clock-network cell missing from the power table or
listed with another master, an unclassified cell on a clock net and a figure
more than 0.5% off sign-off's. Its seven bad cases fail as they must (a tree
buffer's line removed, a clock figure 1% off, a cut activity line, a missing
report, a missing port, a NAND2 on clk_core's net, and the unmodified run as
the control):

.. code-block:: text

   PASS buffer_removed: exit 1, FAIL clock power: case: 1 clock-network instances not in the power table, e.g. clkbuf_0_clk_core
   PASS stray_load: exit 1, FAIL clock network: clk_core reaches stray_load (master NAND2xp33_ASAP7_75t_L, pin A), which no rule classifies
   clock power bad cases: 7 passed, 0 failed

Idle
----

All 118 clock gates stay closed through the idle run, so behind them only
leakage remains. The logic draws 2.548 mW in the strip and 2.471 mW in the
corner (the total less all SRAM power):

.. list-table:: Idle logic power by class (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Cells (strip)
     - Strip
     - Corner
   * - tree above the gates
     - 165
     - 1.439
     - 1.364
   * - SRAM tree
     - 58
     - 0.252
     - 0.243
   * - clock gates (their clock pins)
     - 118
     - 0.115
     - 0.102
   * - tree below the gates (leakage)
     - 301
     - 0.005
     - 0.005
   * - registers on the free tree
     - 575
     - 0.643
     - 0.648
   * - registers behind gates (leakage)
     - 8,139
     - 0.024
     - 0.024
   * - combinational (leakage)
     - 45,419
     - 0.070
     - 0.085
   * - all standard cells
     -
     - 2.548
     - 2.471

Of the tree above the gates, 0.809 mW (strip) and 0.792 mW (corner) is in
buffers that serve more than one unit, nearly all of it at the top of
clk_core's tree. The rest serves one unit each. The table gives, per unit,
what an upper gate could stop while closed: the tree above the gates that
serves that unit alone, its leaf gates' clock pins, and its registers on the
free tree.

.. list-table:: Idle power an upper gate per unit could stop (mW, strip / corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Own tree
     - Leaf gates
     - Free registers
     - All three
   * - correlator and lanes
     - 0.249 / 0.340
     - 0.053 / 0.046
     - 0.172 / 0.173
     - 0.474 / 0.559
   * - descrambler
     - 0.024 / 0.009
     - 0.006 / 0.004
     - 0.057 / 0.058
     - 0.087 / 0.070
   * - first-path detector
     - 0.024 / 0.023
     - 0.007 / 0.006
     - 0.050 / 0.050
     - 0.080 / 0.079
   * - Kalman unit
     - 0.008 / 0.013
     - 0.009 / 0.008
     - 0.015 / 0.015
     - 0.032 / 0.036
   * - peer context
     - 0.042 / 0.000
     - 0.008 / 0.007
     - 0.047 / 0.047
     - 0.097 / 0.054
   * - result queue
     - 0.053 / 0.051
     - 0.002 / 0.002
     - 0.024 / 0.025
     - 0.080 / 0.078
   * - ring node
     - 0.053 / 0.050
     - 0.009 / 0.009
     - 0.027 / 0.027
     - 0.089 / 0.086
   * - RE FIFO
     - 0.016 / 0.029
     - 0.001 / 0.001
     - 0.048 / 0.048
     - 0.065 / 0.078
   * - reset controller
     - 0.021 / 0.024
     - 0
     - 0.040 / 0.040
     - 0.061 / 0.065
   * - spare flops
     - 0.124 / 0.018
     - 0
     - 0.151 / 0.155
     - 0.276 / 0.173

The spare flops (108 in the strip, 110 in the corner) draw 0.152 and
0.155 mW on their clock pins, 23% of all register power in idle. In the strip
16 leaf buffers serve spare flops alone (0.124 mW). A closed clock gate draws
about 0.0009 mW, so a gate in front of a group of registers pays wherever it
cuts off more than one register or one buffer. The reset controller's and the
RE FIFO's free registers are synchronizers and stay free. The SRAM tree
(0.25 mW) runs to SRAM clock gates that are all closed in idle.

Leakage
-------

Standard-cell leakage is 0.109 mW in the strip and 0.122 mW in the corner,
of 2.043 and 2.056 mW in all. The SRAM views draw the other 1.934 mW
(0.129 mW per macro). This corrects the plan's 0.2 mW (run r13's figure): a
Vt swap of the logic could save at most about a tenth of a milliwatt, so the
clock network is the lever.

Workload
--------

On the workload the logic draws 17.43 mW in the strip (combinational 9.75,
registers behind gates 3.86, tree above the gates 1.44, tree below the gates
1.09, free registers 0.64, gates 0.40, SRAM tree 0.25) and 17.39 mW in the
corner. The correlator runs 89.66% of the cycles (the lanes' pipeline and
accumulator gates and the estimate buffer's output gate are open in that
share), and every other unit runs a few percent of the time: the
descrambler's gates 2.98%, the first-path detector's work gate 1.55% and its
read gates 1.25%, the Kalman unit's 0.19 to 0.27%, the peer context's 0.18 to
0.24%, the result queue's 0.21%, the ring node's 0.18 to 0.28%. The FIFO's
read clock is open 34.6% and the estimate SRAMs of parts 0 to 2 14.66%. No
gate is open without need by these shares: each opens in the cycles its
group loads. On the workload, therefore, the upper gates save what they save
in idle for every unit but the correlator, whose upper gate is open about 90%
of the time.

Consequences for the change
---------------------------

* An upper gate for the correlator, with its free registers behind it, stops
  about 0.47 mW (strip) and 0.56 mW (corner) in idle. The descrambler, the
  first-path detector and the Kalman unit add about 0.2 mW, the peer context
  and the result queue about 0.1 to 0.2 mW.
* A spare gate per clock and island stops the spare flops' 0.15 mW, less the
  gates' own 0.05 mW (about 55 islands).
* That is about 0.9 mW of the 1.28 mW that the strip must save in idle. The
  rest is in the shared top of clk_core's tree, 0.8 mW, which only gates at
  the top of the tree can reach: below an upper gate there, a unit's whole
  branch stops. So the upper gates go near the top of their trees, and the
  first trial measures what the shared tree keeps.
* The workload target (about 0.9 mW less) rests on the same savings in the
  units that run a few percent of the time, about 0.6 mW, and on the tree at
  the top, which the correlator keeps open.
