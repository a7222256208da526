r04: chain hops, scan inputs and a two-mode ECO
===============================================

Three faults from r03's sign-off timing were taken up together.

* The chain hops between asynchronous clocks, each from a lockup latch into
  the next clock's first flop, were bounded like crossings only in the flow.
  The scan flops keep some of their SI checks whatever SE is (the Liberty has
  hold and setup arcs on SI without a ``when``), so sign-off's functional
  mode timed them: a clk_smp latch against a clk_core flop has 27 ps between
  edges. The bound now applies in both.
* Ten ``scan_in`` ports met their first flop with no buffer, because the
  chains are stitched after the port buffers are placed. The tree stage now
  puts a BUFx2 on each such port.
* Shift-mode hold from ``scan_in`` was never repaired, since the flow's
  constraints leave the test inputs out of hold. The ECO stage now runs one
  round in each mode with the committed constraints as sign-off reads them
  (``SIGNOFF_MODE`` set, tree built), shift first, and pads only the ends
  that miss.

Global routing also keeps less of M6 and M7 back (10% in place of the
platform's 25%), because over the north SRAMs, whose obstructions reach M4,
M6 is the only horizontal layer and it has no pins to reach there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - global-route overflow (edges over the adjusted capacity)
     - 426
     - 3, all with free tracks
   * - detailed-routing violations
     - 0
     - 0
   * - shift hold before the ECO (flow, fast)
     - not timed
     - -62.6 ps, 25 ends
   * - hold buffers added by the ECO
     - no ECO
     - 41 (shift), 0 (functional)
   * - setup WNS, clk_core (flow, extracted)
     - +22.7 ps
     - +27.8 ps
   * - hold WNS (flow, extracted)
     - +1.9 ps
     - +5.2 ps
   * - hold buffers, all clocks
     - 4,685, 308.8 um2
     - 4,554, 298.3 um2 (4.2%)

The three overflowing edges lie over the pin column of
``u_peer_context.u_state_ram_0`` (x 268 um, y 85 um), where 523 pins sit on
a 46.8 um edge; detailed routing closes them.

Sign-off's timing reports for this layout met setup and hold in both modes
at all three corners (functional hold +5.1 ps at FF, shift hold +0.5 ps at
FF). The run was stopped before its audit of the exceptions ended: the bound
named every SI pin of each clock, some 7,600 pins in ten exceptions, and the
audit had run nine minutes. r05 names the 26 lockup latches instead, where
every hop between clocks starts.
