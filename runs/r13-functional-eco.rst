r13: release 1.1 as a functional ECO on release 1.0's layout
============================================================

Release 1.1 removes the two exceptions of the idle rule: the status snapshot
is taken only after a counter changes, and the first-path detector's work gate
is closed while a result waits for the Kalman unit. The RTL change is
``eco/release_1_1_rtl.patch``. This run put it into the routed layout of
release 1.0 and signed the result off, and for comparison ran the whole flow
of release 1.0's scripts on the new RTL from scratch.

How the ECO was made
--------------------

``make release-1.0`` rebuilt release 1.0 from commit e66db1c in
``build/release_1_0``; its final DEF is byte for byte the one of r12. The new
RTL was synthesized in a patched copy of the tree. The layout tool's own
netlist update was tried first, with that netlist: it swapped all 7,589 scan
flops back to plain flops and removed the 28 lockup latches and the
scan-enable tree, since the synthesized netlist has no scan, so it was not
used.

A comparison of the two synthesized netlists by structure found 5,118
endpoints changed, because synthesis restructures logic far from a small RTL
change (the new netlist has 61 cells fewer). ``eco/changed_points.py``
compares them by function instead, by simulating both on the same 2,048
random values of every register output and input port, and found exactly
what the RTL changes:

::

  1 new cells, 0 dropped, 5 changed endpoints, 0 changed outputs, of 15656 endpoints
    changed u_first_path.u_work_gate.u_icg/ENA
    changed u_ring_node.status_dirty$_DFFE_PP_/CLK
    changed u_ring_node.status_dirty$_DFFE_PP_/D
    changed u_ring_node.u_status_hold_gate.u_icg/ENA
    changed u_ring_node.u_status_tx.armed$_DFF_P_/D

``eco/functional_eco.tcl`` copied the fan-in cones of those endpoints from the
new netlist (26 cells), made ``status_dirty`` a scan flop on the clock leaf
and scan enable of ``u_status_tx.armed`` and put it just after that flop in
chain 2, removed the three gates of the old snapshot start that then drove
nothing, and placed and routed the edit incrementally. Release 1.0's three
repair rounds (shift at FF, shift at SS, functional at both) found nothing to
repair and routed no net again. The whole ECO takes about one minute.

::

  Cone cells copied: 26
  New flop u_ring_node.status_dirty$_DFFE_PP_: clock and scan enable of u_ring_node.u_status_tx.armed$_DFF_P_, chain input from _07511_
  Cells removed as dead: 3
  Placed and routed: overflow 0.0 edges 0 violations 0 setup 39.06 hold 6.10 tns 0.0
  [INFO FLW-0950] ECO in shift mode at fast: 0 nets routed again
  [INFO FLW-0950] ECO in shift mode at slow: 0 nets routed again
  [INFO FLW-0950] ECO in func mode at slow fast: 0 nets routed again

The change, as sign-off's frozen check counts it against release 1.0's DEF:
27 cells added (26 gates and the flop), 3 removed, none resized, 1 moved
(``_76179_``, by 0.27 um, to make room), and 65 of 55,179 signal nets routed
again. Ports, pins, pin order, outline and every other placed cell and clock
tree cell are unchanged.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` from a clean flow folder gave
SIGNOFF PASS (29 passed; antenna, rebuilt, levels and faults not applicable,
record written), the own checks passed on the ECO's layout with the release
1.1 RTL, the routed bad case failed as it must, and the equivalence check
proved the ECO's netlist equal to the new RTL
(``Verdict: EQUIVALENT (exit 0)``). Sign-off's ``equiv`` and ``rtl`` checks
passed too. For release 1.0, sign-off's slack and IR checks and the own
checks were run again on the rebuilt layout, with the same tools and
settings; they give r12's figures.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Release 1.0
     - Release 1.1 ECO
     - From scratch
   * - setup WNS, func SS / TT / FF (ps)
     - +44.2 / +308.5 / +375.0
     - +44.0 / +308.5 / +375.0
     - +44.2 / +304.1 / +398.3
   * - hold WNS, func SS / TT / FF (ps)
     - +22.8 / +13.0 / +6.1
     - +22.8 / +13.1 / +6.2
     - +20.3 / +11.9 / +5.3
   * - setup WNS, shift SS / TT / FF (ps)
     - +4,270 / +4,479 / +4,523
     - +4,270 / +4,479 / +4,523
     - +4,330 / +4,514 / +4,548
   * - hold WNS, shift SS / TT / FF (ps)
     - +20.4 / +13.0 / +4.3
     - +20.4 / +13.1 / +5.9
     - +20.3 / +11.9 / +5.3
   * - clk_core skew, all sinks, SS / FF (ps)
     - 61.2 / 47.7
     - 61.2 / 47.7
     - 104.4 / 81.3 (over 80)
   * - clk_core registers / SRAM pins at SS (ps)
     - 32.9 / 21.9
     - 32.9 / 21.9
     - 41.6 / 41.6
   * - clk_core insertion, SS / FF (ps)
     - 272.8 / 168.4
     - 272.8 / 168.4
     - 263.9 / 172.6
   * - clk_fab skew, all sinks, SS / FF (ps)
     - 19.9 / 13.6
     - 19.9 / 13.6
     - 56.0 / 31.6
   * - clk_fab insertion, SS / FF (ps)
     - 280.5 / 178.0
     - 280.5 / 178.0
     - 237.5 / 147.2
   * - hold buffers: clk_core, its SRAM inputs, clk_fab, its SRAM inputs,
       clk_ring, clk_smp SRAM inputs (% of cell area)
     - 3.44, 0.31, 0.48, 0.31, 0.41, 0.27
     - 3.44, 0.31, 0.48, 0.31, 0.41, 0.27
     - 2.96, 0.32, 0.33, 0.26, 0.53, 0.32
   * - hold buffers, total
     - 5.22% (375.64 of 7,200.35 um2)
     - 5.22% (375.64 of 7,202.49 um2)
     - 4.72%
   * - shift hold per chain at FF, worst (ps)
     - +4.3 (chain 0)
     - +5.4 (chain 0)
     - +5.3
   * - scan chains (flops)
     - 474 to 475
     - 474 to 475 (chain 2 one longer)
     - 474 to 475
   * - static IR, VDD / VSS
     - 2.20% / 2.73%
     - 2.20% / 2.73%
     - 2.74% (worst rail)
   * - DRC, router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - power on the workload (TT, estimate)
     - 99.39 mW
     - 99.39 mW
     - 99.10 mW
   * - die, cell area
     - 35,639 um2, 7,200.35 um2
     - 35,639 um2, 7,202.49 um2
     - 35,551 um2, 7,087.2 um2
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (crossings, frozen, record)

Per chain, shift hold at FF moved only at the first flop of chains 0, 14
and 15 (+4.3 to +5.4, +6.0 to +7.1 and +7.2 to +7.7 ps), which are timed from
the scan inputs. The other chains keep their figures to 0.4 ps.

Idle power
----------

``make idle-power`` runs sign-off's power check on the bench's ``idle`` run
(reset, configuration over the ring, then 12.5 us with every clock running
and the block idle) on both layouts, with the same configuration
(``signoff/moonbow_slr_idle.toml``, TT, extracted parasitics). Release 1.0's
RTL runs with release 1.1's bench, which has the run.

::

  idle interval                 release 1.0  release 1.1     change
  total                              86.842       86.834     -0.008 mW
  clock network                       1.344        1.341     -0.003 mW
  registers                           0.434        0.429     -0.005 mW
  combinational                       0.140        0.140     -0.000 mW
  SRAMs (views and stated)           84.924       84.924     +0.000 mW
  leakage                             2.103        2.103     +0.000 mW
  interval (ns)                   12501.000    12501.000     +0.000
  total less stated SRAM             41.842       41.834     -0.008 mW
  total less all SRAM power           1.918        1.910     -0.008 mW

The change saves 8 uW of the 1.92 mW that the logic draws while idle
(0.4%). The snapshot was a small load, since release 1.0 restarted it only
every 67 ns or so, and the hold register and shadow are 144 flops each. The
SRAM figures are the stated 3 mW per macro and their typical views' power
with their clocks running, so they are estimates and hide the change in the
total.

Flow from scratch on the new RTL
--------------------------------

``make release-1.1-scratch`` ran release 1.0's flow on the new RTL in the
patched tree. The new netlist is 457 cells smaller, so the floorplan script
made a die 0.97 um narrower and every pin moved. The clock-tree step stopped
twice on its own SRAM lead check, which holds each SRAM clock to 10 ps of its
aim: first with an estimate-set SRAM clock 23 ps late, and with 25 ps allowed,
another 33 ps late (``FLW-0947``). The third try allowed 60 ps and reached
GDS, and its sign-off failed crossings (``u_re_fifo.read_gray_q[6]`` reaches
``scan_out[3]`` by its new chain order), frozen (outline, pins, placement)
and record. The own clock-tree check failed the clk_core skew (104.4 ps at
SS over all sinks).

So the from-scratch layout changes the outline and pin positions that the
chip has planned for, misses the skew target and needs more flow work, while
the ECO keeps every target and figure of release 1.0. The ECO's layout is
released.

What was not checked
--------------------

* The SRAM views are typical only, so SRAM path slacks, power and IR are
  estimates.
* The idle interval was judged for gate activity by the monitors in the RTL
  simulation; on the netlists it only gave the activity for power.
* The scratch run's crossing and skew misses were not worked on, since it
  serves only as a comparison.
