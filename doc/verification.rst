Moonbow-SLR verification
========================

The top-level bench ``tb/moonbow_slr_tb.sv`` drives every port of
``moonbow_slr`` with its four clocks and compares each result record, bit
for bit and in order, with the reference model ``tb/moonbow_model_pkg.sv``.
Both were written from the specification and the interface specification,
not from the RTL. The model covers the Gold sequence, descrambling, the sine
table, the lanes, the detector, the CORDIC and the Kalman update, and keeps
its own copy of every peer's state, the pairing rules and the status
counters. The stimulus synthesizes multipath channels with known delays and
phases and scrambles them with the Gold sequence.

Runs
----

Each run ends in ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The
twelve runs of ``design.json`` take about 16 s together in sign-off's
simulator, run one after another. Each passed in the four-state simulator at
release 1.0. The runs changed for release 1.1 have not been repeated there.

The sign-off configuration runs the twelve runs a second time as an extra
bench, with ``+activity`` and with ``tb/moonbow_activity_monitors.sv``,
which binds a monitor into the clock-gate cell of every ``clock_gate``
wrapper and the macro of every SRAM wrapper and names the wrapper in its
messages. The extra bench also runs ``idle``, which is not one of the
twelve. The thirteen activity runs take about 18 s together. The design's
own bench may not reach inside the design, so these runs count for coverage
and mutants, not for the bench check or gate-level simulation.
``make sim TEST=name ACTIVITY=1`` repeats one of them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - three peers, back-to-back occasions at H = 128 with a steady RE
       supply; prints ``FIGURE occasion_cycles`` and ``FIGURE lanes``, and
       the steady window used for power
   * - ``reset_core``, ``reset_fab``, ``reset_smp``, ``reset_ring``
     - each reset alone in mid-traffic: no port completes a transfer while
       the logic behind it is in reset, the stated losses and counts, and an
       access in the first cycle after the reset ends. ``reset_fab`` also
       resets after each word of a context load and store (review S4);
       ``reset_smp`` resets while a start waits for a bank or a descriptor;
       ``reset_core`` cuts a descriptor transfer in flight. ``reset_core``
       and ``reset_ring`` end with one more reset of their domain while
       nothing is in flight, and no counter changes after it. Every status
       register then reads exactly what the model holds, which needs the
       snapshot that follows a reset of either side of the crossing.
       ``reset_core`` holds that last reset for 2 us and reads the status
       registers through it (review C8, see "Status through a core reset").
       ``reset_fab`` also cuts a store whose two responses still wait at
       the port, and with ``+activity`` counts the parameter SRAM's enables
       over each access that a fab reset cuts (review C15, see "Parameter
       SRAM count")
   * - ``backpressure``
     - RE gaps and ``tready`` held low until the 258-record queue and the
       pipeline fill back to ``re_ready``, then drained; clk_smp runs at
       2 ns here so that 264 occasions fit in the run. With the queue full
       and ``re_ready`` low for 10 us, a work-gate hold window of 20 us
       follows (see below)
   * - ``hyps``
     - H of 1, 13, 127, 128 and 0 (taken as 128) against the model and the
       cycle formula (review R1); a path at 10.6 taps found at tap 10 and at
       tap 11 gives the channel's phase within 1/64 cycle on both antennas,
       judged from the channel and not from the model (review S3);
       saturation both ways; phases on sine-table bin edges
   * - ``pairing``
     - a lost descriptor, a truncated occasion, swapped REs, a tag change
       inside an occasion, an occasion lost upstream with four descriptors
       queued (review S1), no descriptor, REs outside an occasion,
       ``CONTROL.enable`` cleared inside an occasion, tag distances 7 and 8
   * - ``context``
     - fabric loads and stores colliding with Kalman updates of the same
       peer (either serialization accepted, never a mix; review R4), back-to-back
       occasions of one peer, protocol errors and their responses, profile
       writes held while a locked peer stalls the detector. Each of the four
       stretches in which a peer stays locked behind a held or abandoned load
       ends in a work-gate hold window of 5 us
   * - ``registers``
     - every register's reset value and access, unused addresses, a refused
       ``DESC_POST``, forwarding of foreign and acknowledged transfers, a
       second configuration write while the first is crossing. At the end,
       eight ignored context requests with gaps of 0 to 900 ns change
       ``CTX_ERRORS`` while it is read back to back over the ring (status
       age below)
   * - ``random`` (seeds 1 and 2)
     - a light mix of the above
   * - ``idle``
     - not one of the twelve runs. All four domains are reset together, the
       configuration registers are written over the ring and read back with
       every status register, and the block is then left idle for 12.5 us
       of clk_core time with every clock running. The interval starts more
       than 1 us after the last ring transfer and lies between the lines
       ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``, which a power run
       on a netlist can take as its window. The run drives only the ports
   * - any run with ``+activity``
     - the rules of "Clock gating and SRAM enables" in release 1.1, as
       described below

Activity rules of release 1.1
-----------------------------

Release 1.1 leaves no exception to the idle rule and no allowance for
waiting results. The activity runs check it in three ways.

* Idle windows. Once the bench's own state shows the block idle (no
  descriptor, occasion, record, fabric or ring transfer, or reset) and 1 us
  has passed for the last ring transfer to cross, no gated clock edge and no
  SRAM enable may come for 2 us. The ``idle`` run's whole interval is one
  such window. The status snapshot's gates,
  ``u_ring_node.u_status_hold_gate`` on clk_core and
  ``u_ring_node.u_status_shadow_gate`` on clk_ring, are judged like every
  other gate. Their edges are still counted apart in the log.
* Work gate over a run. ``u_first_path.u_work_gate`` may be clocked, outside
  core resets, in at most 816 cycles per occasion that reached the detector.
  The cycles of context access and result wait that release 1.0 added to
  this bound are still counted at the ports and printed, but no longer
  allowed.
* Work-gate hold windows. In ``backpressure`` and ``context`` the bench
  opens a window in which a result waits behind the Kalman unit, for the
  full result queue or for a locked peer, and every occasion fed has had
  time to finish its correlation and detection. No work-gate edge may come
  in the window, and no record or RE may pass while it is open.

The parameter SRAM count is described below. A run that breaks several rules
prints each of them before it stops.

Status age
~~~~~~~~~~

Release 1.1 takes a status snapshot only after a counter changes or either
side of the core-ring crossing is reset. The specification bounds the age of
a status read at 98 ns. The model keeps each counted ``CTX_ERRORS`` value
with its time (``status_history`` in ``tb/moonbow_model_pkg.sv``). In the
``registers`` run every read must return a value that the model held in the
98 ns before the read, with 10 ns more for a request taken at the fabric
port to reach its counter. From that bound after the last change on, every
read must be exact, for 1 us of reads. ``check_status``, which every run
calls, reads all status registers exactly once the counters have been still
for 1 us.

Status through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

"Ring node" in the specification says that during a core reset the status
shadow reads 0 from the moment the ring closes its side of the crossing
until the snapshot that follows the reset. The ring's closing is not seen at
the ports. It comes before the core's internal reset, which "Resets" places
within about 60 ns of the pin falling. Before its last core reset
``reset_core`` makes seven of the nine counters non-zero: an occasion older
than the head descriptor, a truncated occasion, a start at tag distance 7
that drops the head and then finds no descriptor, the REs that these leave
outside an occasion, and three ignored context requests. It reads them
exactly, then holds ``rst_core_n`` low for 2 us with nothing in flight and
reads the nine counters over the ring in bursts of nine, from 200 ns before
the fall until 1 us after the rise, about 300 reads in all. The rules are:

* before the fall, the value the model holds;
* up to 60 ns after the fall, that value or 0, and 0 once that register has
  read 0;
* from 60 ns after the fall, 0, through the release, the snapshot that
  follows it and up to 1 us later. The counters are cleared and nothing
  counts after the reset, so the shadow must read 0 before that snapshot,
  since it was cleared, and after it, since the snapshot carries the
  cleared counters.

On this RTL the first read of 0 came 39.3 ns after the fall, and all later
reads were 0. The check leaves out the following. ``PROFILE_WAITS`` and
``OCC_RESET`` are 0 before the reset, so their reads cannot tell a cleared
shadow from a stale one. The ring's closing is bounded only by the 60 ns.
Since the counters stay 0 after the reset, the time at which the first
snapshot lands is not seen. Only this quiet reset is read through, not the
resets in mid-traffic, and the age of a counter change right after a reset
is not judged.

Seen to fail, each on a copy of the tree under ``build/`` with the change
named (``+verilator+error+limit+1000`` lets a run print every failure):

* The shadow cleared only by the ring's own internal reset, not by the
  ring side of the crossing with the core (``rtl/ring_node.sv``, the reset
  and gate enable of ``status_shadow``). ``reset_core`` fails with
  ``BENCH FAIL RE_DROPPED reads 77 at 74315 ns, 79.3 ns after the core reset
  pin fell, expected 0``. In all, 135 reads fail in the reset and three
  after the rise, before the first snapshot (``OCC_DONE reads 1 ... 7.3 ns
  after it rose``). The previous bench passes ``reset_core`` and
  ``reset_ring`` on this change.
* The first snapshot after a reopening sent without reloading the hold
  register. The reads before that snapshot are 0, and from 37.3 ns after the
  rise the pre-reset values come back, for example ``OCC_TRUNCATED reads 1
  ... 37.3 ns after it rose, expected 0``. The RTL assertion
  ``status_clean_exact`` stops the run earlier, at the first core reset.
* For the rule of the first 60 ns no small RTL change gave another value
  there, so it was shown on bad expectations in the bench: the model's
  values raised by one give ``OCC_DONE reads 1 9.3 ns after the core reset
  pin fell, expected 2 or 0`` (and fail every read before the fall), and a
  register taken as already read at 0 gives ``OCC_DONE reads 1 9.3 ns after
  the core reset pin fell, expected 0``.

Parameter SRAM count
~~~~~~~~~~~~~~~~~~~~

"Clock gating and SRAM enables" makes the parameter SRAM enabled once per
Kalman context read, store read and load write, so a reset that cuts off a
store after its read leaves one enable without a completed store. With
``+activity`` the bench counts the enables at the macro and compares them at
the end of each run with its own count of Kalman updates, store reads and
load writes. A store's read counts once the response to its word 0 is
offered at the port, since that response carries the data read, and a
load's write once its word 2 is taken. A reset that drops a store's word 0
or a load's word 2 before its response is offered leaves the access unknown
at the ports, and the bench reports it as ``stimulus race``. Before, a
store's read counted when its word 0 was taken, which gives a false failure
in that case.

``reset_fab`` cuts five accesses with a fab reset and checks the enables
over each, from its first word to 100 ns after the reset, against the
accesses counted over it: none for a load cut after word 0 and after word 1,
one for a store cut after word 0 and after word 1 with the responses taken,
and one for a store cut after word 1 while both responses still wait at the
port (``fab_ctx_rsp_ready`` low), where only the offered response shows the
read. ``reset_core`` cuts a store the same way with a core reset, judged by
the count over the run. The count does not cover a core reset inside a
Kalman update's 32 cycles, which would leave an enable for an occasion that
the bench counts as lost.

Seen to fail, on copies of the tree under ``build/``:

* A fab or core reset that cuts a store spending a second read, with
  ``param_ce`` in ``rtl/peer_context.sv`` also high in the first cycle in
  which the core side of the fabric crossing is in reset with a store's lock
  held. ``reset_fab`` with ``+activity`` fails with ``BENCH FAIL parameter
  SRAM enabled in 2 cycles over a store cut by a fab reset after word 0,
  expected 1``, and the same for the other two cut stores, then ``parameter
  SRAM enabled in 38 cycles, expected 35``. ``reset_core`` with
  ``+activity`` fails its count over the run, 14 cycles for 13. The
  design's own runs pass, since they judge no activity.
* A store's word 0 taken just after the fab reset pin falls (the request
  submitted 5 ns after the fall, at the end of ``reset_fab``), which the
  block drops before reading. This bench reports ``BENCH FAIL stimulus race:
  context request 72, word 0 of a store, dropped by a reset before its
  response``. The previous bench gives a false failure, ``parameter SRAM
  enabled in 30 cycles, expected 31``.

Outcome on the release 1.0 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All thirteen activity runs fail on the release 1.0 RTL, which is the RTL of
this tree, with the release 1.1 bench (``make sim TEST=name ACTIVITY=1`` in a
copy with only the bench patch applied). Every one fails its idle window with
these messages, where N is 66 or 67 in the twelve runs and 417 in ``idle``.

.. code-block:: text

   BENCH FAIL clock gate moonbow_slr_tb.dut.u_ring_node.u_status_hold_gate open while the block is idle
   BENCH FAIL clock gate moonbow_slr_tb.dut.u_ring_node.u_status_shadow_gate open while the block is idle
   BENCH FAIL N gated clock edges or SRAM enables while the block was idle

``backpressure`` and ``context`` also fail their hold windows. Over its
window ``backpressure`` gives the first two lines below with 20002
cycles, and ``context`` gives them with 15006 cycles over three of its four
windows. In the fourth, an abandoned load, the Kalman unit has already taken
the result, so release 1.0 keeps the gate shut there too. ``context`` alone
also breaks the bound over the run, the third line.

.. code-block:: text

   BENCH FAIL work gate moonbow_slr_tb.dut.u_first_path.u_work_gate clocked while a result waits for the Kalman unit
   BENCH FAIL work gate of the first-path detector clocked in 20002 cycles while a result waited
   BENCH FAIL work gate of the first-path detector clocked in 63988 cycles, over 16320 for 20 detections

The status reads pass on release 1.0, whose continuous snapshot is never
older than the bound. The design's own twelve runs pass on it too, since they
judge no activity.

Outcome on the release 1.1 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 RTL is ``eco/release_1_1_rtl.patch`` (``rtl/first_path.sv``
and ``rtl/ring_node.sv``), and the bench changes are
``eco/release_1_1_bench.patch``. ``make release-1.1-tree`` applies both to a
copy of this tree, where the following was run.

* ``signoff run signoff/moonbow_slr.toml --only lock,design,bench`` passes
  design and bench with all twelve runs. The lock check was run on this
  tree, where it passes.
* All thirteen activity runs pass, with no gated clock edge or SRAM enable in
  any idle window and no work-gate edge in the five hold windows. The work
  gate's cycles over a run stay well under the bound, for example 26,372 of
  215,424 in ``backpressure`` and 2,328 of 16,320 in ``context``.
* ``idle`` prints ``FIGURE idle_start_ns 3806`` and
  ``FIGURE idle_end_ns 16307``. It also passed on the synthesized netlist of
  the release 1.1 RTL in the simulator, with zero-delay cell models, both
  plain and with the monitors bound, which found the two status gates and
  the work gate by name and saw no edge in the interval.

Gate mutants
------------

``make gate-mutants`` copies the RTL and bench of a project root, given by
``MUTANT_TREE`` (by default this tree), and applies each patch of
``tests/cases/mutants`` to its own copy. A patch's header names the activity
runs that must catch it and what their failure must say. The target passes
only if the unpatched copy passes every named run and each patched copy fails
each of its runs with the expected message. A copy that does not patch or
build fails the target. The patches apply to the release 1.1 RTL.

* ``status_snapshot_gate_stuck`` ties the enable of
  ``u_ring_node.u_status_hold_gate`` to 1. ``idle`` catches it with
  ``BENCH FAIL clock gate moonbow_slr_tb.dut.u_ring_node.u_status_hold_gate
  open while the block is idle``. In ``registers`` the RTL's own assertion
  ``status_hold_stable`` stops the run first, because the hold register then
  loads while a snapshot crosses.
* ``work_gate_stuck`` ties the enable of ``u_first_path.u_work_gate`` to 1.
  ``context`` and ``backpressure`` catch it in their first hold window with
  ``BENCH FAIL work gate moonbow_slr_tb.dut.u_first_path.u_work_gate clocked
  while a result waits for the Kalman unit``, and ``idle`` with ``BENCH
  FAIL clock gate ...u_work_gate open while the block is idle``.
* ``correlator_upper_gate_stuck`` ties the enable of the correlator's upper
  gate to 1, and ``idle`` catches it with ``BENCH FAIL clock gate
  moonbow_slr_tb.dut.u_correlator.u_upper_gate open while the block is
  idle``.

With ``MUTANT_TREE`` set to the copy with the release 1.1 RTL, the target
passes and both mutants are killed. On this tree's release 1.0 RTL it fails
as it must, since the unpatched copy fails all four runs and the work-gate
patch does not apply.

Upper gates
-----------

The correlator asserts that every leaf enable of its own and of its lanes is
high only while its ``upper_busy_q`` is (specification, "Upper clock gates"), in every
RTL run. ``make upper-gate-check`` runs ``workload``, ``context``,
``reset_core``, ``reset_fab`` and ``idle`` with ``tb/upper_gate_check.sv``
bound into every ICG cell, as the activity monitors are. The monitor finds
the upper gates by name (``u_upper_gate``, and ``u_fab_upper_gate`` for a
unit's second clock) and takes the other gates under the unit's path as
their leaves. At every edge of an upper gate's free clock it fails the run
if a leaf's enable was high just before an edge at which the upper gate was
closed. A leaf that gets an edge of its own while its upper gate gives none,
such as an SRAM wrapper's gate on the free clock or a gate of the unit's
other clock, is counted apart and not judged. A run that
finds no upper gate, or no leaf beneath any upper gate, fails too. The
monitor makes the runs about three times slower.

Its bad case, ``tests/cases/upper_gate/slot_gate_under_upper.patch``, puts
the context unit's request slot gate and response gate under a clk_fab upper
gate with a registered busy term. ``make upper-gate-check-case`` applies it
to a copy and passes only if ``context`` and ``reset_fab`` fail with
``BENCH FAIL leaf gate ...u_peer_context.u_slot_gate enabled while its upper
gate ...u_peer_context.u_fab_upper_gate is closed``, on a request taken while
the port is idle. The bench's own comparison also sees that case a few
nanoseconds later.

Macro pin probe
---------------

``make mutant-pin-probe`` judges the four SRAM gate mutants that survive
the design's own runs at a release (sign-off's 20, 24, 25 and 26, see
"Release 1.4") by what reaches the macros. ``tb/macro_pin_probe.sv`` binds
a monitor into every gated SRAM wrapper, and ``scripts/mutant_pin_probe.py``
runs all twelve runs of the design's bench on an unpatched copy and on a
copy for each patch. Per macro and per cycle of its clock source it compares
whether the macro clock rose and the macro's ce, we, address and write data
at that edge. A cycle that differs must have ce and the gate's
``clock_enable`` low in both runs; enables and reset pins must be equal in
every cycle, and every patched run must pass.

The patches mutate one wrapper each as sign-off does: the reset term of
``u_est_buffer.g_bank[0].g_part[0].u_ram`` alone (20), of the register
file's read gate (24), of ``u_param_ram`` (25) and of the profile SRAM
(26). ``sram_gate_reset_term_inverted`` mutates all ten 256x64 instances.
In every run each of them differs in many cycles, during and after each
reset (the gate no longer opens in reset, and opens in idle cycles after
it), and in none while the macro is enabled. The bad case
``pin_probe/sram_gate_stuck_0`` holds the 256x64 gates shut; the probe
finds differing cycles while enabled in every run, and the target requires
it to. A copy that does not patch or build, an unpatched run that fails, or
a trace that is missing or not understood fails the target.

Sign-off results
----------------

With the release 1.1 RTL and bench, which the tree holds since release 1.2
(runs r13, r14 and r17, and every CI run),
sign-off's bench, coverage and mutants pass with the thirteen activity runs
as the extra bench: 100% of lines (1,294) and branches (724), with the same
6 points excluded, 29 of 30 mutants caught (one more proved equivalent and
replaced) and 20 of 20 in control logic, 27 of 30 by the design's own runs.
The one survivor is ``fraction_setup``, below. On the release 1.0 RTL the
extra bench now fails, as shown above.

The rest of this section gives release 1.0's results, before the rules
above. There ``signoff run signoff/moonbow_slr.toml --only lock,design,bench,coverage,mutants``
passed: all runs, 100% of lines and branches (862 points, 6 excluded with
reasons in the sign-off configuration), 29 of 30 mutants caught and 20 of
20 in control logic. The design's own runs alone catch 27 and 20; the
activity runs catch the two that change only power:

* the enable of ``u_first_path.u_work_gate`` stuck at 1 (mutant 19): the
  gate opens in the idle window;
* ``ce`` of ``u_peer_context.u_param_ram`` stuck at 1 (mutant 27): the SRAM
  is enabled in the idle window.

In that sign-off run, ``test=reset_ring,activity`` caught both. On patched
copies of the RTL each also fails all twelve activity runs, in Verilator
and in the four-state simulator, while the design's own runs pass. The
first also breaks the work-gate bound in every run but ``backpressure``,
whose long result waits allow it; the second breaks the parameter SRAM
count in every run.

One mutant of the first draw survives, and changes no output that the
specification fixes:

* ``first_path.sv`` line 325, ``state_q == INTERPOLATE`` stuck at 1 in
  ``fraction_setup``: the extra set-ups in the divide and scale states are
  overwritten before use.

A second draw (``--seed 2``) left three more of the same kind: the reset
value of ``read_pending_q``, which only reloads read data that nothing reads
yet; a repeated take of the status handshake data while the request is high;
and ``param_window`` inverted, which moves the configuration sample of the
next occasion about 800 cycles earlier, inside the 1 us that the interface
allows a configuration write to reach clk_core.

Release 1.3
-----------

Release 1.3's bench changes are a patch (``eco/release_1_3_bench.patch``)
that ``make release-1.3-tree`` applies with the RTL patch to a copy of the
tree, and ``make test`` runs that copy's bench, coverage, mutants and unit
benches under the change's sign-off configuration. They were written from the
changed specification by an author who did not write the RTL change:

* The model's eight drop and error counters saturate at 0xFFFF, and
  ``OCC_DONE`` wraps. ``ID`` is 0x4D02_0008, checked on every read.
* ``backpressure`` reads ``RE_DROPPED`` over the ring after its 65,573 REs
  outside an occasion and expects 0xFFFF. It then disables the block, drops
  1,024 more REs and reads 0xFFFF again. With ``+activity`` any edge of
  ``RE_DROPPED``'s gate or of the two status snapshot gates in that window
  is a failure.
* The ring node's unit bench drives all nine counters to 0xFFFF, sends
  events to the eight full ones alone and together for 200 cycles (no gate
  edge, no flag, request or snapshot, values held), then all nine in one
  cycle (``OCC_DONE`` wraps to 0 with one gate edge and one snapshot, the
  eight stay), and clears them all with a core reset.

Each new check fails on release 1.2's RTL, with the bench built against it:
``ID reads 4d010008, expected 4d020008``, ``RE_DROPPED reads 37, expected
65535``, 1,096 gate edges in the full-counter window under ``+activity``,
and 45 failures in the unit bench (for example ``gate of counter 1 opened
201 times at 0xFFFF``). On release 1.3's RTL all twelve runs pass in 16 to
19 s of simulation, the thirteen activity runs pass, and the ten unit
benches pass. Sign-off's coverage stays at 100% of lines and branches. Its
mutants (runs r18 and r20): 29 of 30 caught, 26 of 30 by the design's own
runs against a release bar of 85%, and 20 of 20 in control logic. The
survivor is ``fraction_setup`` again. Three more survive the design's own
runs because they change only power, and the activity runs catch them: the
work gate's and the parameter SRAM's enables stuck at 1, as before, and
``!core_rst_n`` stuck at 1 in the new snapshot request, which keeps the
snapshot running with every read still exact. The draw holds no mutant in
the saturation logic. Only ``RE_DROPPED`` reaches 0xFFFF in a top-level run, so a mutant
in another counter's saturation would survive the top-level bench and be
caught only by the ring node's unit bench, which sign-off does not run.

The metal-only stage judges its own steps (see the integration notes,
"Changes after tape-out"), and ``make metal-cases`` shows each of its checks
failing on a bad input from ``tests/cases/metal``: an expected endpoint list
that lacks ``ring_out_data[17]``, a plan judged against the unchanged RTL
(which also writes no edits), a DEF with one cell moved by one site, and the
timing check with a setup uncertainty that no path meets. ``make
metal-layers-case`` moves one cell in a copy of the base GDS, and the layer
comparison fails on the cell's own layers (well, fin, gate, active, the
local interconnect, V0, M1, the threshold layer and the cell boundary), while
M2 to M7 are unchanged. With 2,048 random
patterns alone the endpoint comparison finds no changed endpoint of this
change, and with the directed patterns exactly the eleven listed.

Unit benches
------------

``make unit`` runs the benches in ``tb/unit``, written by each unit's
designer against direct computations of the specification's formulas: the
descrambler with the estimate buffer, the Gold advance, the FIFO, the reset
controller (each domain alone and all together, with the closing order),
the correlator at 6 to 10 lanes, the profile with the detector, the
detector and CORDIC, the Kalman unit, the peer context, the result queue and
the ring node.

Own checks
----------

``make own-checks`` runs what sign-off does not measure, on the placed design
or on a layout given by ``DEF``, ``NETLIST``, ``CHAINS`` and ``SPEF``:

* a shift simulation of the scan-inserted netlist through all 16 chains,
  and the chain lengths traced in the netlist;
* a four-state simulation of the RTL in which no control output is unknown
  after reset;
* hold-buffer area per clock against 10% of standard-cell area, SRAM inputs
  on their own line, and the SLVT share of instances;
* the starting utilization;
* insertion delay and skew per clock at SS and FF, the clk_core register
  spread at SS within 20 ps, and the mean insertion of clk_core and clk_fab
  within 10 ps of release 1.1's figures in the strip and of release 1.5's in
  the corner;
* shift-mode hold at FF per chain.

``make own-check-cases`` shows each of these failing on a bad input from
``tests/cases/checks``. The mean insertion fails on
``clock_tree_insertion_moved``, which puts two buffers under clk_core's port
(+34.4 ps at SS, +23.6 ps at FF). A register without a clock arrival fails
the clock-tree check, except a spare flop behind its closed spare gate, which
is left out and counted. ``clock_tree_register_unclocked`` moves one clk_core
register behind a spare gate and fails it (``FAIL clk_core arrival``), and
``clock_tree_register_spread`` puts three buffers ahead of one register's
clock pin and fails the spread (``FAIL clk_core register spread``, 66.8 ps at
SS). Both were first run on the strip of run r33, whose spread of 20.9 ps
already failed the new verdict without damage. Flat timing across a hierarchy
does not apply, since the block is one flat level.

The spare cells (prefix ``spare_``) stand on no chain by rule, so the chain
checks and the shift simulation leave them out, and the hold-buffer budget and
the SLVT share count the standard cells without them. Bad cases show a spare
flop put on a chain failing the placed design's chain check, and delay cells
that meet the budget only with the spares counted in failing the hold-buffer
check. Since release 1.6 the placed design's ``spare gates`` verdict holds
every spare flop to a spare clock gate of its island, and each spare gate's
functional enable to the island's tie net and its test enable to
``scan_en``; its bad case ``floorplan_spare_gate_enable`` moves one gate's
enable to a logic net and fails it (``FAIL spare gates ... ENA off its
island's tie net``). Every bad case of the placed checks must now fail on a
verdict line: ``floorplan_threshold_mix`` used to stop on a dont_touch spare
before any verdict, and now leaves the dont_touch cells as they are.

The logic power of both outlines, the total less all SRAM power, is held to
the figures that release 1.6 states until its targets are met (run r35: idle
1.768 mW in the strip and 1.664 mW in the corner, workload 17.66 and
17.18 mW). ``make idle-power-corner`` ends with ``make power-held``, which
reads sign-off's idle runs of both outlines and their workload runs at the
grade, and compares each figure to the digits in which it is stated. It
fails on run r36's reports and passes on r35's layouts rebuilt at their
commit. ``make power-held-cases`` runs its three bad cases in
``tests/cases/power_hold``: r36's figures, a report whose power check did not
pass, and a missing report.

The flow's own stops were each seen to stop once on a bad input (run r15):
the floorplan's utilization window with a window of 53% to 54% (FLW-0903 at
51.9%), the routed stage's insertion check with clk_core's aims lowered by
40 ps (FLW-0957, +32.7 ps at SS), and the SRAM lead check at the tree step in
the first attempt at the footprint (FLW-0947, 19.2 ps). ``make
footprint-check`` compares the committed footprint with one written again
from release 1.1's rebuilt layout, and the hand-off's footprint read-back
holds the LEF pins and the pin order to it; the ``lef_pin_moved`` hand-off
case fails that read-back.

Release 1.4
-----------

Release 1.4 keeps release 1.3's top-level bench as it stands: the lock holds
its six files, and sign-off's lock check compares them with the tree on
every run. The bench reads clk_core's period from ``+period_ns`` (0.832 ns,
from ``design.json``; 1.0 ns under the second configuration) and derives
clk_fab's. It checks occasion spacing and latency differences, so the
retiming's extra stages pass it while throughput holds. On release 1.3's RTL
at 0.832 ns, before any change, the workload printed ``FIGURE
occasion_cycles 26112`` and every run passed (run r21).

The retiming changed no unit bench: the correlator, detector, Kalman and
descrambler benches pass unchanged, and the RE FIFO's bench only ties the
new ``scan_en`` port low. The Kalman unit's two assertions now name the
literal 2 and 32, and were seen to fail on a copy whose schedule resolved at
3 cycles and wrote back at 33. The correlator's digit recoding was checked
for every 14-bit estimate by a short script outside the bench; the bench
never drives -8192.

Coverage stays at 100% of lines and branches from the design's own runs.
Mutants, with the activity runs: 29 of 30 and 18 of 20 caught. By the
design's own runs, which bind at a release, 23 of 30, under the bar of 26.
Six of the seven survivors there change only when a clock gate opens: the
reset term of four SRAM clock gates inverted (the 256x64, 256x32 and
128x64 wrappers and the register file's read side), the work gate's enable
stuck at 1, and ``!core_rst_n`` stuck at 1 in the snapshot request. An SRAM
gate's reset term has no register behind it, so an inverted one only clocks
the macro in idle cycles, which no port shows and the locked bench may not
look for inside the design. The activity runs catch all six, and ``make
gate-mutants`` inverts the reset terms of the 256x64 and register-file gates
and sees the idle run fail. Assertions of the gating rule in the wrappers
were tried and caught nothing, since the mutants run on the RTL as synthesis
reads it, without assertions. The seventh survivor is ``fraction_setup``,
as in every release. Two control mutants survive too, both in the detector's
new logic: bit 5 of the read-step counter stuck at 0 and one prefix term of
the threshold compare stuck at 1.

First-path threshold bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/moonbow_first_path_tb.sv`` (top ``moonbow_first_path_tb``) is a second
extra bench of the sign-off configuration. It drives only the block's ports:
the ring for the configuration and the descriptors, the context port to load
each peer, the RE input and the result stream. Each occasion has a weaker
path and a later, stronger one, and the bench picks ``CORR_CONFIG.factor``
from the reference model's profile so that the weaker path's combined power
W lies one above the threshold T or exactly on it. Every record is compared
with the model's, field by field. ``+test=threshold`` sends three occasions
at H = 8 (W = T + 1 at taps 2 and 0, W = T at tap 2, where the path moves to
tap 5), and ``+test=late_tap`` two at H = 48 (W = T + 1 at tap 37, W = T at
tap 33). Each run takes under a second in Verilator.

``make first-path-bench`` builds the bench on the RTL and on each patch of
``tests/cases/mutants/first_path`` and requires what the patch's expect line
says:

* ``first_path_above_carry_stuck1`` (sign-off's mutant 100 of the control
  draw) sticks the level-0 carry term of bits 5:4 of the compare behind
  ``above`` at 1, so a power above T by less than what reaches bit 6 is not
  taken. Both runs fail, for example ``BENCH FAIL one above at tap 2: result
  record differs``, with the path reported at tap 5 (delay 1280, expected
  512). In sign-off's mutants check, ``test=threshold`` catches it, and the
  control draw reaches 19 of 20.
* ``first_path_step_bit5_stuck0`` (mutant 93) clears bit 5 of the decremented
  ``step_q`` where the NEAR state takes it. No input reaches it: SCAN is
  entered only as ``step_q`` reaches 0, and nothing loads ``step_q`` in SCAN
  or NEAR, so the bit is 0 either way. Both runs pass, as its expect line
  requires. ``make first-path-proof`` (in CI) proves ``step_q == 0`` outside
  DIVIDE, SCALE and INTERPOLATE by k-induction on a copy of the detector,
  with the register values after reset, the CORDIC's outputs free and the
  clock gates as latches (``tests/cases/formal``). Its bad case leaves
  INTERPOLATE out, where ``step_q`` does count, and is not proved. Sign-off's
  own proof of the mutant stops at its 20 s limit on the whole block, so the
  mutant stays a survivor.

At ``--release`` only the design's own runs count, so both mutants still
survive there.

Mutants at the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/moonbow_slr.toml --release`` without a layout (8 min
21 s; ``--only`` cannot be combined with ``--release``) was read for its
mutant check alone. It fails ``all`` with 23 of 30 (76.7%, bar 85%, "0
others proved equivalent") and passes ``control`` with 18 of 20 (90%, bar
70%), where mutant 92 is "set aside by rule, without proof, and redrawn" as
one that changes only a RAM's idle pins. The survivors' lines of
``mutants.csv``:

.. code-block:: text

   0,all,survived,,"rtl/first_path.sv:479: 'state_q == INTERPOLATE' stuck at 1, in the logic of u_first_path.fraction_setup"
   14,all,survived,,"rtl/ring_node.sv:316: '!core_rst_n' stuck at 1, in the logic of u_ring_node.status_changed"
   19,all,survived,,rtl/clock_gate.sv:9: u_first_path.u_work_gate.enable stuck at 1 at pin ENA of u_first_path.u_work_gate.u_icg
   20,all,survived,,"rtl/sram_256x64.sv:18: '!rst_n' inverted, in the logic of u_est_buffer.g_bank[0].g_part[0].u_ram.gate_enable"
   24,all,survived,,"rtl/regfile_64x64.sv:20: u_re_fifo.u_storage.rst_n inverted in '!rst_n', in the logic of u_re_fifo.u_storage.gate_enable"
   25,all,survived,,"rtl/sram_128x64.sv:18: '!rst_n' inverted, in the logic of u_peer_context.u_param_ram.gate_enable"
   26,all,survived,,"rtl/sram_256x32.sv:18: u_est_buffer.g_bank[0].g_part[0].u_ram.rst_n inverted in '!rst_n', in the logic of u_delay_profile.u_ram.gate_enable"
   93,control,survived,,"rtl/first_path.sv:615: bit 5 of the value after 'step_q <= step_q - 6'd1;' stuck at 0 in 'if (reads_done) begin', in the logic of u_first_path.step_q (Yosys's $mux, pin A, bit 5 of 6)"
   100,control,survived,,"rtl/first_path.sv:79: 'group_generate[position] | (group_propagate[position] & group_generate[low])' stuck at 1, in the logic of u_first_path.above"

Every survivor's proof runs as ``prlimit --cpu=20`` and leaves an empty log;
``patience`` does not raise that limit. Sign-off's help states this limit
itself: on a large design its set-aside analysis may not finish, and a
mutant still undecided after about a minute stays a survivor. The row
``moonbow_slr:mutants:all`` in ``signoff/pending`` therefore records a
documented limit of the command at this design's size, with the 20 s CPU
limit and the empty proof logs as what was seen, and not a wrong verdict. Mutants 20, 24, 25 and 26 change
only a macro's clock pin through its wrapper's gate, and the macro pin probe
above shows, over all twelve runs and on every instance behind each mutated
wrapper, that the pins differ only in cycles where the macro is not enabled:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 12 18

   * - Mutant (wrapper, instances)
     - Instance-cycles compared
     - Differing
     - While enabled
     - In reset windows (of cycles there)
   * - 20 (``sram_256x64``, bank [0][0] of 10)
     - 19,313,876
     - 1,918,691
     - 0
     - 12,140 (117,864)
   * - 24 (``regfile_64x64``, read and write side)
     - 2,593,157
     - 1,680,955
     - 0
     - 13,086 (16,472)
   * - 25 (``sram_128x64``)
     - 2,145,985
     - 2,037,495
     - 0
     - 12,877 (12,880)
   * - 26 (``sram_256x32``)
     - 2,145,985
     - 2,125,621
     - 0
     - 12,804 (12,880)
   * - all ten ``sram_256x64`` instances
     - 19,313,876
     - 18,064,247
     - 0
     - 115,574 (117,864)

A reset window is any reset low and the 64 cycles after it; the four reset
runs have 3 to 8 of them each, the other runs one. Sign-off's help sets
aside a mutant that changes only a RAM's pins while the RAM is idle, and
this run did not set these four aside. The check is therefore open at the
release bars under the row ``moonbow_slr:mutants:all`` of
``signoff/pending``, whose reason starts with ``tool:``. The activity runs
of the extra bench and ``make gate-mutants`` stand in as the own check: they
catch all six mutants that act only when a clock gate opens (20, 24, 25, 26,
19 and 14). ``fraction_setup`` (0), 14 and 19 stay listed with their
reasons: 0 below, 14 and 19 because no port shows a clock edge in an idle
cycle, which the locked bench may not look for inside the design. Without
``--release`` the row's check passes, and sign-off prints a note for the
row instead of a failure.

The RTL with the detector's sidelobe test and the track's antenna changes
the draw again. Sign-off's mutant check on it (``--only
lock,design,bench,coverage,mutants`` on the tree of commit 7c772b2, and the
whole sign-off of release run r36 at commit 0458f24) passed with 29 of 30
(96.7%) and 19 of 20 (95%, one more proved equivalent) with
the extra benches, and the design's own runs catch 22 of 30 and 18 of 20.
Of the eight in ``all`` that the design's own runs miss, six act only when a
clock gate opens (14, 19, 20, 24, 25 and 26, as above), 28
(``u_first_path.candidate_power_q[9]`` stuck at 1) is caught by the
first-path bench's ``test=threshold``, and 0 survives every run. Both
survivors, 0 in ``all`` and 92 in ``control``, are equivalent by reasoning,
which no proof has confirmed:

* 0, ``state_q == INTERPOLATE`` stuck at 1 in ``fraction_setup``
  (``rtl/first_path.sv:513``), also loads ``w_after_q`` and ``w_peak_q`` when
  ``step_q`` passes 8 in DIVIDE and in SCALE's first cycle. ``scan_setup``
  clears ``w_after_q`` at the end of SCALE, and ``w_peak_q`` is loaded again
  when a tap is confirmed, before either is read. Without a path, neither is
  read.
* 92, ``read_valid_q[6] && read_tag_q[6].odd`` stuck at 1 in the logic of
  ``u_first_path.pair_power_q`` (``rtl/first_path.sv:432``), loads
  ``pair_power_q`` at every edge of the work clock instead of at an odd
  entry's. Every reader of ``pair_power_q`` (the scan, the threshold and
  quarter compares, and ``w_after_q``) reads it only while ``pair_valid_q``
  is 1, which is the cycle right after an odd entry's edge, when both
  designs hold the same value.

Release 1.5
-----------

Release 1.5 changes no RTL and no bench. The corner outline's two
configurations include the same shared settings, so they run the same
design bench, both extra benches, coverage and mutants as the strip's, on
the corner's own synthesized, routed and final netlists. In the release run
r30 both passed the bench at their clocks (``occasion_cycles`` 26,112, so 208,896
lane-cycles an occasion), 100% of lines and branches, and 29 of 30 and 19
of 20 mutants with the extra benches (23 of 30 and 18 of 20 by the design's
own runs, under the ``tool:`` row above at the release bars).

The Kalman unit's assertions on the literal 2 and 32 ran in every RTL bench
run. ``make writeback-latency`` measures the write-back with a monitor bound
into the Kalman unit: 27 cycles after the context read for all 4 updates of
``workload`` and all 20 of ``context``. Its own verdict (32 cycles at most,
and at least one update) was not seen to fail on a bad input; the
assertion is the check.

CI runs the corner through placement with its checks and equivalence, its
early sign-off, the corner footprint's check against its script and the
pin-side check's bad case in the corner's rules.

Resets, sidelobes and the track's antenna
-----------------------------------------

Two benches of their own, written from the specification and not from the
RTL, cover the reset order of step 1 (see
"Resets") and the detector's and Kalman unit's rules on sidelobes and the
track's antenna. Both drive only the block's ports (``core_store_wait``
also watches the Kalman port inside it) and run in CI (``make
reset-isolation`` and ``make track-bench``). The track bench is also an
extra bench of every sign-off configuration, so it counts for coverage and
mutants. The reset bench is not: on the RTL as sign-off's mutants check
reads it, with no mutant on, ``smp_sweep`` fails its check that the RE
taken as the port reopens leaves the FIFO within the next two to nine
clk_smp cycles, which passes in the simulator on the RTL as written. The
cause was not traced.

``tb/moonbow_reset_tb.sv`` (top ``moonbow_reset_tb``) has five runs:

* ``fab_load`` loads state A into a peer, sends words 0 and 1 of state B,
  pulls ``rst_fab_n`` low for 150 ns and offers word 2 at every clk_fab
  edge from the fall until the port closes, one reset per offer, with the
  fall at two points of the clk_fab cycle. A word that the port takes must
  leave B in the peer, checked by a store after the reset, and a word not
  taken must leave A. A store offered as the pin rises is taken in the first
  cycle the port reopens.
* ``fab_ignored`` does the same with an ignored request (word 3), which must
  add exactly one to ``CTX_ERRORS`` when taken and nothing otherwise.
* ``smp_sweep`` offers an RE in every clk_smp cycle and pulls ``rst_smp_n``
  low for 100 ns once N REs were taken since the port opened, for N from 0
  to 191, with the design's assertions on. ``tb/re_fifo_read_check.sv``,
  bound into the RE FIFO, fails any RE taken while either side of the FIFO
  is in reset and any read of an entry not written since its last read.
* ``core_sweep`` is the same sweep with ``rst_core_n``.
* ``core_store_wait`` loads a peer, posts its descriptor with H = LANES and
  sends a clean single-path occasion. Just after the Kalman unit's context
  read of the peer, seen by a probe on the Kalman port, it offers a store's
  word 0, which is taken and waits for the write-back, and pulls
  ``rst_core_n`` low for 100 to 280 ns, 0.1 ns after a clk_core edge, from
  12 cycles before the write-back to 6 after, one occasion and reset per
  point. A first occasion with no reset measures the write-back's distance
  from the read and checks that the waiting store returns the update. The
  waiting store's response may be lost; one that is offered must follow the
  write-back and be word 0 of the update, and no other response may appear.
  ``fab_ctx_req_ready`` must be 0 while either side of the context crossing
  is in reset, and a store offered as the pin rises must be taken and return
  the update, which the SRAMs keep through the reset.

``tb/moonbow_track_tb.sv`` (top ``moonbow_track_tb``) checks every record
against the reference model and against the channel itself:

* ``sidelobe`` sends one clean path at each of 45.375, 34.0 to 34.875 taps
  in steps of 1/8, at H = 128 and the default configuration, with the two
  antennas at 0.3 and 0.425 cycle. The first path must be a main-lobe tap
  and both phases within 0.01 cycle of the channel's.
  ``sidelobe_noise`` adds noise of up to 400 per component.
* ``track`` sends 14 occasions of one peer from state 0 at H = 32, with the
  antennas 0.25 cycle apart and the stronger antenna alternating. The
  records' antenna must stay at the first occasion's stronger antenna, no
  update after the first may re-seed, and the filtered phase of the last
  four must lie within 0.05 cycle of that antenna's unwrapped phase.
  ``track_apart`` puts the antennas 0.45 cycle apart, and
  ``track_antenna1`` starts with antenna 1 the stronger.

On the RTL before the change all runs of both benches failed. ``fab_load``
lost loads whose word 2 was taken 6.2 to 11.1 ns after the pin fell
(``BENCH FAIL peer 24: word 2 offered at +4.692 ns, taken at +6.156 ns
after the fab pin fell, but a store after the reset returns A``), and
``fab_ignored`` missed the same errors in ``CTX_ERRORS``. ``smp_sweep``
took about three REs per reset with the read side in reset and stopped at
N = 59 on the FIFO's assertion that a push never finds it full.
``core_sweep`` read 637 entries that were never written. ``sidelobe`` gave
delay 11392 (44.5 taps) and phases half a cycle off at 45.375 taps, and
33.5 taps with phases half a cycle off at 34.25 to 34.625. ``track`` let
the antenna alternate and stayed 0.09 to 0.17 cycle from either phase, and
``track_apart`` fell up to 1.99 cycles behind and re-seeded. With the
change every run passes. The reset controller's unit bench also checks that
each domain's sides stop before a neighbour resets its own side and stay
stopped through its own reset. With ``smp_closing`` tied to 0 it fails at
once (``core reset its side toward smp before smp stopped``).

``core_store_wait`` failed on the RTL before fab's side of the fabric
crossings waited for core's internal reset: at the fall 7 cycles before the
write-back (8 at the requirements' clocks and with 6 lanes) the context
unit's assertion ``answer_for_request`` stopped the run, because core
answered the waiting word 0 after fab had cleared its side. With the change
the waiting store is answered at every point, 4.2 to 5.0 ns after the
write-back, at 0.832 ns and 1.0 ns and with 6 and 8 lanes. The context
unit's unit bench sweeps the same reset over a word 0 waiting for a
write-back (13 points) and over a word 2 held back behind the Kalman unit
(7 points).

Not checked
-----------

* The exact cycle at which each reset's internal reset begins; the bench
  only bounds it.
* The 2-cycle ambiguity resolution and the 32-cycle write-back are RTL
  assertions, not bench checks.
* In ``core_store_wait`` only the context unit's assertion sees the fault.
  Run on past it, the bench's own checks pass on the faulty RTL, since the
  core reset clears the wrong answer before it shows at the ports. Its runs
  never reach a write-back lost with the reset (core's internal reset begins
  about 30 ns after the fall, after the write-back even at 12 cycles before
  it) and, on the present RTL, never a lost response. A load's word 0 that
  waits for a write-back and a request held back behind the Kalman unit are
  covered by the context unit's unit bench only. The fall is swept over
  clk_core cycles, not over the phases of clk_smp and clk_ring.
* Scan mode in the RTL bench; the chains are tested by the own shift
  simulation on the scan-inserted netlist.
* The parameter SRAM count for a reset that drops a store's word 0 or a
  load's word 2 before its response is offered. The access is unknown at the
  ports, so the bench reports a stimulus race, and no run does it. Nor does
  the count cover a core reset inside a Kalman update (see "Parameter SRAM
  count").
* Status reads through a core reset in mid-traffic, the time at which the
  first snapshot after a core reset lands, and the age of a counter change
  right after it (see "Status through a core reset").
* Clock-gate and SRAM activity on the netlists: gate-level simulation runs
  the design's own bench, which binds no monitor. Only the ``idle`` run has
  been judged on a netlist, by hand on the synthesized one, not on the final
  netlist and not from sign-off's random starts.
* The work-gate bound for a single detection. The bench bounds the sum over
  a run.
* Saturation of the seven counters other than ``RE_DROPPED`` in a top-level
  run. No run of the bench's length fills them; the ring node's unit bench
  covers them.
* Power-only effects of the clock gates in the design's own runs (see
  "Release 1.4"); the activity runs judge them.
