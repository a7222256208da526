Design review
=============

The plan was reviewed against the requirements before design work began, and
a second reading of the plan added S1 to S5. When the clock trees were
rebuilt with SRAM trees of their own, the changed clock-tree section was
reviewed again in the same way, against the requirements alone (C1 to C6).
Release 1.1 changed the status snapshot and the first-path work gate, and the
changed sections (status, ring node, clock gating, crossings, resets and the
status registers of the interface) were reviewed once more (C7 to C15).
The plan for release 1.2 (the released RTL in the tree, the block rebuilt from
scratch at release 1.1's outline and pins, and spare cells) was reviewed
before work began (E1 to E5), and its changed sections of the specification
once written (F1 to F14). The plan for release 1.3 (a metal-only change on
release 1.2's layout: eight status counters that saturate, and ``ID`` version
2) was reviewed before work began (G1 to G7), and its changed sections (status
counters, the register table and the metal-only procedure with its scripts)
once written (H1 to H7). The plan for release 1.4 (a 1.2 GHz speed grade of
release 1.3 at its footprint, with release 1.3's top-level bench locked) was
reviewed before work began (K1 to K7), and so was the plan for release 1.5
(release 1.4's design laid out a second time in a 2:1 corner outline) with
the work on release 1.4's mutant survivors at the release bars (L1 to L5),
and what landed of it was reviewed again (L6 and L7). The plan for release
1.6 (the logic's power recovered in both outlines, idle first) was reviewed
before work began (P1 to P5), together with what landed of release 1.5
(V1 to V3).
Each finding below was shown with a failing case, and
the specification carries its fix. The last column
names the test, assertion or run that covers it, and says so where that has
not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hypothesis count had to be a multiple of the lane count. At 6
       lanes, 128 hypotheses took 132 slots and wrapped the 256-entry
       profile onto hypotheses 0 to 3.
     - high
     - Any H from 1 to 128: ceil(H / LANES) passes per antenna, lanes past H
       write nothing.
     - bench run ``test=hyps`` (H of 1, 13, 127 and 128 against the model and
       the cycle formula)
   * - R2
     - With one synchronizer per reset, ``rst_core_n`` alone left
       ``re_ready`` high for up to 24 ns while the FIFO's read side was in
       reset, so REs were taken and lost.
     - high
     - Each side of a crossing has its own reset, and the neighbour closes
       its port before the domain's internal reset starts (see S2).
     - bench runs ``test=reset_core``, ``reset_fab``, ``reset_smp``,
       ``reset_ring``; unit bench ``reset_ctrl_tb``
   * - R3
     - Descriptors were paired with occasions by position, so one flushed
       occasion shifted every later pairing by one.
     - high
     - A tag in ``re_index`` that the descriptor repeats; mismatched,
       truncated, unpaired and interrupted occasions are discarded and
       counted. Refined in S1.
     - bench run ``test=pairing``
   * - R4
     - A Kalman read between two words of a fabric load used half-new state,
       and its write-back was then half overwritten.
     - medium
     - Loads staged and written in one access, stores read in one access,
       the peer locked for the whole access.
     - bench run ``test=context``; RTL assertion on the 32-cycle write-back
   * - R5
     - A register behind a clock gate whose enable was reset to 0 never saw
       its synchronous reset, so ``fab_res_tvalid`` stayed unknown.
     - medium
     - Every clock gate's enable includes its domain's internal reset.
     - reset runs of the bench; four-state reset simulation (own checks)
   * - R6
     - 1,525 SRAM input pins needed about 36 ps of hold delay each at FF,
       half of the hold-buffer budget with the delay cells barred.
     - medium
     - SRAM clock pins are clocked ahead of their registers, the hold-delay
       cells are allowed, and SRAM input hold is reported on its own line.
       The early sinks on the register tree were later replaced by SRAM
       trees of their own (C1 to C6).
     - own hold-buffer check, run r11 (SRAM inputs 0.31%, 0.30% and 0.27%)
   * - R7
     - The register file's pins are on its 28 um edge and the parameter
       SRAM's on its 21.6 um edge, not on a 42 um edge.
     - low
     - Channels are sized from the real pin edges.
     - floorplan script and its picture
   * - S1
     - With descriptors of tags 0 to 3 queued and occasion 0 lost, the head
       descriptor either blocked three more occasions and then paired four
       behind, or was dropped and every later occasion was discarded.
     - high
     - A 4-bit tag, with start and end taken from symbol and position. On a
       mismatch the tag distance tells which side is older: a stale
       descriptor is dropped, an occasion without its descriptor is
       discarded.
     - bench run ``test=pairing`` (occasion lost upstream with four
       descriptors queued)
   * - S2
     - ``rst_ring_n`` asserted 10 ps before a clk_core edge cleared a
       core-side synchronizer at once, inside the setup window of running
       core registers. ``rst_core_n`` dropped ``re_ready`` at any point of
       the clk_smp period.
     - high
     - Assertion is synchronized as well as release. A domain closes its
       ports and stops its sides of the crossings as it raises ``busy``, and
       its internal reset starts only after each running neighbour has
       synchronized the request and closed its side.
     - unit bench ``reset_ctrl_tb``; bench reset runs; ``make
       reset-isolation``
   * - S3
     - With the steering phase started at position 0, a path at 10.5 taps
       gave phases about half a cycle apart at taps 10 and 11, which the
       Kalman unit took for half a cycle of motion. The same step comes from
       a sidelobe one to two taps before a path, which lies above the
       threshold at H = 128 with the opposite sign, and from a measured
       phase that changes antenna with the stronger one.
     - high
     - The steering phase is referred to the band centre (position 407.5).
       The detector passes over a tap when one of the next two exceeds four
       times its power, and each peer's filter follows one antenna.
     - bench run ``test=hyps`` (a path at 10.6 taps, found at taps 10 and 11,
       judged against the channel's phase and not against the model);
       ``make track-bench``
   * - S4
     - ``rst_fab_n`` during a context load left the peer locked, so the
       next occasion of that peer waited for ever; a repeated load could
       complete the old staged record.
     - medium
     - A fab reset clears the core side of the fabric interface: staging,
       word count and lock, without writing the SRAMs.
     - bench run ``test=reset_fab``
   * - S5
     - Every lane count in the allowed range but 8 misses the locked
       throughput limit, because lanes idle in the last pass of each
       antenna (6 lanes: 215,424 against 208,896).
     - medium
     - ``LANES`` is fixed at 8, the only count from 6 to 10 that divides 128.
       Filling partial passes across antennas or occasions was not built.
     - workload figure ``occasion_cycles`` times ``lanes`` in sign-off
   * - C1
     - The SRAM and register trees part at the port, so 5% OCV applies to
       both branches in full (about 20 ps at FF), and hold fails on the
       earliest launching register, up to 24 ps before the mean that the
       lead is set against. The smallest FF lead of 11 ps then gives no
       saving, and the SRAM input hold cells were understated.
     - high
     - The budget text counts OCV and the earliest launcher, and claims
       only part of the saving. SRAM input hold is repaired on the data
       inputs and measured on its own lines.
     - own hold-buffer check (SRAM input lines per clock) and sign-off hold
       at FF, run r11
   * - C2
     - The lead moves hold onto the SRAM outputs: 1,216 read data outputs
       lose L plus OCV at FF.
     - low
     - None needed: the SRAM's clock-to-output delay is 218 ps, far above
       any lead, so its outputs meet hold without cells. Stated in the
       section.
     - sign-off hold at FF, run r11
   * - C3
     - Scan shift was not covered. With one test clock on all four ports, a
       chain from a clk_smp flop into a clk_core flop misses hold by about
       135 ps at FF.
     - high
     - The section points to the lockup latches at every change of tree in
       a chain, and to the shift-hold check per chain.
     - own shift-hold check per chain at FF, sign-off shift hold, run r11
   * - C4
     - clk_fab had no budget, and clk_core and clk_fab were matched only by
       their mean arrivals, with no tolerance at either corner.
     - medium
     - The budget table has a clk_fab column, and the section gives the
       mean match at the tree step and after routing at SS and FF.
     - own clock-tree check (both clocks, both corners), run r11
   * - C5
     - A FIFO built of 4,096 flops hung on one distant clk_smp leaf net
       would break the slew limit.
     - low
     - None needed: the FIFO is the 64 x 64 register-file macro with its own
       write clock pin, one sink on its own driver.
     - sign-off electrical (clock slew), run r11
   * - C6
     - The lead tolerance is not shown after routing: the leads are set on
       the first global route, while the register spread grows by 11 ps
       and the spine wires change by about 30 ps from estimate to route.
     - medium
     - The clock-tree check prints each clock's range of SRAM leads at SS
       and FF. The leads are not set again after routing, since the skew
       keeps 19 ps of margin at SS; the section says so.
     - own clock-tree check, runs r11 and r12 (leads 21 to 43 ps at SS)
   * - C7
     - The snapshot spacing left out the core seeing the acknowledge rise
       before it drops the request: snapshots can start 67 ns apart, so a
       change in a start cycle reaches the shadow after 98 ns, not 95 ns.
     - medium
     - The ring node section counts all four legs (67 ns) and gives 98 ns,
       plus one cycle per synchronizer; the interface gives 98 ns and a
       110 ns example.
     - unit bench ``ring_node_tb`` (age of every value a read can see, at
       most 98 ns, 87.5 ns seen) and the ``registers`` run (every read a
       value of the last 98 ns, then exact)
   * - C8
     - A core reset held for 2 us clears the counters, and a read during it
       returned the last snapshot, 1.5 us old and not exact.
     - high
     - Not a fault of the design: a reset of either domain holds both sides
       of the crossing in reset, which clears the shadow, so such a read
       returns 0. The ring node section and the reset table now say so.
     - ``reset_core`` run: the nine counters, seven of them not 0, read
       through a core reset held for 2 us, each 0 from 60 ns after the pin
       falls until 1 us after it rises (first 0 seen 39.3 ns after the
       fall), then exactly
   * - C9
     - A short core reset in mid-handshake could leave the ring's
       acknowledge high and pair it with the next request, so the shadow
       kept the old counts.
     - medium
     - Not a fault of the design: the ring side of the crossing is held in
       reset with the core side, and the hold register has no reset. Both
       are now stated.
     - ``reset_core`` run (exact status reads after a reset with nothing in
       flight), unit bench ``reset_ctrl_tb`` (order of the sides)
   * - C10
     - After a ring reset alone the flag's listed set conditions did not
       hold, so the text left the shadow at 0 for good.
     - medium
     - The text says that a ring reset holds the core side of the crossing
       in reset, which sets the flag, and that the shadow is refilled within
       32 ns of the crossing reopening.
     - unit bench ``ring_node_tb`` (ring reset with counters not zero),
       ``reset_ring`` run (exact status reads after it)
   * - C11
     - Idle did not exclude a pending or running snapshot, so after a reset
       the gates of the snapshot open in an idle cycle.
     - medium
     - Idle now requires that no snapshot is pending or in flight, which
       holds 68 ns after the last change or reset.
     - activity runs, whose idle windows open at least 1 us after the last
       transfer, and the ``idle`` run
   * - C12
     - "After that no register of the snapshot is clocked" was false for the
       handshake's falling edges and the ungated synchronizers.
     - low
     - Reworded: the gates stay closed once the handshake is idle again,
       within 68 ns of the event; the handshake registers are ungated.
     - unit bench ``ring_node_tb`` (no edge on either snapshot gate over
       2 us without a change)
   * - C13
     - The rules were unmeetable as written during a domain's internal reset
       and in scan shift, where the gates are open by other rules.
     - low
     - Both rules are stated for functional mode and outside the internal
       reset, and idle is defined by the internal reset.
     - activity monitors, which judge only functional-mode windows outside
       the core's reset
   * - C14
     - "Working registers" was undefined, so a check could not tell whether
       the result's valid flag belongs to the work gate's group.
     - low
     - The group is the one behind ``u_work_gate``, the result fields sit
       behind it, and the valid flag is an ungated register.
     - unit bench ``first_path_tb`` (no work-gate edge in REPORT over 552
       cycles), ``context`` and ``backpressure`` hold windows
   * - C15
     - A reset that cuts off a store after its parameter SRAM read leaves an
       enable without a completed store, so "once per completed store" fails
       by one.
     - low
     - The rule now counts accesses, and says that such a reset leaves one
       enable over.
     - ``reset_fab`` run with ``+activity``: one enable over each store cut by
       a fab reset after word 0 or 1, also with its responses waiting at the
       port, none over a cut load; a store's read counts from its offered
       word 0 response
   * - E1
     - Spare flops inserted after global placement meet the scan stitch in
       the same step. A spare with a tied clock on a chain breaks the shift
       simulation, and a spare left off every chain fails the placed-stage
       chain check and the chain-membership check.
     - high
     - Spares go in after the stitch, in a step of their own, with the name
       prefix ``spare_``. Spare flops are on no chain, and the stitch, the
       chain checks and the shift simulation leave the prefix out by a
       written rule.
     - placed-stage chain check (CI), own chain-membership check and shift
       simulation on the release layout (run r17)
   * - E2
     - The bench has twelve runs, the most that sign-off allows, so a new
       run for the status read during a core reset would fail the bench
       check on every landing.
     - high
     - Both new cases go into existing runs: the status read in
       ``reset_core``, the cut store in ``reset_fab`` or ``context``.
     - those runs under sign-off's bench check (CI and run r17)
   * - E3
     - ``[frozen]`` needs a layout as its start, and release 1.1's final
       layout exists only after release 1.0 and the functional ECO are
       rebuilt, which a from-scratch sign-off no longer does.
     - high
     - The footprint is committed as a DEF with only the die, the rows and
       the pins, written from release 1.1's layout by a committed script,
       and the floorplan reads it. Sign-off refuses a start that holds no
       cell, so ``make signoff`` also rebuilds release 1.1's layout at its
       commit as the start, and ``make footprint-check`` shows that the
       committed footprint is still the one written from it.
     - ``[frozen]`` (ports, pins, pin order, outline) and the footprint
       check in the release run r17
   * - E4
     - The chip balances its tree against the block's insertion delays. The
       r13 scratch run moved clk_fab's latest arrival by 43 ps at SS, within
       the 350 ps limit, which can break the chip's hold at the boundary.
     - high
     - A delay chain at the root of each balanced clock's register tree
       holds the mean insertion at SS and FF on release 1.1's figures, set
       again on the routed wires, within 10 ps derived from the fabric
       ports' margins (specification, "Insertion delay"). clk_smp's and
       clk_ring's changes are stated.
     - own clock-tree check against release 1.1's figures, run r17
   * - E5
     - A target missed from scratch could not be released with a pending
       row, since ``--release`` allows nothing open, and the chip would
       trade a signed-off layout for a worse one.
     - medium
     - Release 1.2 is released only if it meets everything that release 1.1
       met. Otherwise release 1.1 stays released and buildable from its
       commit.
     - the release run's verdict lines (run r17)
   * - F1
     - The insertion chain can only add delay. A register tree built 15 ps
       later than its aim keeps an empty chain and misses by 15 ps, and the
       miss showed only in the final check.
     - high
     - The routed stage stops the flow when a mean ends more than 10 ps
       from its aim (FLW-0957); the earlier stages warn, since their
       estimates read the trees up to 25 ps late.
     - clock round of run r17; seen to stop with clk_core's aim lowered by
       40 ps (run r15)
   * - F2
     - The 10 ps tolerance exceeds half the scan inputs' 5.5 ps hold margin
       at FF in shift mode, so a move within it can break shift hold at the
       chip; clk_smp and clk_ring are not held at all.
     - medium
     - The tolerance is stated for the functional ports only. The
       specification and the integration notes say that the chip must time
       the scan ports again with release 1.2's views, and the notes give
       all four clocks' figures of both releases.
     - integration notes, "Clocks" (run r17)
   * - F3
     - The specification pointed to integration notes that did not give
       clk_smp's and clk_ring's change, and said that the trees were held
       to release 1.1's insertion, where only two of the four are.
     - medium
     - The notes give both releases' figures; the status sentence names
       clk_core and clk_fab.
     - integration notes, "Clocks" (run r17)
   * - F4
     - The skew budget still described release 1.1: its leads would now
       stop the routed stage, it said the leads are not set again after
       routing, and its S + L + T budget is not the rule any more.
     - medium
     - Rewritten on the floor rule, with release 1.2's figures and the
       shift-mode spread between the trees.
     - own clock-tree check, run r17
   * - F5
     - The floor was stated as the latest register less 80 ps and less T,
       which allows 90 ps of skew.
     - medium
     - Reworded: the aim is no earlier than the latest register less
       (80 ps - T), as the scripts do.
     - own clock-tree check, run r17
   * - F6
     - The repair rounds after the clock round placed and routed again
       every cell near a new hold buffer, clock cells included, so the
       leads and means could move after they were set.
     - medium
     - Every round locks the cells that it does not add or resize around
       detailed placement.
     - own clock-tree check on the final layout, run r17
   * - F7
     - The flow's hold-buffer report booked the register file's write pins
       (clk_smp) to rclk (clk_core).
     - medium
     - Write pins go to wclk. The own hold-buffer check already took the
       capturing clock from the timing path.
     - flow's final report and own hold-buffer check, run r17
   * - F8
     - An ECO flop spliced after a chain's last flop ends the chain, and a
       new register that launches a crossing would then break the
       chain-end rule.
     - medium
     - A spare flop is spliced after a flop of its clock that is not the
       chain's last (specification, "Spare cells"; integration notes).
     - not run: no ECO has used a spare yet
   * - F9
     - The SRAM hold need was overstated: the cell-delay derate does not
       change the 50 ps check, and the clock-to-output at FF is about
       37 ps, so the need is about 23 ps, not 40 ps.
     - low
     - The skew budget gives the corrected figures.
     - own hold-buffer check (SRAM input lines), run r17
   * - F10
     - A spare buffer used for a hold fix keeps its name and escapes the
       hold-buffer count, and the all-LVT spares dilute the SLVT share.
     - low
     - Such a buffer is renamed as a hold buffer, and the SLVT share leaves
       the spares out in every check.
     - own hold-buffer check and the placed-design threshold check, run r17
   * - F11
     - ``keep = ["base_layers"]`` compares cells, not wires, so a metal-only
       ECO that changed M1 or the power straps would pass.
     - low
     - The integration notes add ``layers`` with M1, V7, M8, V8 and M9 to
       such an ECO's ``[frozen]`` table.
     - replaced by G4 and H2 (release 1.3): M1 cannot be held, and the grid
       below V7 is held by the DEF comparison
   * - F12
     - The clock round divided by the count of launching registers, which is
       0 for an SRAM pin that no register of its clock drives.
     - low
     - Such a pin is skipped, as in the earlier stages.
     - clock round of run r17 (no such pin in this netlist)
   * - F13
     - The published release 1.1 figures disagreed (254.9 ps over the
       registers, 254.8 ps over all sinks), and "balanced to the same
       insertion" no longer held.
     - low
     - The aims are the register means, which the notes now name; clk_fab
       is stated to lie 17 ps (SS) and 15 ps (FF) after clk_core.
     - own clock-tree check, run r17
   * - F14
     - The floorplan judged the utilization window before the netlist was
       cleaned and the flops swapped, the own check after, so the two could
       disagree near the edge.
     - low
     - The window is judged once, after the scan swap, the way the own
       check measures it.
     - floorplan of run r17 (51.9%); seen to stop with a window of 53% to
       54% (run r15)
   * - G1
     - The plan edited ``rtl/`` and ``tb/`` in the tree and reused the main
       sign-off configuration, where an ECO keeps the frozen design's sources
       and has a configuration of its own.
     - high
     - The tree stays at release 1.2. The RTL, document and bench changes
       are patches in ``eco/`` that ``make release-1.3-tree`` applies to a
       copy. The change has its own configuration with the locked limits, a
       ``[frozen]`` table and goals of zero cells added, removed, resized and
       moved.
     - ``make release-1.2-base`` (the tree rebuilds release 1.2's DEF byte for
       byte); sign-off on the change's configuration, runs r18 and r20
   * - G2
     - Saturation in the D path changes every counter D pin, beyond the ring
       node's spares. A counter at 0xFFFF would still open its gate, and
       ``RE_DROPPED`` held full would start a snapshot about every 67 ns with
       no change.
     - high
     - The held term goes on each counter gate's enable, and the snapshot
       request is built from those enables: an AOI gate and an inverter per
       counter, with the all-ones detect from the incrementer's carry.
     - the ring node's unit bench (gates closed, no flag or snapshot at full
       counters); the ``backpressure`` run with ``+activity`` (gates quiet
       while ``RE_DROPPED`` is full); the edit list of run r18
   * - G3
     - Saturating all nine counters stops ``OCC_DONE`` after 65,535
       occasions, and software that follows progress by its differences would
       stop too.
     - high
     - ``OCC_DONE`` keeps wrapping; the eight drop and error counters
       saturate.
     - the ring node's unit bench (``OCC_DONE`` through its wrap); the
       register table
   * - G4
     - Held ``M1`` fails on the first spare used, since sign-off counts each
       new V1 via as a change of M1, and an ``except`` entry for a used spare
       names no change, since ``base_layers`` compares masters and places.
     - high
     - ``layers = ["V7", "M8", "V8", "M9"]``, no spare under ``except``, and
       M1 reported from the merged per-layer GDS comparison. The integration
       notes are corrected.
     - sign-off's ``frozen`` check on the change (9 items passed, run r18);
       ``make metal-layers`` and its bad case ``make metal-layers-case``
   * - G5
     - The endpoint comparison on 2,048 random patterns would miss both
       changes: saturation shows only with sixteen counter bits at 1, and the
       ID only on a read of one address.
     - high
     - The expected endpoints are listed from the RTL change
       (``eco/release_1_3_endpoints.txt``) and confirmed on directed
       patterns: every ring address with every valid, write and acknowledge,
       and each counter at all ones in half the patterns. The stage stops if
       the list differs.
     - ``make metal-points``: random patterns alone found 0 changed
       endpoints, the directed ones exactly the 11 listed; a list missing one
       fails (run r18)
   * - G6
     - The flow's repair rounds and clock round change cells, which breaks
       ``base_layers``, and with them off nothing repairs a miss, with FF hold
       at +6.0 ps (functional) and +5.1 ps (shift) in release 1.2.
     - medium
     - The stage runs neither. It times the change on sign-off's extraction
       at SS, TT and FF in both modes and stops on a miss or a changed cell;
       a miss would get a named edit. The other nets' wiring is held.
     - ``make metal-timing`` and sign-off's slack and ``frozen`` checks (run
       r18: no miss, no edit needed)
   * - G7
     - Only ``RE_DROPPED`` can reach 0xFFFF in a top-level run, so a drawn
       mutant in another counter's saturation survives the bench.
     - medium
     - A survivor gets a better test, and the release bar is checked on the
       release run's draw. A survivor that no top-level run can reach, if it
       took the count below the bar, would be listed with the unit bench that
       catches it.
     - sign-off's mutant check: the draw of runs r18 and r20 holds no mutant
       in the saturation logic (29 of 30 caught, 26 of 30 by the design's own
       runs against a bar of 85%); the ring node's unit bench drives all nine
       counters past 0xFFFF
   * - H1
     - The stage piped the edit planner and the DEF comparison into ``tee``,
       so their failures did not stop it, and the planner wrote its edits
       before it judged them. A plan whose endpoint differed from the new
       netlist would have been routed and passed.
     - high
     - No step's status is masked; the planner writes its edits only when
       the plan passes; the DEF comparison is a target of its own that
       ``make signoff`` runs again.
     - ``make metal-eco`` of run r18 (each step's status is the recipe's)
   * - H2
     - The power grid also has M1 and M2 rails, M5 to M7 straps and V1 to V6
       vias, which the ``[frozen]`` layers do not hold, while the notes said
       V7 to M9 were the grid.
     - medium
     - The DEF comparison fails on any change of the special wiring on any
       layer, and ``make signoff`` runs it; the notes and the configuration
       say which check holds which layers.
     - ``make metal-report`` (grid and pins unchanged, run r18)
   * - H3
     - The directed patterns try each ring address once, with one random
       register state, so a wrong edit in a read path passed the planner's
       judgement in about three seeds of four in a trial.
     - medium
     - The stage proves the final netlist equivalent to the patched RTL
       before it times the layout, and stops otherwise.
     - ``make metal-equivalence`` inside ``make metal-eco`` (EQUIVALENT, run
       r18)
   * - H4
     - The database built from the DEF lost the spares' dont_touch marks
       (765 spare cells and 51 tie nets), and a used spare, which keeps its
       name, would be taken again as free by a later change.
     - medium
     - The marks are copied from the base database; a spare is free only
       while its inputs are on its tie net and its output drives nothing; the
       specification says so.
     - ``make metal-eco`` (774 cells and 51 nets marked again, run r18)
   * - H5
     - ``OCC_DONE`` wraps after 0.44 s at 32 hypotheses or fewer, where the
       RE input sets the rate, not only after 1.7 s at 128.
     - medium
     - The specification and the register notes give both times and a read
       interval under 0.4 s.
     - the specification, "Ring node"
   * - H6
     - The saturation example assumed an RE every 8 ns, faster than
       clk_smp's 8.138 ns.
     - low
     - One RE per clk_smp cycle, 0.53 ms to 0xFFFF.
     - the specification, "Ring node"
   * - H7
     - The notes offered a spare buffer for a hold miss, which the rules
       would rename as a hold buffer, a change of cell in a metal-only layout.
       The hold-buffer check counts the repair's buffers by name and delay
       cells by master, so a spare BUFx2 kept under its name would go
       uncounted.
     - low
     - A metal-only change renames no cell; a spare buffer for hold needs the
       hold-buffer check extended first. Release 1.3 needs none.
     - the specification, "Spare cells"; no spare buffer is used
   * - K1
     - At a 0.833 ns period the bench's half period is 416.5 ps, which its
       1 ps time precision rounds, so the clock runs at 0.834 ns and the
       workload measures 26,143 cycles against 26,112 within 2.
     - high
     - clk_core 0.832 ns and clk_fab 1.664 ns, whose half periods are whole
       picoseconds; the workload's count shown on the RTL before any layout.
     - sign-off's bench check at 0.832 ns on release 1.3's RTL
       (``occasion_cycles`` 26,112, run r21) and on every landing since
   * - K2
     - About 54 mW of release 1.3's 99.2 mW scales with the clock, so VSS
       (2.73%) comes near 3.0% at 1.2 GHz, and the M8 and M9 straps cannot
       widen: they are the deck's widest, and the M9 straps are the supply
       pins that ``[frozen]`` and the hand-off LEF hold.
     - high
     - IR is a budget from the first layout. A clock gate for every SRAM and
       the register file's read side cuts the current at its cause; M5
       straps at a third of the core's pitch over every macro and M7 straps
       under every M9 pair lower the resistance; M8, M9 and the bumps stay.
     - sign-off's IR check: 2.98% on VSS on release 1.3's RTL (r21), 2.10%
       with the straps on the same netlist, and the release run's figure
   * - K3
     - The plan let every latency grow, but the requirements fix two, and a
       narrower digit in the Kalman multiplier would take write-back to
       about 35 cycles while its assertion follows the module's parameter.
     - high
     - Both latencies stay in cycles (27 and 2), the multiplier keeps its
       4-bit digit and sums in carry-save form, and the assertions name the
       literal 32 and 2.
     - the Kalman unit's assertions in every bench run, which fail on a
       schedule made 33 and 3 cycles late (r22)
   * - K4
     - If the grade missed, release 1.3's commit could not be the signed-off
       release, since it fails the lock, and an own timing run at 1.0 ns
       would copy a sign-off check.
     - high
     - A second configuration (``signoff/moonbow_slr_1g.toml``) signs off the
       same layout at 1.0 ns and 2.0 ns, with its own design description, the
       locked limits and the ``[frozen]`` table; no own timing run.
     - ``make signoff`` runs both configurations; the release run
   * - K5
     - The SDC bounded every crossing at 1000 ps, one clk_core period at
       1.0 GHz; at 0.832 ns the RE FIFO's read pointer can step in every
       cycle, so a skew up to 1000 ps into clk_smp breaks its Gray code.
     - medium
     - Every crossing bound is one clk_core period, from the same variable as
       the clock. The ring handshake data, which 10 ns had bounded by
       accident, got a bound of their own.
     - sign-off's timing, crossings and exceptions checks at both periods
   * - K6
     - The outline is fixed, so retiming raises the utilization, and the own
       window of 50% to 54% left about 10% of growth.
     - medium
     - A budget of 12% more standard-cell area than the grade's first
       synthesis (6,590 um2), so a window of 50% to 55%, with its reason in
       the specification and the checks.
     - the floorplan's stop and the own utilization check: 54.1% (r22)
   * - K7
     - The locked activity package names five instances, and splitting a
       gated group or renaming one breaks the monitors.
     - medium
     - The five keep their names and function, and every gate enable keeps
       its synchronized reset term at the gate, the new SRAM gates too.
     - the activity runs of the extra bench (13 of 13 on every landing)
   * - L1
     - The sign-off settings that every outline needs sat in one file with
       the strip's ``[frozen]`` table, layout path and bump array. Included
       files cannot override one another, so the corner would either fail
       ``frozen`` on every moved pin and feed IR at points off its die, or
       lose the macro models, crossings, scan settings and activity bench.
     - high
     - The file is split before any layout work: ``moonbow_slr_shared.toml``
       for every configuration, ``outline_strip.toml`` for the strip and
       ``outline_corner.toml`` (own layout path and bump array, no
       ``[frozen]``) for the corner.
     - sign-off of the corner configurations (r27) and of the strip's in the
       release run (r28); the strip's final DEF after the split equal to
       release 1.4's (r26, r28)
   * - L2
     - The plan let an RTL or shared-script change move the strip, yet
       asked for its final DEF to equal r24's byte for byte, while the
       floorplan, macro and spare scripts assumed the strip.
     - high
     - Byte equality holds while nothing that the strip's build runs has
       changed; otherwise the change is named, the strip signed off again
       at both clock sets with ``[frozen]`` at 0 changes, and that DEF
       becomes the reference. The shared scripts take the outline from
       ``flow/outline_*.mk`` with the strip's values unchanged.
     - the strip rebuilt at 8 threads with the shared scripts: DEF equal to
       release 1.4's commit rebuilt alike (r26, r28)
   * - L3
     - The mutant probe compared one macro's pins in the one run that a
       survivor's ``.cmd`` file repeats, which resets no domain after
       start-up, while ``sram_256x64`` has ten instances on two clocks; the
       part during and after reset would pass by absence.
     - medium
     - The probe compares every instance behind each mutated wrapper over
       all twelve runs, the four reset runs among them, and keeps a bad
       case that it must catch.
     - ``make mutant-pin-probe`` (r25): 0 differing cycles while enabled,
       thousands in reset windows, the bad case caught
   * - L4
     - The corner was signed off at the grade's clocks only, so it had no
       signed-off clock set if the grade missed.
     - medium
     - ``moonbow_slr-corner-1g`` signs off the same layout at 1.0 and
       2.0 ns.
     - ``make signoff-corner`` runs both configurations; both passed on r27's
       layout
   * - L5
     - The plan held write-back to 27 cycles "as the locked bench checks",
       but the bench checks no latency, so a longer write-back would pass.
     - medium
     - The targets are within 2 and within 32 clk_core cycles, checked by
       the Kalman unit's assertions in every RTL bench run, and the
       measured write-back latency is reported.
     - the Kalman unit's assertions in every bench run; 27 cycles measured
       (the RTL is release 1.4's)
   * - L6
     - The ``tool:`` row for the mutant check named the set-aside analysis
       that sign-off's run did not make, and its 20 s proofs, but not that
       sign-off's own help says this analysis may not finish on a large
       design and that a mutant still undecided after about a minute is a
       survivor, so the row read as a wrong verdict.
     - low
     - The row and the verification plan quote that limit of the command
       and set it beside what was seen (a 20 s CPU limit, empty proof
       logs). The probe's and ``make gate-mutants``' figures stay as they
       are.
     - ``signoff/pending`` and the verification plan ("Mutants at the
       release bars"); the release run's ``--release`` verdicts
   * - L7
     - The routed clock round of the corner hinged on one placement: the
       register trees of run r28 came 18 ps earlier than r27's and the
       round stopped on an estimate SRAM 22.4 ps late, with no delay buffer
       left.
     - high
     - The corner's SRAM trees are grouped by row with repeated trunks, a
       pin on its fastest branch stands down to a 15 ps lead, and the run
       record gives, for both outlines, how far the register trees can move
       before the round stops.
     - ``make sram-clock-margin`` on both final layouts (run r29)
   * - P1
     - The corner had no insertion aims, and its means moved by 18 ps on
       clk_core and 49 ps on clk_fab between r27 and r28 with no RTL change.
       An upper gate adds a stage to nearly every register, and in the strip,
       whose clk_core mean was already 3.3 ps late, a gate that adds more
       delay than the chain can absorb stops the routed round.
     - high
     - The corner takes release 1.5's means (r30) as its insertion aims. An
       upper gate's clock pin moves up to the tree builder's root buffer, so
       its branch spends no stage twice, and an upper gate stays only where
       a placed trial meets the aims at SS and FF. The correlator's alone
       did; the other five were left out.
     - the placed and globally routed trials (run r32); the release run r33,
       whose corner stopped on clk_fab +12.4 ps at SS; the trials of run r34
       (a far spare flop, and the root of a late tree sized); the release run
       r35: means within 4.6 ps of their aims in both outlines at SS and FF
       (own check)
   * - P2
     - The context request slot's gate opens on ``valid & ready`` in the same
       cycle, with ``fab_ctx_req_ready`` high while idle. Under an upper gate
       with a registered busy term, word 0 of a request that arrives while
       idle, or in the first cycle after ``rst_fab_n``, is acknowledged while
       the slot registers keep their old values.
     - high
     - A leaf gate whose enable follows a port handshake in the same cycle
       stays on the free tree. The slot gate does.
     - ``make upper-gate-check`` (a leaf enabled while its upper gate is
       closed fails a run) and its bad case
       ``tests/cases/upper_gate/slot_gate_under_upper.patch``, caught in the
       context and reset_fab runs
   * - P3
     - The strip kept no branch delays and no balancing on the first global
       route, with which the corner's first pass spread 27.8 ps. Upper gates
       deepen the gated branches, and the tree library credited a register
       only to its innermost gate, so an upper gate was never sized or
       delayed as a unit.
     - medium
     - The strip takes the corner's branch delays and its balancing on the
       first global route. The tree library credits a register to every gate
       above it and balances an upper gate before its leaf gates.
     - the register spread at global route in run r32; the release run r33:
       the strip's clk_core register spread 20.9 ps at SS, a miss of 0.9 ps;
       with the routed round's trim (run r34) the release run r35: 14.5 ps
       (strip) and 17.2 ps (corner) at SS, judged in both outlines
   * - P4
     - A spare gate built as an island cell is dont_touch with both enables on
       the tie net. The tree builder stops on the dont_touch sink, and at the
       first metal-only change that uses a spare flop only the flop's scan
       enable moves, so the gate stays closed in shift and its chain does not
       shift. Tying the functional enable high instead breaks the idle rule.
     - medium
     - One spare gate per clock and island, not dont_touch, its test enable
       on ``scan_en`` from the start and only its functional enable on the tie
       net. A metal-only change reties that enable to the new register's load
       enable.
     - the placed-stage spare-gate check and its bad case
       ``floorplan_spare_gate_enable``; the shift simulation of all 16 chains
       and sign-off's bench with the activity monitors (the idle rule) on
       both final layouts of run r35
   * - P5
     - The corner's idle target of 1.24 mW was more than half of r30's
       2.471 mW.
     - low
     - 1.23 mW.
     - ``make idle-power-corner`` in the release run r35: 1.664 mW in the
       corner, a miss listed with the strip's 1.768 mW
   * - V1
     - In release run r30 the strip's clone had no locked copy beside it, so
       ``lock`` was not applicable in the strip's two sign-off runs and was
       run alone afterwards.
     - medium
     - Each clone of the release run lies where the locked copy is beside
       it, so that ``lock`` runs in every configuration.
     - the release run r33: ``lock`` compared in both strip configurations
       (3 of 3, 2 of 2); the release run r35: compared in all four
   * - V2
     - ``make handoff``, run as the README says, left the sign-off comparison
       unchecked, because its report path was empty unless given by hand. In
       r30 it was first given a wrong path.
     - low
     - The path defaults to the sign-off report of the outline's
       configuration where that report exists; where none exists the summary
       keeps its plain "unchecked" line.
     - ``make handoff`` in the release run r33 compared with both strip
       reports without a path given; in run r35 the corner's hand-off compared
       with both corner reports without a path given
   * - V3
     - r30 left two differences untraced: SLVT at 5.3% in the corner against
       3.0% in r27, and the corner's SRAM-input hold buffers at 0.40%
       against 0.88% in the strip.
     - low
     - Both are traced in this release's run record, since the rebuild
       touches both.
     - ``make stage-counts`` on the layouts of runs r33 and r35, in their
       records
