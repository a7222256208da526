Moonbow-SLR release 1.0
=======================

Moonbow-SLR is the sidelink carrier-phase ranging engine of the NR V2X modem.
It takes the SL-PRS resource elements of one positioning occasion on two
antennas, correlates them against up to 128 delay hypotheses in eight lanes,
finds the first path and its phase, and updates a per-peer Kalman filter
that resolves the carrier-cycle ambiguity and fuses the phase with the
round-trip delay. It is one flat ASAP7 block at 1.0 GHz, a 392.85 x 90.72 um
strip with 49,202 placed cells and 15 SRAM macros.

Release 1.0 is the layout of run r12, built from a clean clone by
``make signoff``. The RTL is the one frozen at commit b690fe1.

What is signed off
------------------

Run r12 gave SIGNOFF PASS in the machine's sign-off command, both as built by
``make signoff`` and with the release bars (``--release``), at SS, TT and FF
in the functional and scan-shift modes, with nothing on the pending list. The
checks cover the bench on the RTL and on both netlists, coverage and
mutants, equivalence of the final netlist with the synthesized one and with
the RTL, clock-domain crossings, setup and hold with extracted parasitics and
5% OCV, port budgets and port skew, slew and capacitance, placement,
routing, the power grid and static IR drop, DRC and LVS, and the outline
goal.

The project's own checks passed on the same layout: shift simulation
through all 16 chains, the four-state reset simulation, hold-buffer area per
clock, the SLVT share, the starting utilization, skew and insertion of every
clock at SS and FF, and shift-mode hold per chain at FF. The README gives
every target against its measured figure.

The hand-off views (GDS, LEF, Liberty per mode and corner, the
scan-inserted netlist, SPEF, both SDCs, the pin order and the hold report)
are built by ``make handoff`` and each is read back by a tool other than its
writer. The integration notes describe them.

Known limits
------------

* The SRAM macros have typical-only timing views. Every slack on an SRAM
  path carries a 10% derate and is an estimate, as are the power and the IR
  drop.
* Sign-off's power (99.4 mW at TT on the workload) adds the 3 mW per SRAM
  that the specification states to the power that the SRAM views give
  (40 mW for the 15), so the SRAM share is likely overstated.
* The SRAM clock leads are set on the first global route and not again on
  the routed wires. They came out at 21 to 43 ps on clk_core and 11 ps on
  clk_fab at SS, against an aim of 35 +/- 10 ps. The skew keeps 19 ps of
  margin.
* clk_smp has no skew limit, and the FIFO's write clock comes about 50 ps
  after its launching registers. Hold repair pays for it.
* The status snapshot's handshake to the ring runs without pause, so two
  small register groups are clocked while the block is idle.
* The lane count is fixed at 8, the only count from 6 to 10 that meets the
  throughput limit. Partial passes are not filled across antennas or
  occasions.
* One mutant survives the bench (``fraction_setup`` in the first-path
  detector), since it changes no output that the specification fixes.
* ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and treats the SRAMs as LEF black boxes, and its DRC deck runs
  on a sample of the die's windows.
* The hand-off has slow and fast views only, and its SDCs source sign-off's
  helper for the port budgets. The hand-off summary gives the reference
  latencies that an integrator needs without it.
