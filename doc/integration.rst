Moonbow-SLR integration notes
=============================

These notes are for the chip team that places ``moonbow_slr`` between the OFDM
demodulator and the L1 subsystem. Port behaviour is in the interface
specification. This page covers the views, the pins, the clocks, the resets,
test and power, with the figures of release 1.4 (release run r24). Release
1.4 is the block's speed grade: clk_core at 0.832 ns (1.202 GHz) and clk_fab
at 1.664 ns, from one PLL as before, with release 1.3's function at every
port and release 1.3's outline, pins and pin order. The same layout is signed
off at 1.0 ns and 2.0 ns as well, so it also drops into a chip that keeps the
requirements' clocks.

Release 1.4 for the chip
------------------------

* Clocks: clk_core 0.832 ns and clk_fab 1.664 ns, still edge-aligned 1:2;
  clk_smp, clk_ring and the 100 MHz scan clock are unchanged. The layout is
  signed off at 1.0 ns and 2.0 ns too (``signoff/moonbow_slr_1g.toml``), and
  the hand-off has Liberty and a stand-alone SDC for both clock sets.
* Function and registers are release 1.3's: ``ID`` reads 0x4D02_0008 and the
  eight drop and error counters saturate.
* Latencies: throughput in cycles is unchanged (26,112 clk_core cycles an
  occasion at 8 lanes, 21.72 us at 0.832 ns). Ambiguity resolution still
  takes 2 cycles and write-back 27 cycles of the 32 allowed. Some internal
  latencies moved by one or a few cycles (specification, "Main budgets");
  the time of a result record is free in the interface, and it moves by no
  more than those few cycles.
* Port timing: the budgets keep their values in nanoseconds, so the fabric
  ports keep 1.0 ns of input and 0.9 ns of output delay, now of 1.664 ns
  (see "Port timing").
* Insertion delay: the mean arrival at the registers stays within 10 ps of
  release 1.1's, which the chip's tree is balanced to (clk_core +3.3 ps at SS
  and +6.2 ps at FF, clk_fab -1.2 and -2.2 ps; see "Clocks").
* Power at TT on the workload is 69.0 mW at 0.832 ns and 65.7 mW at 1.0 ns,
  against 99.2 mW in release 1.3 at 1.0 ns: every SRAM is now clocked only in
  the cycles of its accesses. Static IR inside the block is 1.13% on VDD and
  1.39% on VSS, from the same proposed bump array (see "Power").
* The layout is new from scratch, so every mask changes, and the spare cells
  are placed again (1.5% of the cell area in islands, all free).

Release 1.3 was a metal-only change on release 1.2's layout (release run
r20): ``ID`` version 2 and saturating counters, with M2 to M6 and V1 to V5
remade.

Release 1.6 for the chip: in progress
-------------------------------------

Release 1.6 is not yet released. It keeps every port, pin, pin order, clock
and latency of releases 1.4 and 1.5, and both outlines are laid out again
from scratch. The figures below are those of run r38, whose layouts are
signed off at both clock sets, and both outlines' hand-off views were written
and read back in r38.

* Peer state: bit 225 of the state record is now ``antenna``, the antenna
  whose phase the peer's filter follows. Software that loads a state with
  ``init`` 1 sets it as it wants the track to continue (a store returns it);
  a state loaded with ``init`` 0 lets the next occasion choose the stronger
  antenna. Bits 255:226 stay reserved.
* First path: a tap above the threshold is taken only when neither of the
  next two taps exceeds four times its power, so a path between taps no
  longer reports its sidelobe (specification, "First-path detector").
* Resets: ``re_ready`` and ``fab_ctx_req_ready`` fall as their own domain
  starts its reset, a few cycles earlier than before; a context request
  taken before then is carried out (interface, "Context port"). At a core
  reset ``fab_ctx_req_ready`` falls when fab sees core busy, while a
  response already offered on ``fab_ctx_rsp_valid`` stays up until fab's
  side of the crossing enters its reset behind core's own, about 38 ns
  after ``rst_core_n`` falls at worst with clk_core at 1 ns and clk_fab at
  2 ns.
* Insertion delay, late arrival at the registers with the derate (own
  clock-tree check): strip clk_core 261.0 / 165.7 ps at SS / FF (+6.1 /
  +10.7 from release 1.1's figures), clk_fab 273.0 / 166.9 ps (+1.1 / -3.1);
  corner clk_core 251.8 / 156.5 ps (+4.3 / +2.9 from release 1.5's), clk_fab
  208.2 / 130.1 ps (+13.5 / +9.8). The strip's clk_core at FF and the
  corner's clk_fab at SS are beyond the 10 ps that the chip's trees balanced
  to releases 1.4 and 1.5 allow, and stay open (``signoff/pending``).
* Static IR at 0.832 ns: 1.25% on VDD and 1.51% on VSS in the strip, 1.13%
  and 1.39% in the corner.
* Power at TT and 0.832 ns on the workload (estimates on typical-only SRAM
  views): 68.37 mW in the strip and 68.27 mW in the corner (releases 1.4 and
  1.5: 69.0 and 68.96 mW). Idle, the logic without the SRAMs draws
  1.637 mW (strip) and 1.641 mW (corner) against releases 1.4 and 1.5's
  2.548 and 2.471 mW (``make idle-power-corner``).
* Setup at SS is +2.5 ps (strip) and +8.3 ps (corner) at 0.832 ns, since the
  flow now gives slack to spare to power.
* Clock gating: the correlator and its lanes hang on an upper clock gate, so
  their clock branch stops while the correlator has no work (specification,
  "Upper clock gates").
* Spare flops sit behind a spare clock gate of their clock in each island,
  closed until a metal-only change uses one. Such a change also moves that
  gate's functional enable from the island's tie net to the new register's
  load enable (see "Changes after tape-out"). The 56 islands hold 102 spare
  flops on clk_core, 4 on clk_fab, 5 on clk_ring and 1 on clk_smp.

Release 1.5 for the chip: the corner slot
-----------------------------------------

Release 1.5 is release 1.4's design laid out a second time for the next
modem's slot at the south-west corner of the L1 subsystem. The figures below
are those of its release run r30. Function, registers, clocks, latencies and the port budgets are
release 1.4's, and the strip's layout stays as released. The corner layout
is signed off at the grade's clocks (``signoff/moonbow_slr_corner.toml``,
name ``moonbow_slr-corner``) and at 1.0 ns and 2.0 ns
(``signoff/moonbow_slr_corner_1g.toml``, ``moonbow_slr-corner-1g``), and
``make OUTLINE=corner handoff`` writes its views with the same read-backs as
the strip's.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 266.76 x 133.38 um (35,580 um2, 2.00:1), the core 264.708 x
129.06 um, with the 15 SRAMs in a south row from the west corner and a north
row from the east corner. Signals use M2 to M7 and the supplies enter on M9,
as in the strip. The pins come from ``flow/footprint_corner.def``; North and
south edges run west to east, west and east edges south to north, and the
pin order table in the hand-off gives each position.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Pins
     - Order along the edge
   * - west
     - 84
     - from y 4.0 um, 0.576 um apart: ``rst_smp_n``, ``clk_smp``,
       ``re_valid``, ``re_ready``, ``re_index[0..15]``, ``re_data[0..47]``
       (to y 42 um); ``scan_in[0..15]`` spread from y 4 to 127 um, one at
       each chain band's height, on M4
   * - north
     - 407
     - from x 96.0 um, 1.152 um apart: ``scan_mode``, ``scan_en``,
       ``rst_fab_n``, ``rst_core_n``, ``clk_fab``, ``clk_core``; from
       x 110.0 um, 0.384 um apart, the context port (request controls,
       peer, word, request data, response controls, response data); from
       x 221.0 um, 0.336 um apart, the result stream (``tvalid``,
       ``tready``, ``tlast``, ``tdata[0..127]``), on M5
   * - south
     - 53
     - the west half, from x 30.0 um, 0.576 um apart: ``rst_ring_n``,
       ``clk_ring``, ``ring_in_*`` (valid, write, ack, address, data), on M5
   * - east
     - 67
     - the south half, from y 6.0 um, 0.768 um apart: ``ring_out_*`` (valid,
       write, ack, address, data, to y 44.4 um); ``scan_out[0..15]`` spread
       from y 4 to 127 um like the scan inputs, on M4

Clocks
~~~~~~

The chip's tree for this slot is balanced to the block's own insertion, so
the corner has no aim tied to release 1.1. Late arrival at the registers
with the 5% derate, on sign-off's extraction (own clock-tree check, run r30):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Mean at SS (ps)
     - Latest / skew at SS
     - Mean at FF (ps)
     - Latest / skew at FF
   * - clk_core
     - 247.5
     - 253.4 / 41.7
     - 153.6
     - 160.9 / 38.8
   * - clk_fab
     - 194.7
     - 202.5 / 44.0
     - 120.3
     - 127.8 / 30.6
   * - clk_smp
     - 129.8
     - 134.5 / 6.3
     - 79.5
     - 85.3 / 7.1
   * - clk_ring
     - 257.4
     - 263.2 / 12.6
     - 157.9
     - 162.4 / 10.8

The skew counts every sink, SRAM pins included. clk_core's registers lie
within 13.8 ps at SS and 15.9 ps at FF. clk_fab's registers arrive 52.8 ps
before clk_core's at SS; every path between the two clocks is timed with
both trees as built, so the chip must feed them edge-aligned at the ports
and take the two means above as the block's insertion.

Port timing
~~~~~~~~~~~

The budgets are release 1.4's (see "Port timing" below). The stand-alone
SDC read back on the netlist and SPEF gives these worst slacks per port
group in functional mode at the grade's clocks (``make OUTLINE=corner
handoff``, run r30):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Group
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``re_*`` in / out
     - 4,172.5 / 4,273.4
     - 101.2 / 210.2
     - 4,360.1 / 4,420.7
     - 20.5 / 109.4
   * - ``fab_*`` in / out
     - 56.9 / 405.6
     - 35.0 / 114.2
     - 290.2 / 450.8
     - 10.3 / 53.5
   * - ``ring_*`` in / out
     - 4,424.5 / 4,829.0
     - 25.6 / 120.4
     - 4,769.1 / 4,993.6
     - 22.4 / 57.1

The worst fabric input is ``fab_res_tready`` into the result queue at SS
(56.9 ps), and at FF hold ``fab_ctx_req_data[76]`` (10.3 ps).

Power and IR
~~~~~~~~~~~~

The grid is the strip's, and the static drop is fed at a proposed bump
array of 45 points per rail: one bump per rail every 51.2 um in three
staggered rows at y 22, 66 and 110 um, VDD at x 20.2 + 51.2k um in the
first and third rows and 45.8 + 51.2k um in the second, VSS 22.4 um east of
VDD in the first and third rows and 28.8 um west in the second (15 bumps a
rail, the strip's density), with three feed points along the M9 strap under
each bump (``signoff/outline_corner.toml``). The drop is 1.13% on VDD and
1.39% on VSS at 0.832 ns (1.10% and 1.35% at 1.0 ns), worst at the RE FIFO's
register file in the south-west corner, as in the strip. Power on the
workload at TT is 69.0 mW at 0.832 ns and 65.6 mW at 1.0 ns (strip 69.0 and
65.7 mW); idle, 49.74 mW against the strip's 49.81 mW, with 0.10 mW less in the clock network (``make idle-power-corner``). These figures rest on typical-only SRAM views
and are estimates (run r30).

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Made by
   * - GDS
     - a copy of the final (ECO) GDS; the five SRAM cells are empty, since
       these SRAMs have no layout
   * - LEF
     - an abstract of the final database, pins on M4 and M5, supplies on M9
   * - Liberty (func and shift, slow, typical and fast)
     - ``moonbow_slr_<mode>_<corner>.lib``, one layout-tool session per mode
       and corner with that corner's libraries only (the kit's SS, TT and FF
       views), from the mode's SDC without its driving cell and from the
       hand-off's SPEF of that corner. In shift mode each clock port takes a
       clock of its own, so every arc relates to its own pin; the chip top
       gives all four pins the test clock. Functional models have no arcs on
       the scan inputs, which that mode holds
   * - scan-inserted netlist
     - written from the final database, with the chain order traced from it
   * - SPEF (slow, typical and fast)
     - extracted from the final DEF as sign-off extracts it (OpenROAD's
       extractor, the platform's rules and cut resistances); the rules hold
       one RC model and name no corner, so sign-off and the hand-off give all
       three corners the same wires
   * - SDC (func and shift)
     - ``moonbow_slr_func.sdc`` and ``moonbow_slr_shift.sdc``, which stand
       alone: plain SDC that sources nothing and reads no environment
       variable. ``flow/handoff_sdc.tcl`` writes them from the project's
       constraints as sign-off reads them, evaluated on the hand-off netlist
       with the SPEF of every corner. Each port budget names its clock and a
       reference register of that clock, and the file's header gives the
       registers' arrival at each corner
   * - pin order
     - a table generated from the final DEF: edge, index, pin, direction,
       layer and position
   * - hold report
     - ``moonbow_slr.hold.rpt``: hold-buffer area per clock against the 10%
       budget (SRAM inputs apart), hold WNS per clock in both modes at every
       corner, and shift hold at the fast corner per scan chain with each
       chain's length

``make handoff`` writes them all into ``build/handoff/`` and reads each back
with a tool other than the one that wrote it: the GDS with a GDSII reader of
the project's own against the LEF, the DEF and the pin order; the LEF in
OpenROAD against the DEF; the netlist and SPEF in OpenSTA, as sign-off times
the layout (``HANDOFF_SIGNOFF_REPORT`` names sign-off's ``report.json`` to
compare the worst slacks with); the SDCs in OpenSTA without the sign-off
helper, where every object they name must exist and the worst setup and hold
slack of each clock and of each port group (``re_``, ``fab_``, ``ring_``,
``scan_`` and the resets) must lie within 2 ps (``HANDOFF_SDC_TOLERANCE``), or within the
reference offset that the SDC's header states and 0.1 ps where that is more
(see below), of the project's SDC with the helper at every corner; each Liberty model in
OpenROAD as the one instance of a top, where every port budget of the SDC
must be met and no port may show much more slack than in the netlist.
``MANIFEST.txt`` lists each view with its writer, its read-backs and their
verdicts, what stays unchecked and why, and the checksums;
``moonbow_slr.handoff_summary.txt`` holds the figures, among them the
reference registers of the port budgets. None is kept in the repository;
``make`` rebuilds them from the sources. ``make handoff-cases`` damages a
copy of a finished hand-off one way at a time and shows each read-back
failing. The Liberty models include the 5% derate but not the clock
uncertainty, and must be timed with propagated clocks.

The port budgets count from the clock's arrival at a reference register of
the block, which the SDC names. A model does not carry that arrival: a top
gives its outside registers the register's arrival, which the SDC's header
and the summary list per corner. Sign-off's helper picks the reference
register at each corner on its own, the one nearest the clock's mean arrival
there, and the picks differ from corner to corner. A plain SDC names one
register a clock for all corners (the timer keeps one reference pin per port
and clock, for ``-max`` and ``-min`` delays alike), so the hand-off names the
register whose early and late arrivals lie nearest those of each corner's own
pick. Port slacks can differ from sign-off's by that gap, which the SDC's
header states for each clock and the read-back holds to the tolerance above.
In run r38 the gap was at most 1.14 ps in the strip and 1.53 ps in the
corner, so ports read up to that much apart from sign-off. A chip that
needs them closer must time those ports with each timing corner's own
reference register from the summary.

Figures that rest on SRAM paths are estimates, because the SRAM views are
typical only and carry a 10% derate at every corner. This holds for the SRAM
setup and hold slacks, the power and the IR drop.

Outline and pins
----------------

The die is 392.85 x 90.72 um (core 390.8 x 86.4 um) with 15 SRAM macros
along its long edges. Signals use M2 to M7. Power and ground come in as block
pins on M9, and the chip top must not route M8 or M9 over the block.

Every signal pin comes from the block's footprint, ``flow/footprint.def``,
which holds release 1.1's die, rows and pins and which the floorplan reads;
the pins are fixed before placement. The hand-off's read-back holds the LEF
pins and the pin order table to it. The exact positions are in the pin order
table. North and south edges run west
to east, west and east edges south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order along the edge
   * - south
     - 66
     - from the west corner over the first 35% of the west half:
       ``re_valid``, ``re_ready``, ``re_index[0..15]``, ``re_data[0..47]``,
       on M5
   * - north
     - 411
     - just west of the north macro row: ``clk_core``, ``clk_fab``,
       ``rst_core_n``, ``rst_fab_n``, ``clk_ring``, ``clk_smp``,
       ``rst_ring_n``, ``rst_smp_n``, ``scan_en``, ``scan_mode``; then over
       the north macros from west to east the context port (request
       controls, peer, word, request data, response controls, response
       data) and the result stream (``tvalid``, ``tready``, ``tlast``,
       ``tdata[0..127]``), on M5
   * - west
     - 67
     - from south to north, ``scan_in[i]`` followed by its share of
       ``ring_in_*`` (valid, write, ack, address, data), on M4
   * - east
     - 67
     - the same order for ``scan_out[i]`` and ``ring_out_*``, on M4

Clocks
------

``clk_core`` and ``clk_fab`` must come from one PLL with rising edges
aligned, since every path between them is timed as a synchronous path.
``clk_smp`` and ``clk_ring`` are free. The chip top balances its own clock
tree against the block's insertion delay below: the late arrival at the
registers, from the clock pin with the 5% derate, on sign-off's extraction
(own clock-tree check). The mean over the registers is the reference. Release
1.2 holds it for clk_core and clk_fab within 10 ps of release 1.1's (see the
specification, "Insertion delay"); clk_smp and clk_ring are not held, and
their change is given.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Clock
     - Release
     - Mean at SS (ps)
     - Latest / skew at SS
     - Mean at FF (ps)
     - Latest / skew at FF
   * - clk_core
     - 1.1 (r13)
     - 254.9
     - 272.8 / 61.2
     - 155.0
     - 168.4 / 47.7
   * - clk_core
     - 1.2, 1.3 (r17, r20)
     - 256.7 (+1.8)
     - 286.1 / 73.4
     - 158.2 (+3.2)
     - 181.2 / 50.7
   * - clk_core
     - 1.4 (r24)
     - 258.2 (+3.3)
     - 265.4 / 43.9
     - 161.2 (+6.2)
     - 171.9 / 42.0
   * - clk_fab
     - 1.1 (r13)
     - 271.9
     - 280.5 / 19.9
     - 170.0
     - 178.0 / 13.6
   * - clk_fab
     - 1.2, 1.3 (r17, r20)
     - 271.7 (-0.2)
     - 282.9 / 50.8
     - 169.8 (-0.2)
     - 176.4 / 33.8
   * - clk_fab
     - 1.4 (r24)
     - 270.7 (-1.2)
     - 276.1 / 39.1
     - 167.8 (-2.2)
     - 173.2 / 25.1
   * - clk_smp
     - 1.1 (r13)
     - 148.3
     - 154.4 / 18.3
     - 97.0
     - 101.1 / 12.9
   * - clk_smp
     - 1.2, 1.3 (r17, r20)
     - 141.4 (-6.9)
     - 146.7 / 10.9
     - 91.7 (-5.3)
     - 94.9 / 7.2
   * - clk_smp
     - 1.4 (r24)
     - 150.8 (+2.5)
     - 156.0 / 12.8
     - 95.5 (-1.5)
     - 100.1 / 11.2
   * - clk_ring
     - 1.1 (r13)
     - 203.4
     - 206.2 / 12.8
     - 123.8
     - 127.2 / 11.0
   * - clk_ring
     - 1.2, 1.3 (r17, r20)
     - 219.5 (+16.1)
     - 224.0 / 18.1
     - 133.0 (+9.2)
     - 136.9 / 13.6
   * - clk_ring
     - 1.4 (r24)
     - 172.6 (-30.8)
     - 182.1 / 20.0
     - 105.2 (-18.6)
     - 111.4 / 14.4

The skew counts every sink, SRAM clock pins included. The SRAM clock pins of
clk_core and clk_fab are clocked 26 to 44 ps ahead of the registers' mean
arrival at SS in release 1.2 (see the specification, "Skew budget"). The
port budgets count from a reference register's arrival, which the hand-off
SDC names, so the block's own port timing does not move with its insertion.
At the chip, a port on a clock whose insertion moved by some picoseconds
gains or loses that much: an input captured later loses hold, an output
launched later loses setup downstream. In functional mode each move stays
within half the least margin of the ports that it shrinks: clk_ring's
+9.2 ps at FF against the ring inputs' 40.3 ps of hold (release 1.1,
hand-off read-back of run r14), and clk_smp moved earlier, which shrinks only
the RE inputs' setup (over 4 ns). In shift mode the scan inputs have only a few
picoseconds of hold at FF, and clk_ring moved by 9.2 ps at FF, so the chip
must time the scan and ring ports again with release 1.2's views rather
than take the LEF as a drop-in there. In release 1.4 clk_ring's tree is
31 ps shorter at SS and 19 ps at FF than release 1.1's, and clk_smp's within
3 ps; the chip must time the ring and scan ports with release 1.4's views.

Port timing
-----------

Each budget counts from the mean clock arrival at the block's registers, so
a port's delay inside the block is what is left of the period after the
budget. Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 20 20

   * - Ports
     - Mode
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``re_*``
     - func
     - clk_smp
     - 3.3 of 8.138
     - 3.3 of 8.138
   * - ``fab_*``
     - func
     - clk_fab
     - 1.0 of 1.664 (of 2.0 at 1.0 GHz)
     - 0.9 of 1.664 (of 2.0 at 1.0 GHz)
   * - ``ring_*``
     - func
     - clk_ring
     - 4.5 of 10.0
     - 4.5 of 10.0
   * - every port
     - shift
     - scan_clk
     - 4.5 of 10.0
     - 4.5 of 10.0

Inputs are driven as by ``BUFx2_ASAP7_75t_L``, and each output drives
10 fF.

Resets
------

Each of ``rst_core_n``, ``rst_fab_n``, ``rst_smp_n`` and ``rst_ring_n``
resets its own clock domain only, and all four may be asserted together at
power-up. A pin must stay low for at least 100 ns and for 8 cycles of the
slowest clock of its domain and its neighbours, with the clocks running.
Assertion and release are both synchronized in the domain's own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Sequence and effect
   * - core
     - The neighbours (smp, fab and ring) close their ports toward core, then
       the datapath, the status counters and the core side of every crossing
       are cleared. ``re_ready`` and ``fab_ctx_req_ready`` are low
       meanwhile. Records already in the result queue still leave.
   * - fab
     - Core closes its side of the fabric interface, then the result queue
       and both fabric ports are cleared. Queued records and a partial
       context access are lost, without writing the SRAMs. The datapath runs
       on.
   * - smp
     - Core closes the FIFO's read side, then the FIFO's write side and
       ``re_ready`` are cleared. An occasion being received is discarded and
       counted in ``OCC_RESET``.
   * - ring
     - Core closes its side of the handshakes, then the configuration
       registers return to their defaults and the descriptor queue is
       cleared. ``ring_out_valid`` is 0 during the reset. Occasions already
       paired run on.

The internal reset of a domain begins within about 60 ns of its pin falling
and ends two of its own cycles after the synchronizer sees the pin high. The
neighbours reopen two of their cycles later.

Test
----

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. In scan shift
the chip drives all four clock ports from its 100 MHz test clock and holds
``scan_mode`` and ``scan_en`` at 1. ``scan_mode`` holds every internal reset
inactive and ``scan_en`` opens every clock gate.

There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``, of 540 or 541
scan flops each (0.2% apart), 8,646 scan flops in all, in both outlines (run
r38). Every scan flop (``SDFHx1``) inverts the shifted bit, since ASAP7's
scan flop has only an inverted output, so a chain of n flops inverts its data
when n is odd (the chain file marks each). A lockup latch (``DLLx1``) sits
where a chain passes from one clock tree to another and keeps its input's
polarity: 26 in the strip and 17 in the corner (run r38). The reset
synchronizers' flops are not in the chains. The chain order comes with the
netlist. Shift-mode hold at FF is met on every chain, with +5.1 ps on the
worst in the strip and +5.2 ps in the corner (run r38). The 112
spare flops (``spare_*``), 102 on clk_core, 4 on clk_fab, 5 on clk_ring and 1
on clk_smp in 56 islands of both outlines (run r37), are on no chain.
An ECO that uses one splices it into a chain and writes the chain file
again.

Power
-----

Power and ground enter on M9 block pins. The static IR drop within the block
is at most 3% per rail, counting every SRAM at 3 mW when active, with the
supplies fed at a proposed bump array of 45 points per rail: 1.13% on VDD and
1.39% on VSS at 0.832 ns (1.10% and 1.35% at 1.0 ns; release 1.3 had 2.21%
and 2.73% at 1.0 ns), worst at the RE FIFO's register file in the south-west
corner (run r24). The chip's drop above the M9 pins adds to this, so the
chip's budget must keep the block's 3% apart from its own share. Power on the
workload at TT is 69.0 mW at 0.832 ns and 65.7 mW at 1.0 ns (release 1.3:
99.2 mW at 1.0 ns), of which 51.6 mW is the SRAMs (45 mW from the 3 mW each
that the specification states, and the rest from the SRAM views' internal
power, now paid only in the cycles of an access); both parts rest on
typical-only SRAM views and are estimates. Idle, the block draws 49.8 mW at 0.832 ns against release 1.3's 87.0 mW at 1.0 ns; without the SRAMs 2.55 mW against 2.07 mW, the rise being the clock network at the faster clock (``make idle-power``, run r24).

Changes after tape-out
----------------------

The layout carries spare cells (see the specification, "Spare cells"), so a
small logic change can be made in metal only. Such a change keeps every cell,
tap and decap with its master and in its place, and changes only the signal
wiring: M2 to M7, the vias V1 to V6, and the M1 landing under each new V1 via.
V0 and the layers below belong to the cells alone. The power grid has the M1
and M2 rails, the straps on M5 to M9 and the vias between them, and it must
keep every shape. V7 to M9 carry nothing but the grid. Release 1.3 is such a
change on release 1.2's layout.

A metal-only change is made by its own stage on the released layout. Release
1.3's stage is ``eco/metal_eco.mk`` at release 1.3's commit, which the tree
no longer carries since it folded the change in; a later change would take it
from there. It runs in these steps:

1. The tree rebuilds the released layout (``make eco``), and the stage checks
   that its DEF equals the released one byte for byte.
2. The endpoints that the RTL change alters are listed by hand from the
   change, for release 1.3 in ``eco/release_1_3_endpoints.txt``. The two
   synthesized netlists are then compared on directed patterns
   (``eco/changed_points.py``): every address of the register ring with
   every valid, write and acknowledge, and each status counter at all ones
   in half the patterns. The stage stops unless the changed endpoints are
   exactly the listed ones. Random patterns alone would miss both changes of
   release 1.3, since saturation shows only with sixteen counter bits at 1
   and the ID only on a read of one address.
3. ``eco/metal_edits.py`` plans the edits on the routed netlist. A spare is
   free while every input is on its island's tie net and its output drives
   nothing, since a used spare keeps its name. Each edit
   builds its function from nets that the layout already has (the counter's
   carry into bit 15, its top bit, the event flop's output) on a spare of
   the island nearest to the cells it joins, with the spare's inputs cut from
   the island's tie cell. Spares that stay unused keep their inputs tied. The
   plan is judged by simulating the edited netlist and the new synthesized
   netlist on the same directed patterns: the listed endpoints must match,
   and no other endpoint that an edit reaches may change.
4. The edits are made on the base DEF, and the nets whose pins changed lose
   their wires (``eco/metal_edit.tcl``). In a scratch session every other
   net becomes a special net with its wires as fixed shapes, so that the
   router cannot move neighbours or clock trunks, and the changed nets are
   routed on M2 to M7 (``eco/metal_route.tcl``). Only their wiring is taken
   back into the DEF (``eco/metal_splice.py``). The dont_touch marks of the
   spares and their tie nets, which a DEF does not carry, are set again from
   the base database.
5. The stage runs no repair round and no clock round, since these repair
   only by adding, resizing or swapping cells. It compares the final DEF with
   the base (``eco/metal_report.py``: every cell's master, place and
   orientation, the grid and the pins), checks again on the final netlists
   that only the listed endpoints changed, proves the final netlist
   equivalent to the patched RTL, and times the layout on
   parasitics extracted as sign-off extracts them, at SS, TT and FF in both
   modes, one session each (``eco/metal_timing.tcl``). It stops on any
   failed step, negative slack or changed cell. A miss that the change
   causes would get a named edit of its own (an inverter pair, another
   spare, or another route; a spare buffer for hold would first need the
   hold-buffer check to count it, see the specification, "Spare cells").

The stage's comparison of the DEFs also fails if the special wiring of the
grid changed on any layer (``make metal-report``, which ``make signoff`` runs
again), since sign-off's ``[frozen]`` table cannot hold the grid below V7
without holding the signal wiring there too. The change has its own sign-off
configuration with the same limits. Its ``[frozen]`` table takes the released
DEF as its start, keeps ``base_layers``, ports, pins, pin order and outline,
and holds every shape of V7, M8, V8 and M9. M1 cannot be held there: sign-off
counts a via on each layer it joins, so every new V1 via shows as a change of
M1. No spare is
listed under ``except`` either, because ``base_layers`` compares masters and
places, not connections, so a used spare is no change. The change's own
targets are zero cells added, removed, resized and moved. The masks to remake
are read from the two releases' GDS, compared layer by layer with each
layer's shapes merged (``make metal-layers``).

A change that needs a new flop would take the nearest free spare flop of the
same clock: its clock pin is already a sink of that clock's tree, its scan
enable joins the nearest ``scan_en`` leaf net, and it is spliced into the
nearest chain after a flop of the same clock that is not the chain's last,
with the chain file written again. From release 1.6 the spare flops of an
island sit behind a spare clock gate of their clock, whose functional enable
is tied low until then: the change also moves that enable from the island's
tie net to the new register's load enable (or to a high level from a spare
inverter for a register that loads in every cycle). The gate's test enable
is on ``scan_en`` from the start, so the chain shifts. The chains must then stay within 10% of
each other, with shift hold met at FF on every chain. Release 1.3 needs no
spare flop.

A change too large for the spares is made by the functional ECO stage
(``eco/eco.mk``), which copies the changed cones into the routed database as
new cells and runs the repair rounds. That needs every mask, and is how
release 1.1 was made on release 1.0's layout.
