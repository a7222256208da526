Moonbow-SLR release notes
=========================

Moonbow-SLR is the sidelink carrier-phase ranging engine of the NR V2X modem.
It takes the SL-PRS resource elements of one positioning occasion on two
antennas, correlates them against up to 128 delay hypotheses in eight lanes,
finds the first path and its phase, and updates a per-peer Kalman filter
that resolves the carrier-cycle ambiguity and fuses the phase with the
round-trip delay. It is one flat ASAP7 block, a 392.85 x 90.72 um strip with
about 54,800 placed cells and 15 SRAM macros, at 1.0 GHz and, from release
1.4, in a speed grade at 1.2 GHz. From release 1.5 the same design has a
second layout, a 266.76 x 133.38 um corner outline.

Release 1.5
-----------

Release 1.5 lays release 1.4's design out a second time, for the next
modem's slot at the south-west corner of the L1 subsystem (release run
r30). The RTL, function, clocks, latencies and locked top-level bench are release
1.4's; no RTL changed. The strip's layout stays as released and rebuilds
byte for byte.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The next modem has no strip between the demodulator and the L1 subsystem.
The corner outline is 2:1 under the same area goal, with the RE input on the
west edge, the fabric port and the core and fabric clocks on the north edge,
the ring in on the south edge's west half and out on the east edge's south
half. The scan inputs and outputs sit on the west and east edges at the
heights of their chains' bands. The macro rows of the strip fit it: the
estimate SRAMs along the south edge next to the RE FIFO, the peer-state,
parameter and result-queue SRAMs along the north edge under the fabric
pins. The lanes stand in one band above the estimate SRAMs.

The shared scripts take the outline from the variant's settings
(``flow/outline_strip.mk``, ``flow/outline_corner.mk``), and the sign-off
settings are split into a shared part and one part per outline. The corner's
chip tree is balanced to the block, so its clock trees have no insertion aim,
and its tree buffers may take a delay buffer ahead. Its clock branches are
balanced once more on the first global route, where the register spread is
judged, which holds clk_core's registers to 13.8 ps at SS against 20 ps.

The corner's SRAM clock trees are grouped by macro row, each group fed by a
trunk of its own from the clock port with a repeater every 100 um. The
strip's grouping along x put SRAMs of both rows in one group with its
buffer in the middle of the corner's die, and the routed clock round then
stopped on SRAM pins up to 22 ps late (run r28). In both outlines a pin on
its fastest branch now stands while it still leads its registers by 15 ps
(specification, "Skew budget"). The strip keeps its own tree and its layout.

The mutant check at the release bars is open under a ``tool:`` row of
``signoff/pending`` in every configuration: the four SRAM gate survivors
change only an idle macro's clock pin, which sign-off's help sets aside but
its run did not, and the other survivors' proofs stop at its 20 s CPU limit.
Sign-off's help states that on a large design this analysis may not finish,
so the row records a documented limit of the command at this size.
A second extra bench catches control mutant 100, and a proof shows that
control mutant 93 changes nothing.

Status
~~~~~~

Release run r30 built both outlines from clean clones of one commit. The
corner gave SIGNOFF PASS in both configurations, at 0.832 ns
(``moonbow_slr-corner``, setup +49.7 ps at SS) and at 1.0 ns
(``moonbow_slr-corner-1g``, +217.7 ps), with hold +5.1 ps at FF in both
modes, static IR 1.13% on VDD and 1.39% on VSS (estimates) and 69.0 mW on the
workload at TT, as in the strip. Its own checks passed 7 of 7, its final
netlist is EQUIVALENT to the RTL and its hand-off views were read back
(integration notes). The strip gave SIGNOFF PASS again in both
configurations with its final DEF equal to release 1.4's. At the release
bars the mutant check stays open under the ``tool:`` row above, and
nothing else.

Release 1.4
-----------

Release 1.4 is a speed grade of release 1.3 (release run r24): clk_core at
0.832 ns (1.202 GHz) and clk_fab at 1.664 ns (601 MHz), still from one PLL
and edge-aligned 1:2, in release 1.3's place on the chip. The same layout is
signed off at 1.0 ns and 2.0 ns too.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The next modem needs a faster grade of the block. Release 1.3 had 28 ps of
setup at 1.0 ns, and its RTL at 0.832 ns missed by 94 ps after placement
(run r21), in the correlator lanes' complex multiplier, the first-path
detector's power and interpolation steps, the CORDIC, the Kalman unit's
multiplier and sums, and the descrambler's estimate. Each path was retimed
in its own unit: carry-save multiply-accumulate in the lanes, split phase
and step adders, carry-save power, a non-restoring divide and a CORDIC fold
stage in the detector, a carry-save digit-serial multiplier and prefix
adders in the Kalman unit, and the estimate in two stages in the
descrambler. Throughput in cycles holds, and so do the two latencies that
the requirements fix (ambiguity resolution in 2 cycles, write-back in 27 of
32). Other unit latencies moved by a few cycles.

Every SRAM now has a clock gate of its own, open only in the cycles of its
accesses, and the register file's read side one open while the FIFO holds a
word. At 1.2 GHz release 1.3's netlist read 2.98% of static drop on VSS, and
the gates cut the block's power on the workload from 111 mW to 69 mW at the
same clock. The grid gained M5 straps over every SRAM and M7 straps under
every M9 pair; M8, M9 and the bumps are unchanged.

The clock trees balance each clock gate's branch against the free ones by
sizing the gate and the buffers above it, so clk_core's registers now lie
12.9 ps apart at SS (53.9 ps in release 1.3), with the mean insertion still
within 10 ps of release 1.1's.

What stays
~~~~~~~~~~

The function and registers at every port, the outline, rows, pins and pin
order (release 1.3's, held by sign-off's ``[frozen]`` check), the port
budgets in nanoseconds, the mean insertion of clk_core and clk_fab, and
release 1.3's top-level bench, which is locked for this release.

Results
~~~~~~~

Release run r24: SIGNOFF PASS at 0.832 ns and 1.664 ns and at 1.0 ns and 2.0 ns, both modes, every own check passed, the final netlist equivalent to the RTL, hand-off passed. With the release bars both configurations fail the mutant check (23 of 30 by the design's own runs, against 26), because six mutants change only power; the verification page gives them. Setup +38.6 ps at SS, hold +5.0 ps at FF, static IR 1.39%, 69.0 mW on the workload.

Release 1.3's commit still rebuilds its layout, but its own sign-off run now
fails the lock item, because that commit's tree holds release 1.2's bench.

Release 1.3
-----------

Release 1.3 is a metal-only change on release 1.2's layout (release run
r20). Every cell, tap and decap keeps its master and place, and only the
signal wiring changes.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The status counters were 16 bits wide and wrapped. ``RE_DROPPED`` counts every
RE that arrives while the block is disabled, so it wrapped after 65,536 REs,
about half a millisecond, and a read then showed a small count. This was a
review finding on the register map. Release 1.3 makes the eight drop and
error counters (``OCC_NO_DESC``, ``OCC_TAG_MISMATCH``, ``OCC_TRUNCATED``,
``OCC_RESET``, ``DESC_DROPPED``, ``PROFILE_WAITS``, ``RE_DROPPED``,
``CTX_ERRORS``) saturate at 0xFFFF until the core reset clears them.
``OCC_DONE`` keeps wrapping, because software follows progress by its
differences; it must be read at least every 0.4 s. A full counter keeps its
clock gate closed and starts no status snapshot. ``ID`` reads 0x4D02_0008
(version 2), so software can tell the revision.

* The tree keeps release 1.2's sources. The RTL, specification and interface
  changes and the bench changes are patches in ``eco/``, applied to a copy.
* The metal-only stage confirms the eleven changed endpoints on directed
  patterns, maps the change onto 19 spare gates in six islands (AOI21,
  AOI22, OAI21, NAND2, NOR2 and inverters), routes the 51 changed nets with
  every other wire held, and proves the result equivalent to the new RTL.
* The masks to remake are M2 to M6 and V1 to V5. M1, M7, every layer of the
  cells and the grid's layers above M7 are unchanged.

The bench reads ``RE_DROPPED`` at 0xFFFF over the ring, with its gate and the
snapshot gates quiet while it stays full, and checks ``ID`` on every read;
the ring node's unit bench drives every counter past 0xFFFF and ``OCC_DONE``
through its wrap. Each new check failed on release 1.2's RTL. A review of the
plan (G1 to G7) and of the changed sections (H1 to H7) is entered in the
design review page. The tree's flow run once from scratch on the new RTL
(run r19) met every target that it judged.

Figures
~~~~~~~

SIGNOFF PASS on the change's configuration with and without the release
bars, ``signoff/pending`` empty, every own check passing, 0 cells added,
removed, resized or moved, and the final netlist equivalent to the patched
RTL (run r20). Setup +28.3 ps at SS and hold +6.0 ps (functional) and +4.6
ps (shift) at FF, against release 1.2's +28.3, +6.0 and +5.1: the worst
shift-mode hold, at a fabric input, moved with the reference register from
which sign-off counts its input delay. The clock trees, hold buffers, SLVT
share, IR and workload power are release 1.2's. 345.9 um of wire were added.
The README gives every target against its figure, and r20 sets both releases
side by side.

What stays open
~~~~~~~~~~~~~~~

* The SRAM views are typical only, so SRAM slacks, power and IR are
  estimates.
* One mutant (``fraction_setup``) survives, since it changes no output that
  the specification fixes.
* Only ``RE_DROPPED`` reaches 0xFFFF in a top-level run; the other seven
  counters' saturation is covered by the ring node's unit bench alone.
* The 102 spare flops are clocked while the block is idle.
* A spare buffer used for hold in a later metal-only change would not be
  counted by the hold-buffer check until the check is extended.

Release 1.2
-----------

Release 1.2 keeps release 1.1's function and rebuilds the layout from
scratch at release 1.1's footprint, with spare cells (release run r17).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 existed only as a functional ECO on release 1.0's layout, with
its RTL as patches, and the flow could close only the one netlist it was
tuned on: run from scratch on release 1.1's RTL, it moved the outline and
every pin, stopped at its own SRAM clock lead check and missed the clk_core
skew and the crossings check. The layout had no spare cells, so any change
after tape-out needed every mask. Release 1.2 fixes all three:

* The tree holds release 1.1's RTL and bench, equal file for file to the
  patched copy that release 1.1 built, and ``make test`` runs on it.
* The floorplan reads release 1.1's die, rows and pins from
  ``flow/footprint.def``. Sign-off's ``[frozen]`` check finds no change in
  the ports, pins, pin order or outline against release 1.1's layout, and
  the hand-off LEF's pins and pin order equal the footprint.
* The mean insertion of clk_core and clk_fab is held on release 1.1's
  figures, which the chip balances against, within 10 ps at SS and FF: a
  delay chain at each register tree's root, set at the tree step, on the
  first global route and, on sign-off's extraction, after routing. The SRAM
  clock leads are set again after routing too, aimed no earlier than the
  skew limit allows, and the flow stops on a miss.
* No scan chain ends on a flop that launches a crossing.
* 51 islands of spare gates and scan flops (867 cells, 110.8 um2) stand over
  the logic of every unit; the spare flops are clocked by the trees and on no
  chain.

The bench now reads the status registers through a core reset and judges
the parameter SRAM count for stores cut by a fabric reset; the RTL passed
both unchanged. A review of the plan (E1 to E5) and of the changed sections
(F1 to F14) is entered in the design review page.

The same flow run on release 1.0's RTL at the footprint (run r16) also met
every target that it judges, after a fix that it called for in the chain-end
rule.

Figures
~~~~~~~

SIGNOFF PASS with and without the release bars, ``signoff/pending`` empty,
every own check passing (run r17). Setup +28.3 ps at SS (release 1.1:
+44.0), hold +6.0 ps (functional) and +5.1 ps (shift) at FF (+6.2 and
+5.9); clk_core skew 73.4 ps at SS and 50.7 ps at FF over all sinks (61.2
and 47.7), clk_core's mean insertion 256.7 and 158.2 ps against release
1.1's 254.9 and 155.0, clk_fab's 271.7 and 169.8 ps against 271.9 and 170.0;
hold buffers 5.94% (5.22%); IR 2.21% and 2.73%; die 35,639 um2; power on the
workload 99.2 mW (99.4). The idle logic draws 2.07 mW against 1.91 mW,
because the spare flops are clocked. The README gives every target against
its figure, and r17 sets every figure of both releases side by side.

What stays open
~~~~~~~~~~~~~~~

* The SRAM views are typical only, so SRAM slacks, power and IR are
  estimates.
* One mutant (``fraction_setup``) survives, since it changes no output that
  the specification fixes.
* No ECO has used a spare cell yet. The functional ECO stage still places
  new cells; its mapping onto spares is described in the integration notes.
* The 102 spare flops are clocked while the block is idle (0.16 mW).
* clk_ring's insertion moved by 16 ps at SS and 9 ps at FF, and the scan
  inputs' hold margin in shift mode is a few picoseconds, so the chip must
  time the ring and scan ports again with release 1.2's views.
* clk_core's registers spread over 54 ps at SS, since the tree builder
  balances gated branches coarsely, which leaves 6.6 ps of the 80 ps skew
  limit.
* A stand-alone SDC names one reference register per clock, where sign-off's
  helper may pick another at each corner, so port slacks differ from
  sign-off's by up to 2 ps.

Release 1.1
-----------

Release 1.1 changes the RTL for idle power and nothing else, and was made as
a functional ECO on release 1.0's signed-off layout (run r13, repeated from a
clean clone by the release run r14).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The ranging engine is idle most of the time, so its idle power is what the
modem pays for it, and the requirements ask for clock gating throughout.
Release 1.0 broke its own idle rule in two places, which the specification
listed as exceptions. Both are gone:

* The status snapshot from clk_core to clk_ring is taken only after a status
  counter changes or a reset of either side, where release 1.0 repeated it
  without pause. A status read is at most 98 ns old, and exact once nothing
  has changed for that long.
* The first-path detector's working registers are clocked only while a
  detection runs (at most 816 cycles), and a result that waits for the
  Kalman unit waits behind a closed gate.

The specification states the idle rule without exceptions, and a review of
the changed sections found C7 to C15, which it now answers. The activity
runs judge the rule in full, fail on release 1.0's RTL and pass on release
1.1's, and catch both gates' enables stuck at 1.

The ECO
~~~~~~~

The RTL change is ``eco/release_1_1_rtl.patch``. ``make signoff`` rebuilds
release 1.0 from its commit, copies the changed logic into its routed layout
and places and routes only that. The ECO added 27 cells (one of them the new
scan flop, on chain 2), removed 3, moved one by 0.27 um and routed 65 of
55,179 nets again. Ports, pins, outline, the clock trees and every other
cell are unchanged, as sign-off's frozen check confirms. The equivalence
check proves the ECO's netlist equal to the new RTL. A flow from scratch on
the new RTL changed the outline and pins and missed the clk_core skew target,
so the ECO's layout is released.

Figures
~~~~~~~

SIGNOFF PASS with and without the release bars, ``signoff/pending`` empty,
every own check passing. Every figure of release 1.0 is kept: setup +44.0 ps
at SS, hold +6.2 ps (functional) and +5.9 ps (shift) at FF, clk_core skew
61.2 ps at SS and 47.7 ps at FF over all sinks, hold buffers 5.22%, IR 2.20%
and 2.73%, die 35,639 um2. The README gives every target against its figure.

On the bench's idle run (12.5 us with every clock running), sign-off's power
check gives the logic 1.910 mW against 1.918 mW on release 1.0's layout, and
the clock network 1.341 mW against 1.344 mW. The saving is small because
release 1.0's snapshot loaded its two 144-bit groups only every 67 ns or so.
The SRAMs add 84.9 mW in both, from their stated power and typical views, an
estimate.

The hand-off SDCs no longer source sign-off's helper: the reference register
of each port group is written out in plain SDC, and a timing run without the
helper reproduces the project's port slacks within 2 ps. Typical Liberty and
SPEF join the slow and fast views, with the same read-backs.

What stays open
~~~~~~~~~~~~~~~

* The SRAM views are typical only, so SRAM slacks, power and IR are
  estimates.
* The SRAM clock leads are not set again after routing (19 ps of skew
  margin).
* One mutant (``fraction_setup``) survives, since it changes no output that
  the specification fixes.
* The bench's parameter SRAM count would misjudge a reset that cuts off a
  fabric store after its SRAM read. No run does that.
* No bench run reads the status registers during a core reset; the
  specification says they read 0 then.
* A stand-alone SDC names one reference register per clock, where sign-off's
  helper may pick another at each corner, so port slacks differ from
  sign-off's by up to 1.9 ps.

Release 1.0
-----------

Release 1.0 is the layout of run r12, built from a clean clone by
``make signoff``. The RTL is the one frozen at commit b690fe1.

What is signed off
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
