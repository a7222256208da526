Moonbow-SLR integration notes
=============================

These notes are for the chip team that places ``moonbow_slr`` between the OFDM
demodulator and the L1 subsystem. Port behaviour is in the interface
specification; this page covers what the chip top must provide and what it
receives.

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
   * - Liberty (slow and fast)
     - one session per corner, each with its own libraries and extraction,
       from the functional SDC without its driving cell; functional mode
       only, so the scan inputs have no arcs
   * - scan-inserted netlist
     - written from the final database, with the chain order traced from it
   * - SPEF
     - extraction of the final database per corner
   * - SDC
     - ``constraints/moonbow_slr_func.sdc`` and
       ``constraints/moonbow_slr_shift.sdc``; both source the sign-off
       helper ``/opt/signoff/sdc.tcl`` for the port budgets
   * - pin order
     - a table generated from the final DEF: edge, index, pin, direction,
       layer and position
   * - hold report
     - the hold-buffer script, per clock, with SRAM inputs on their own line

``make handoff`` writes them all into ``build/handoff/`` with a checksum
manifest. None is kept in the repository; ``make`` rebuilds them from the
sources. The Liberty models include the 5% derate but not the clock
uncertainty, and must be timed with propagated clocks.

Outline and pins
----------------

The block is a strip of about 392 x 88 um (core 390.6 x 86.4 um) with 15 SRAM
macros along its long edges. Signals use M2 to M7. Power and ground come in
as block pins on M9; M8 and M9 must not be routed over the block by the chip
top.

The pin order is fixed by ``flow/pin_place.tcl``, which places every pin
before placement and marks it fixed. The exact positions are in the pin
order table of the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins, in order along the edge
   * - south
     - from the west corner over the first 35% of the west half:
       ``re_valid``, ``re_ready``, ``re_index[0..15]``, ``re_data[0..47]``,
       on M5
   * - north
     - just west of the north macro row: ``clk_core``, ``clk_fab``,
       ``rst_core_n``, ``rst_fab_n``, ``clk_ring``, ``clk_smp``,
       ``rst_ring_n``, ``rst_smp_n``, ``scan_en``, ``scan_mode``; then, over the north
       macros from west to east, the context port (request controls, peer,
       word, request data, response controls, response data) and the result
       stream (``tvalid``, ``tready``, ``tlast``, ``tdata[0..127]``), on M5
   * - west
     - from south to north, ``scan_in[i]`` followed by its share of
       ``ring_in_*`` (valid, write, ack, address, data), on M4
   * - east
     - the same order for ``scan_out[i]`` and ``ring_out_*``, on M4

Clocks and resets
-----------------

``clk_core`` and ``clk_fab`` must come from one PLL with rising edges
aligned, since every path between them is timed as a synchronous path.
``clk_smp`` and ``clk_ring`` are free. Each reset pin resets its own domain
only, after the isolation steps of the specification, and must be held low
for at least 100 ns with the clocks running. All four may be asserted
together at power-up.

Port timing
-----------

Each budget counts from the mean clock arrival at the block's registers, so
the chip top sees the block's insertion delay in its own clock tree balance.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``re_*``
     - clk_smp
     - 3.3 of 8.138
     - 3.3 of 8.138
   * - ``fab_*``
     - clk_fab
     - 1.0 of 2.0
     - 0.9 of 2.0
   * - ``ring_*``
     - clk_ring
     - 4.5 of 10.0
     - 4.5 of 10.0
   * - every port in scan shift
     - scan_clk
     - 4.5 of 10.0
     - 4.5 of 10.0

Inputs are driven as by ``BUFx2_ASAP7_75t_L``, and each output drives
10 fF.

Test
----

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. In scan shift
the chip drives all four clock ports from its 100 MHz test clock and holds
``scan_mode`` and ``scan_en`` at 1. There are 16 chains between
``scan_in[i]`` and ``scan_out[i]``. Every scan flop inverts the shifted bit,
since ASAP7's scan flop has only an inverted output, and lockup latches keep
their input's polarity. The chain order comes with the netlist.

Power
-----

Each SRAM is counted at 3 mW in the static IR analysis, and the block's own
drop is held within 3% per rail. The chip's drop above the block's M9 pins
comes on top of that, so the chip budget must leave room for it.
