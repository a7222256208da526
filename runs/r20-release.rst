r20: release 1.3 run from a clean clone
=======================================

The release run took a clean clone of commit e231245 and ran, one after
another, the CI script with an empty HOME, ``make signoff`` (release 1.2's
layout from scratch and checked against the released DEF, the metal-only
change on it, release 1.1 rebuilt at its commit for the footprint check,
sign-off on the change's configuration, own checks, routed bad cases, the
footprint check, the DEF comparison, the equivalence of the final netlist
with the patched RTL, the GDS layer comparison, and the stage's bad cases),
the sign-off with the release bars, ``make handoff`` against that sign-off's
report, the layer comparison on the hand-off GDS, ``make idle-power`` and
``make pictures``, on 8 threads. Every step passed. Its final DEF equals byte
for byte the one of the development run (r18), whose figures the documents
also quote; the commits after e231245 add documents, the change's picture
and its script, and change no step of the flow.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Time
     - Verdict
   * - ``.ci/run`` (``make check-tools``, ``make test``)
     - 11 min 50 s
     - 9 passed, 0 failed
   * - ``make signoff``
     - 29 min 6 s
     - SIGNOFF PASS, 30 passed; own checks 7 passed; both routed bad cases
       fail as they must; footprint equal; DEF comparison passed; final
       netlist and patched RTL equivalent; layers M2 to M6 and V1 to V5;
       every bad case of the stage fails as it must
   * - ``signoff run signoff/moonbow_slr_release_1_3.toml --release``
     - 14 min 51 s
     - SIGNOFF PASS, 30 passed
   * - ``make handoff HANDOFF_SIGNOFF_REPORT=build/signoff/moonbow_slr/report.json``
     - 8 min 11 s
     - HANDOFF PASSED (netlist, SDC, hold, chains, GDS, views, budgets,
       footprint: LEF pins and pin order equal the footprint)
   * - ``make metal-layers`` on the hand-off GDS
     - 47 s
     - M2 to M6 and V1 to V5 changed, nothing else; passed
   * - ``make idle-power``, ``make pictures``
     - 7 min 33 s, 16 s
     - idle logic 2.073 mW against release 1.2's 2.072; pictures drawn

::

  PASS base: .../eco/6_final.def equals release 1.2's final DEF (SHA-256 f6ede13b9cbd35dd...)
  PASS the 11 changed endpoints are the 11 expected in eco/release_1_3_endpoints.txt
  PASS 74 pin edits on 19 spares; the 11 changed endpoints equal the new netlist's on 524288 patterns
  PASS every cell keeps its master, place and orientation; the grid and pins are unchanged; only the routed nets changed
  SIGNOFF PASS moonbow_slr: 30 passed; not applicable: antenna, rebuilt, levels, faults
  frozen: base_layers, ports, pins, pin_order, outline 0 changes; layer V7, M8, V8, M9 0 changes
  goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 51
  Verdict: EQUIVALENT (exit 0) (the final netlist against the patched RTL, scan_en held at 0)
  LAYERS CHANGED: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6

At the release bars the mutant draw holds 30 mutants, of which the design's
own runs catch 26 (86.7%, bar 85%) and, with the activity runs, 29. Three
survive the own runs because they change only power, and the activity runs
catch them: the work gate's enable and the parameter SRAM's enable stuck at 1
(as in earlier releases), and ``!core_rst_n`` stuck at 1 in the new snapshot
request, which keeps the snapshot running without a change while every read
stays exact. No top-level check can see that one without the activity
monitors. The fourth, ``fraction_setup``, survives both, as before. No
mutant of this draw lies in a counter's saturation.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are those of its release run r17; release 1.3's are
this run's. Sign-off gives the slacks, the IR drop, the power, the frozen
figures and the DRC; the own checks give the clock trees (on sign-off's
extraction), the hold buffers, the shift hold, the SLVT share and the
utilization; the stage gives the spares and the wire; the GDS comparison
the layers.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2 (r17)
     - Release 1.3 (r20)
   * - setup WNS, func SS / TT / FF (ps)
     - +28.3 / +290.6 / +378.2
     - +28.3 / +290.6 / +378.2
   * - setup WNS, shift SS / TT / FF (ps)
     - +4,199.0 / +4,419.1 / +4,494.7
     - +4,196.7 / +4,419.1 / +4,494.8
   * - hold WNS, func SS / TT / FF (ps)
     - +14.8 / +11.5 / +6.0
     - +14.8 / +11.5 / +6.0
   * - hold WNS, shift SS / TT / FF (ps)
     - +9.7 / +8.2 / +5.1
     - +9.6 / +8.0 / +4.6
   * - clk_core insertion, mean at SS / FF (ps; release 1.1's 254.9 / 155.0)
     - 256.7 / 158.2
     - 256.7 / 158.2
   * - clk_core skew over all sinks at SS / FF, latest sink at SS (ps)
     - 73.4 / 50.7, 286.1
     - 73.4 / 50.7, 286.1
   * - clk_fab insertion, mean at SS / FF (ps; release 1.1's 271.9 / 170.0)
     - 271.7 / 169.8
     - 271.7 / 169.8
   * - clk_fab skew over all sinks at SS / FF, latest sink at SS (ps)
     - 50.8 / 33.8, 282.9
     - 50.8 / 33.8, 282.9
   * - hold buffers (% of cell area without spares): clk_core, its SRAM
       inputs, clk_fab, its SRAM inputs, clk_ring, clk_smp SRAM inputs;
       total
     - 3.31, 0.81, 0.53, 0.32, 0.62, 0.34; 5.94% (5.85% with spares)
     - the same
   * - shift hold at FF, worst chain; chain lengths
     - +6.0 ps; 474 to 475 flops, 16 chains
     - +6.0 ps; 474 to 475 flops, 16 chains
   * - SLVT share, without spares
     - 13.0%
     - 13.0%
   * - static IR, VDD / VSS (estimate)
     - 2.21% / 2.73%
     - 2.21% / 2.73%
   * - power on the workload at TT (estimate); idle logic
     - 99.18 mW; 2.072 mW
     - 99.18 mW; 2.073 mW
   * - die, utilization at the floorplan / final
     - 35,639 um2, 51.9% / 54.8%
     - 35,639 um2, 51.9% / 54.8%
   * - placed cells (spares included), synthesized cells of the RTL
     - 49,661; 40,109
     - 49,661; 40,791
   * - spares used / free, by type (51 islands; each also has its tie cell)
     - 0 / 816: AOI21 0 / 51, AOI22 0 / 51, OAI21 0 / 51, NAND2 0 / 153,
       NOR2 0 / 102, INV 0 / 153, BUF 0 / 102, XOR2 0 / 51, scan flops
       0 / 102
     - 19 / 797: AOI21 5 / 46, AOI22 2 / 49, OAI21 1 / 50, NAND2 1 / 152,
       NOR2 1 / 101, INV 9 / 144, BUF 0 / 102, XOR2 0 / 51, scan flops
       0 / 102
   * - nets rerouted; wire length; vias
     - (whole layout); 378,528 um; 468,194
     - 51; 378,874 um (+346); 468,371 (+177)
   * - layers changed against release 1.2
     - n/a
     - M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
   * - DRC violations
     - 0
     - 0

The worst setup path at SS is release 1.2's: ``u_correlator.write_shift_q[0]``
to ``u_correlator.prof_wr_data[28]`` (+28.3 ps), 27 cells of the profile
write's scaling adder on clk_core, limited by logic depth. The worst hold
path at FF in functional mode is also release 1.2's: the scan hop from lane
1's ``param_step[15]`` to ``step[15]/SI`` (+6.0 ps), which has no hold cell
and whose capture gate sits later on the tree. In shift mode the worst hold
at FF is the input ``fab_ctx_req_data[83]`` into
``u_peer_context.slot_data_q[83]`` (+4.6 ps, release 1.2: +5.1), limited by
the input's hold budget. Sign-off counts that input delay from the register
nearest the mean clk_core arrival; the new wires' coupling to neighbouring
clock leaves (under 0.1 ps at the registers' means) moved that choice from
lane 1's ``result_q[23]`` at 132.0 ps to lane 6's ``acc_q[26]`` at 131.5 ps,
and the slack by the same 0.5 ps. No wire of the path changed.

Through the changed logic, the worst setup path at SS runs from counter 6's
``value[0]`` through its 15-stage carry chain, the AOI21 and inverter of the
change and the snapshot flag's AND tree into ``status_dirty`` (+164.6 ps),
limited by the ripple carry that the counter already had. The worst hold path
at FF runs from the descrambler's ``ev_occ_no_desc`` flop through the AOI21,
the inverter and the enable NAND2 into counter 1's gate enable (+56.0 ps),
limited by that short path, which the change made longer.

After the run, ``signoff run signoff/moonbow_slr_release_1_3.toml --record``
on the same layout gave SIGNOFF PASS (29 passed, the record written, not
compared) and renewed ``runs/signoff.csv``: hold 5.105 to 4.568 ps,
synthesized cells 40,109 to 40,791, wire 378,528 to 378,874 um.

The hand-off LEF has the same 613 pins, shapes and obstructions as release
1.2's (r17), with only the order of the pin blocks in the file changed, and
the pin order equals release 1.2's line for line. Release 1.2's hand-off GDS
is a copy of its final GDS, which the rebuilt base reproduces, so the layer
comparison of the two hand-off GDS files gives the masks above.

Not run: the flow's repair and clock rounds on the change, by design.
