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
twelve runs take about 16 s together in Verilator, and each also passes in
the four-state simulator.

The sign-off configuration runs the twelve runs a second time as an extra
bench, with ``+activity`` and with ``tb/moonbow_activity_monitors.sv``,
which binds a monitor into the clock-gate cell of every ``clock_gate``
wrapper and the macro of every SRAM wrapper and names the wrapper in its
messages. The design's own bench may not reach inside the design, so these
runs count for coverage and mutants, not for the bench check or gate-level
simulation. ``make sim TEST=name ACTIVITY=1`` repeats one of them.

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
       ``reset_core`` cuts a descriptor transfer in flight
   * - ``backpressure``
     - RE gaps and ``tready`` held low until the 258-record queue and the
       pipeline fill back to ``re_ready``, then drained; clk_smp runs at
       2 ns here so that 264 occasions fit in the run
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
       writes held while a locked peer stalls the detector
   * - ``registers``
     - every register's reset value and access, unused addresses, a refused
       ``DESC_POST``, forwarding of foreign and acknowledged transfers, a
       second configuration write while the first is crossing
   * - ``random`` (seeds 1 and 2)
     - a light mix of the above
   * - any run with ``+activity``
     - the rules of "Clock gating and SRAM enables". Idle: once the bench's
       own state shows the block idle (no descriptor, occasion, record,
       fabric or ring transfer, or reset) and 1 us has passed for the last
       ring transfer to cross, no gated clock edge and no SRAM enable for
       2 us. The status snapshot is the stated exception: its two gates,
       ``u_ring_node.u_status_hold_gate`` (clk_core) and
       ``u_ring_node.u_status_shadow_gate`` (clk_ring), are exempt by name
       and open about 33 times each in the window. Work gate:
       ``u_first_path.u_work_gate`` clocked, outside core resets, in at most
       816 cycles per occasion that reached the detector, plus the clk_core
       cycles in which a context access is in progress or
       ``fab_res_tvalid`` is high with ``fab_res_tready`` low, both seen at
       the ports. An access counts from its word 0 taken to the response to
       its word 2 taken; one left without word 2 keeps its peer locked, so
       it counts until the next word 0 or a core or fab reset. Parameter
       SRAM: ``ce`` of ``u_peer_context.u_param_ram`` high in exactly as
       many cycles as the model counts Kalman updates (records with a path
       found), store reads (word 0 of a store) and completed loads

Sign-off results
----------------

``signoff run signoff/moonbow_slr.toml --only lock,design,bench,coverage,mutants``
passes: all runs, 100% of lines and branches (862 points, 6 excluded with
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
* insertion delay and skew per clock at SS and FF;
* shift-mode hold at FF per chain.

``make own-check-cases`` shows each of these failing on a bad input from
``tests/cases/checks``. Flat timing across a hierarchy does not apply, since
the block is one flat level.

Not checked
-----------

* The exact cycle at which each reset's internal reset begins; the bench
  only bounds it.
* The 2-cycle ambiguity resolution and the 32-cycle write-back are RTL
  assertions, not bench checks.
* Scan mode in the RTL bench; the chains are tested by the own shift
  simulation on the scan-inserted netlist.
* Clock-gate and SRAM activity on the netlists: gate-level simulation runs
  the design's own bench, which binds no monitor.
