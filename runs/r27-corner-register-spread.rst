r27: the corner outline with the register spread held
=====================================================

Run r26 left clk_core's registers 27.8 ps apart at SS in the corner
outline, against 20 ps. The clock balancing sizes every clock gate and tree
buffer for the mean of its registers, but only a clock gate could take a
delay buffer ahead of it, and the early leaves were tree buffers at the
smallest size whose input capacitance the balancing allows. In the corner's
settings (``MOONBOW_CLOCK_BRANCH_DELAY = 1``) a tree buffer now takes one
too. The strip keeps the setting off, and its final DEF rebuilt at 8 threads
stayed the same (sha256 ``5020a884...``, equal to release 1.4's commit
rebuilt the same way). The whole corner flow ran again from the floorplan
(7 min 4 s, 8 threads), then sign-off in both configurations with
``--record``, the own checks, the equivalence of the final netlist and the
hand-off.

.. code-block:: text

   clock trees, own check on sign-off's extraction      r26      r27
   clk_core registers at SS: earliest / latest (ps)    231.0 / 258.9   242.0 / 258.5
   clk_core register spread at SS / FF (ps)             27.8 / 25.0     16.5 / 17.3
   clk_core all sinks at SS / FF (ps)                   51.1 / 40.0     42.5 / 41.1
   PASS clk_core register spread 16.5 ps from the earliest to the latest register at SS (at most 20)

Sign-off:

.. code-block:: text

   SIGNOFF PASS moonbow_slr-corner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS moonbow_slr-corner-1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.030488 ns, u_first_path.power_carry_q[0] -> u_first_path.power_q[31]      (0.832 ns)
   setup/func/SS  0.1985 ns                                                                    (1.0 ns)
   hold/func/FF   0.005013 ns, lane 6 param_step[17] -> lane 7 step[17] (scan input)
   hold/shift/FF  0.005013 ns, the same path
   drop/VDD 1.1273 %, drop/VSS 1.3889 % at u_re_fifo.u_storage.u_macro (5.206, 16.08)

``record`` was not applicable because these runs wrote the corner's rows of
``runs/signoff.csv``. Worst paths, with what limits each:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Path
     - Slack (ps)
     - Start, end and limit
   * - setup, clk_core, SS
     - +30.5
     - ``u_first_path.power_carry_q[0]`` to ``power_q[31]``: the final
       ripple of the detector's carry-save power, 24 cells of which 14 are
       full adders' carry outputs, and a 30 ps hold buffer on the D pin for
       its scan input; cells
   * - setup, clk_fab, SS
     - +77.0 (sign-off's extraction), +65.7 (flow's)
     - ``fab_res_tready`` to the result-queue SRAMs' address: the port
       budget of 1.0 ns of 1.664 ns
   * - setup, clk_smp, SS
     - +3,674 (flow's)
     - the FIFO's closed-handshake synchronizer into a lockup latch; none
   * - setup, clk_ring, SS
     - +4,340 (flow's)
     - ``ring_in_addr[5]`` to the ring output register: the port budget of
       4.5 ns
   * - hold, func, FF
     - +5.0
     - lane 6 ``param_step[17]`` to lane 7 ``step[17]``, a scan hop: the
       flow's hold margin of 5 ps
   * - hold, shift, FF
     - +5.0
     - the same scan hop; the chains' worst is +5.1 ps over 16 chains

The own checks passed, 7 of 7: hold buffers 4.79% of the cell area (clk_core
2.94%, its SRAM inputs 0.43%, clk_fab 0.31%, its SRAM inputs 0.20%, clk_ring
0.69%, clk_smp's SRAM inputs 0.22%), SLVT 3.0% (1,619 of 53,535), 53.4% at
the floorplan, 16 chains of 535 to 536 flops, shift hold +5.1 ps at FF, and
the clock trees above. ``make OUTLINE=corner final-equivalence`` gave
EQUIVALENT. ``make OUTLINE=corner handoff`` passed 8 of 8, with the LEF's
611 pins and the pin order equal to ``flow/footprint_corner.def``, and the
read-back of the netlist within 0.00 ps of sign-off at every corner.

Against release 1.4's layout (r24):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Strip (r24)
     - Corner (r27)
   * - die, utilization at the floorplan / end
     - 392.85 x 90.72 um, 54.1% / 56.7%
     - 266.76 x 133.38 um, 53.4% / 56.5%
   * - setup SS at 0.832 / 1.0 ns (ps)
     - +38.6 / +206.6
     - +30.5 / +198.5
   * - setup TT / FF at 0.832 ns (ps)
     - +214.8 / +290.1
     - +224.3 / +301.9
   * - hold func / shift at FF (ps)
     - +5.0 / +5.0
     - +5.0 / +5.0
   * - clk_core register spread SS / FF (ps)
     - 12.9 / 18.5
     - 16.5 / 17.3
   * - clk_core / clk_fab mean insertion SS (ps)
     - 258.2 / 270.7
     - 252.7 / 235.0
   * - hold buffers, SLVT
     - 5.40%, 2.9%
     - 4.79%, 3.0%
   * - static IR VDD / VSS
     - 1.13% / 1.39%
     - 1.13% / 1.39%
   * - workload power at TT, 0.832 / 1.0 ns (mW)
     - 69.0 / 65.7
     - 68.6 / 65.3
   * - cell area, routed wire length
     - 8,074 um2, 436,471 um
     - 8,048 um2, 416,414 um

The clk_fab tree is 36 ps shorter at SS than in the strip, because its
registers (result queue and the context port) sit under the north row near
the clock pins instead of 100 um along the strip, and there is no chain to
bring it onto release 1.1's figure. clk_core's is 5.5 ps shorter. The wire
length and the hold buffers are lower because the lanes stand in one band
next to the estimates and the fabric paths are short; power follows, 0.4 mW
less on the workload, almost all of it in the clock network (2.82 mW
against 3.2 mW in the strip).
The IR drop is the same to 0.01%, since the worst point is the register
file's supply pins, whose place relative to the grid and the nearest bumps
is the same in both outlines.

What r27 missed
---------------

The first ``.ci/run`` with the corner in it failed the corner's placed-stage
check: ``FAIL macro placement ... u_peer_context.u_param_ram.u_macro outside
the core`` and the other four north macros. ``place_macro`` snaps a macro's
location to its pin grid (48 nm), and the corner's core top, 131.22 um, is
off that grid, so each north macro stood 12 nm above the core edge, inside
the die. Sign-off's macro and placement checks had passed it. The north
macros now step down a track until they fit. With that placement the
timing-driven global placement made ``scan_en``'s port buffer an inverter,
and the stitch's own parity check stopped on the SE pins behind it. How
that was first mended wrongly and then right is in run r28. Both changes
move the corner's layout, so the release run r28 built it again and its
figures replace these in the documents. The strip does not take either
path. The same CI run also found the first-path bench reading its entry from
the settings file's old name.
