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

Sign-off results
----------------

``signoff run signoff/moonbow_slr.toml --only lock,design,bench,coverage,mutants``
passes: all runs, 100% of lines and branches (862 points, 6 excluded with
reasons in the sign-off configuration), and the mutant bars. Three mutants of
the first draw survive. Each changes no output that the specification fixes:

* ``first_path.sv`` line 325, ``state_q == INTERPOLATE`` stuck at 1 in
  ``fraction_setup``: the extra set-ups in the divide and scale states are
  overwritten before use.
* the enable of ``u_first_path.u_work_gate`` stuck at 1: no register behind
  the gate changes while the detector is idle, so only power differs.
* ``ce`` of ``u_peer_context.u_param_ram`` stuck at 1: the extra reads are
  never used, because each reader captures the data in the cycle after its
  own read.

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
