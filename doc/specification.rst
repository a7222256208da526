Moonbow-SLR specification
=========================

Moonbow-SLR is the sidelink carrier-phase ranging engine of the NR V2X modem.
For each SL-PRS positioning occasion it takes the frequency-domain resource
elements (REs) of two antennas from the OFDM demodulator, removes the Gold
sequence, correlates the channel estimates against up to 128 delay
hypotheses, finds the first path and its carrier phase, and updates a per-peer
Kalman filter that resolves the carrier-cycle ambiguity and fuses the phase
with the round-trip delay. One result record per occasion leaves on the
fabric's AXI4-Stream port.

The block is one flat ASAP7 level, ``moonbow_slr``, with clk_core at
1.2 GHz (0.832 ns) in its speed grade and signed off at 1.0 GHz too, with about
50,000 placed instances and 15 SRAM macros, on a 4.5:1 strip between the
demodulator (south) and the L1 subsystem (north). Ports, registers and the
outcome of every collision are in the interface specification
(``interface.rst``). This page gives the data flow, the arithmetic to the bit,
the clocking and reset rules, the floorplan and the main budgets.

.. contents::
   :local:
   :depth: 1

Status
------

The RTL of release 1.0 was frozen at commit b690fe1. After freeze an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. Release 1.1 changed two rules under "Clock gating and SRAM
enables" and the RTL behind them. The status snapshot is now taken only after
a status counter changes, and the first-path detector's work gate is closed
while a result waits for the Kalman unit, so the idle rule has no exception
left.

Release 1.2 keeps release 1.1's function and rebuilds the layout from
scratch. The outline, rows and pins are release 1.1's footprint (see
"Floorplan"), the mean insertion delays of clk_core and clk_fab are held to
release 1.1's (see "Clock trees"), and the layout carries spare cells for a
later metal-only change.

Release 1.3 is a metal-only change on release 1.2's layout. The eight drop
and error counters saturate at 0xFFFF in place of wrapping, ``OCC_DONE``
still wraps, and the version field of ``ID`` reads 2 (see "Ring node"). The
reason is a review finding on the register map: ``RE_DROPPED`` counts every
RE that arrives while the block is disabled, so it wrapped after 65,536 REs,
about half a millisecond at the sample rate, and a read then showed a small
count. The change is built from spare cells and signal wiring alone (see
"Spare cells").

Release 1.4 is a speed grade of release 1.3: clk_core at 0.832 ns
(1.202 GHz) and clk_fab at 1.664 ns, in the same footprint and with the same
function at every port. Its tree holds release 1.3's RTL with the paths that
failed at the new period retimed in their own units (correlator lanes,
first-path detector and CORDIC, Kalman unit, descrambler), a clock gate for
every SRAM, and a new layout from scratch. Throughput in cycles, the two
fixed latencies (ambiguity resolution within 2 cycles of ``pred``, write-back
within 32 cycles of the context read) and every other target of release 1.3
hold. The same layout is signed off at 1.0 ns and 2.0 ns as well. The unit
latencies that changed are listed under "Main budgets".

Release 1.6 recovers the logic's power in both outlines with the same
function, clocks, footprints, pins and pin order. The correlator gets an
upper clock gate above its leaf gates and those of its lanes, and its free
registers move behind it (see "Upper clock gates"); the spare flops hang on
spare clock gates (see "Spare cells"). Work that reaches an idle correlator
starts one cycle later; the occasion time, the throughput and the two fixed
latencies are unchanged. On the first global route the flow recovers power
from the paths that have setup slack to spare: their cells take smaller
sizes or another threshold voltage where that draws less, and the repair
that follows on the global and detailed routes takes back any miss.

Data flow
---------

.. code-block:: text

   re_*  --clk_smp-->  re_fifo  --clk_core-->  descrambler --> est_buffer (2 banks x 4 SRAM)
                                                                   |
   ring_in --> ring_node --> ring_out        correlator (LANES lanes) --> delay_profile
                 | descriptors, config,                                        |
                 | status (handshakes)                                   first_path (+ CORDIC)
                 v                                                             |
              core domain                    peer_context <--> kalman_unwrap <-+
                                                 |  fab                 |
                                   fab_ctx_* <---+                      +--> result_queue --> fab_res_*

Occasions are pipelined three deep. While the correlator runs occasion n on
one estimate bank, the descrambler fills occasion n+1 into the other, and the
first-path detector and Kalman unit finish occasion n-1.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Job
   * - ``re_fifo``
     - smp to core
     - 64 x 64 two-clock FIFO on the register file macro, Gray pointers,
       two-stage synchronizers
   * - ``descrambler``
     - core
     - occasion framing and descriptor pairing, Gold sequence, QPSK
       conjugate multiply, estimate write
   * - ``est_buffer``
     - core
     - two banks of four 256 x 64 SRAMs with ping-pong ownership
   * - ``correlator`` outside the lanes
     - core
     - pass schedule, estimate read and broadcast tree, ``LANES``
       ``corr_lane`` instances, profile writes
   * - ``delay_profile``
     - core
     - 256 x 32 SRAM and its port arbitration
   * - ``first_path``
     - core
     - noise floor, threshold, earliest tap, parabolic interpolation,
       16-stage CORDIC
   * - ``kalman_unwrap``
     - core
     - prediction, two-cycle ambiguity resolution, fused update, write-back
   * - ``peer_context``
     - core, fab
     - state and parameter SRAMs, fabric load and store, peer locks
   * - ``result_queue``
     - fab
     - 256 x 128 queue on two 256 x 64 SRAMs, AXI4-Stream master
   * - ``ring_node``
     - ring
     - ring forwarding, registers, descriptor queue, crossings to core
   * - ``reset_ctrl``
     - all
     - reset synchronizers and the crossing isolation handshakes

Number formats
--------------

All arithmetic is two's complement or unsigned integer arithmetic on the
stated widths. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), ``[a:b]`` selects bits of the full-precision result, and "mod
2^N" means the result keeps its N low bits. A phase in cycles with N
fractional bits is written "2^-N cycle". Signed values are marked s, unsigned
u, with their width (s16, u32).

RE input and occasions
----------------------

One RE carries both antennas of one subcarrier position. ``re_data`` holds
antenna 0 I in bits 11:0, antenna 0 Q in 23:12, antenna 1 I in 35:24 and
antenna 1 Q in 47:36, each s12. ``re_index`` holds the position k (0 to 815)
in bits 9:0, the PRS symbol s (0 to 3) in bits 11:10 and the occasion tag
(0 to 15) in bits 15:12.

An occasion is four comb-4 symbols of 204 REs, 816 REs in all, sent in this
order:

* symbols 0, 1, 2, 3 in turn;
* in symbol s, the positions k = 4 m + comb(s) for m = 0 to 203 in
  increasing order, with comb = (0, 2, 1, 3) for s = 0, 1, 2, 3.

Every RE of an occasion carries the same tag. The occasion starts with the RE
of symbol 0 at position 0 and ends with the RE of symbol 3 at position 815,
so no separate start or end flag is needed. The descrambler keeps the
expected next (symbol, position) and checks each RE against it.

.. list-table:: Occasion framing
   :header-rows: 1
   :widths: 40 60

   * - RE seen
     - Action
   * - symbol 0, position 0
     - Starts an occasion. An occasion still being filled is discarded and
       counted in ``OCC_TRUNCATED``. The new one is then paired with a
       descriptor (below).
   * - the expected RE, same tag
     - Descrambled and written; the expectation advances.
   * - the last RE (symbol 3, position 815) as expected
     - Completes the occasion; its bank becomes ready for the correlator.
   * - any other RE inside an occasion
     - The occasion is discarded and counted in ``OCC_TRUNCATED``. REs are
       then dropped until the next start.
   * - any RE outside an occasion, or any RE (a start too) while
       ``CONTROL.enable`` is 0
     - Dropped and counted in ``RE_DROPPED``. The REs that follow a
       discarded occasion's last accepted RE count here too. The RE that
       truncates an occasion counts only in ``OCC_TRUNCATED``, and the start
       of an occasion discarded in pairing only in ``OCC_NO_DESC`` or
       ``OCC_TAG_MISMATCH``.

Descriptor pairing
~~~~~~~~~~~~~~~~~~

Software posts one descriptor per occasion over the ring, in occasion order,
at least 1 us before the occasion's first RE reaches ``re_``. The descriptor
carries the same 4-bit tag as the occasion. Tags count modulo 16, so we can
tell an old descriptor from a lost one as long as fewer than eight occasions
go missing in a row. When an occasion starts with tag t and the head
descriptor has tag d, the descrambler computes the distance
``(t - d) mod 16``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Distance
     - Action
   * - 0
     - Match. The descriptor is taken for this occasion and leaves the queue.
   * - 1 to 7
     - The head is older than the occasion, so its own occasion was lost. The
       head is dropped and counted in ``DESC_DROPPED``, and the next head is
       compared in the same way.
   * - 8 to 15
     - The occasion is older than the head, so its descriptor was lost. The
       occasion is discarded and counted in ``OCC_TAG_MISMATCH``; the head
       stays.
   * - queue empty
     - The occasion is discarded and counted in ``OCC_NO_DESC``.

The core domain holds the head descriptor in a staging register. When the
register is empty at an occasion start, the descrambler waits up to 1,023
cycles (the delivery bound of a posted descriptor) before it counts the
occasion in ``OCC_NO_DESC``.

An occasion's start waits for a free bank before it is paired, so at an smp
reset the descriptor of a start that still waits for a bank stays queued.

While ``CONTROL.enable`` is 0 an occasion in progress keeps its state and its
REs are dropped, so the first RE after re-enabling that is not the expected
one truncates it.

For example, with descriptors of tags 0 to 3 queued and occasion 0 lost
upstream, occasion 1 drops descriptor 0 and takes descriptor 1, and every
later occasion pairs correctly. A discarded occasion also discards the
descriptor it had taken. A discarded occasion's bank is returned free and
never reaches the correlator.

Descrambler
-----------

For symbol s of an occasion with descriptor seed ``seed`` (u31), the Gold
sequence c(n) of length-31 sequences x1 and x2 is that of the NR
pseudo-random sequence:

.. code-block:: text

   x1(n+31) = x1(n+3) xor x1(n)
   x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)
   c(n)     = x1(n+1600) xor x2(n+1600)
   x1(0) = 1, x1(1..30) = 0
   x2(i) = bit i of c_init,  c_init = seed xor (s << 24)

The state after 1600 steps is formed in one step: the x1 state is a
constant and the x2 state is a fixed 31 x 31 GF(2) matrix times the initial
state. The sequence then advances two bits per RE. RE number m of the symbol
uses c(2m) and c(2m+1).

With a and b the I and Q of one antenna (s12), and x = 1 - 2 c(2m),
y = 1 - 2 c(2m+1), the estimate is the RE times the conjugate QPSK symbol,
without the 1/sqrt(2) scale:

.. code-block:: text

   est_i = a*x + b*y        (s16, range -4096 to 4096)
   est_q = b*x - a*y

The estimate of position k goes to word k of the filling bank: bits 15:0
antenna 0 I, 31:16 antenna 0 Q, 47:32 antenna 1 I, 63:48 antenna 1 Q.

The estimate is formed in two register stages: first a + b and b - a with
the two sequence bits, then the choice and the signs. Its write
(``est_wr_en``) comes 2 cycles after the cycle in which the RE is taken (1
before), and ``occ_valid`` rises 3 cycles after the last RE (2 before), the
cycle after the last write.

Estimate buffer
---------------

Each bank is four 256 x 64 SRAMs. Word k is at SRAM k / 256, address
k mod 256 (the fourth SRAM holds words 768 to 815). A bank is free, filling,
ready or in correlation. The descrambler takes a free bank at an occasion's
start and stalls (so the FIFO fills and ``re_ready`` falls) while none is
free. The correlator takes ready banks in occasion order and frees each at the
end of its last pass.

Correlator
----------

For an occasion with H hypotheses (1 to 128) the correlator runs
P = ceil(H / LANES) passes per antenna, 2P passes in all, each 816 cycles
long, with no idle cycle between passes or between occasions while a ready
bank is waiting. Passes 0 to P-1 are antenna 0, passes P to 2P-1 antenna 1.
In pass j of an antenna, lane l evaluates hypothesis h = j LANES + l; lanes
with h >= H compute but write nothing. An occasion therefore takes
2 x 816 x ceil(H / LANES) cycles, 26,112 at 8 lanes and H = 128.

In every cycle of a pass the correlator reads one estimate word (positions
0 to 815 in order) and broadcasts it through a register tree to every lane.
The broadcast is registered at the bank and again at each lane group, so no
stage carries more than about 200 um of wire. The group registers hold each
estimate as seven radix-4 digits, digits 0 to 5 in -1 to 2 and the top digit
in -2 to 2.

The step generator takes the next occasion at position 816 - LANES - 6 of a
pass (802 at 8 lanes), steps through the LANES hypotheses of the next pass in
as many cycles, and its values reach the lanes two cycles later. An occasion
that arrives while the correlator is idle starts reading LANES + 4 cycles (12)
after it is taken.

Steering phase
~~~~~~~~~~~~~~

The phase step of hypothesis h is ``step = (HYP_BASE + h * HYP_STEP) mod
2^20`` in 2^-20 cycle per position. The steering phase at position k is
referred to the band centre, position 407.5, so that the measured carrier
phase does not move when the first path moves by one tap:

.. code-block:: text

   theta(k) = ((2k - 815) * step) mod 2^21        (2^-21 cycle)

Each lane starts its phase accumulator at ``(-815 * step) mod 2^21`` and adds
``2 * step`` per position. Without the centre reference, a path that falls
between two taps would show a half-cycle jump when noise moves the chosen tap
by one, because the mean position of the sum is 407.5.

The accumulator adds in two halves of 10 bits (bits 20:1 are kept): the high
half follows the low half one cycle later and takes its carry from a
register, so the low half is loaded one cycle before the high half. The
generator sends the start phase as its two halves with the carries into bits
0 and 5 of the high half, which the lane adds as it loads the high half.

Sine and cosine
~~~~~~~~~~~~~~~

The table index is ``i = theta[20:11]`` (10 bits), and the angle is taken at
the middle of its bin, 2 pi (i + 0.5) / 1024, so the quantization has no mean
phase error. A quarter-wave table of 256 entries serves both functions:

.. code-block:: text

   T[j] = round(2047 * cos(2 pi (j + 0.5) / 1024)),  j = 0..255   (u11)
   q = i[9:8], j = i[7:0], r = 255 - j
   q = 0:  cos =  T[j],  sin =  T[r]
   q = 1:  cos = -T[r],  sin =  T[j]
   q = 2:  cos = -T[j],  sin = -T[r]
   q = 3:  cos =  T[r],  sin = -T[j]

``round`` is to the nearest integer; no entry lies near a tie. ``cos`` and
``sin`` are s12. The table in the RTL is generated by
``scripts/gen_sine_table.py``.

Lane arithmetic
~~~~~~~~~~~~~~~

With (ei, eq) the estimate of the pass's antenna at position k (s16):

.. code-block:: text

   pi = ei*cos - eq*sin                 (s29)
   pq = ei*sin + eq*cos
   acc_i = sum over k = 0..815 of pi    (s40, never overflows)
   acc_q = sum over k = 0..815 of pq

A lane multiplies and accumulates in one stage (the third of its pipeline,
after the phase and the table lookup) and keeps each accumulator as a sum and
a carry word. Every radix-4 digit of the estimate gives one row per product,
offset to be positive; a tree of full adders reduces the 28 rows of a part
and the two accumulator words to two words. The accumulator starts each pass
at the value that removes the offsets of the pass's 816 estimates and adds
the rounding half below. When the pass ends, the two words are added in three parts of
12 bits as they enter the result chain.

At the end of the pass each active lane gives its result, rounded and
saturated with the shift ``sh = CORR_CONFIG.shift`` (0 to 31):

.. code-block:: text

   r = (acc + (sh > 0 ? 2^(sh-1) : 0)) >>> sh     (full precision)
   out = r > 32767 ? 32767 : r < -32768 ? -32768 : r     (s16)

Delay profile
~~~~~~~~~~~~~

Entry ``2h + a`` of the 256 x 32 profile SRAM holds hypothesis h, antenna a:
I in bits 15:0, Q in bits 31:16. The lanes' results of a pass are held in
output registers and written one per cycle during the first cycles of the
next pass, in its cycles 6 to 5 + LANES. The head of the result chain takes
two stages: the carries between the three parts of a result, then the shift
and the saturation. Entries at or above 2H are not written and keep old
contents.

The first-path detector reads the profile of occasion n while the correlator
runs the first pass of occasion n+1, and releases it when done. The first
write of occasion n+1 (at the end of that pass) waits for the release; each
such wait is counted in ``PROFILE_WAITS``. At 8 lanes and H = 128 the
detector needs at most about 600 of the 816 cycles, so the sustained workload
shows no wait. If no occasion follows, the detector runs as soon as the last
pass's writes are done.

First-path detector
-------------------

For each hypothesis h < H, with (I, Q) of antenna a from entry 2h + a:

.. code-block:: text

   P(h,a) = I^2 + Q^2                      (u32)
   W(h)   = P(h,0) + P(h,1)                (u33)
   S      = sum over h < H of W(h)         (u40)
   F      = floor(S / H)                   (noise floor, u33)
   T      = (F * factor) >> 4              (u37; factor = CORR_CONFIG.factor, u8, 4 fractional bits)

The first path is the smallest h0 with W(h0) > T whose power is at least a
quarter of each of the next two taps' powers, 4 W(h0) >= W(h0 + 1) and
4 W(h0) >= W(h0 + 2), taking W(h) = 0 for h >= H. If there is none, the
occasion's result has ``path_found`` 0, all other result fields but peer and
tag are 0, and the peer's context is neither read nor written.

The second condition passes over sidelobes. One path's correlation over the
816 positions is a Dirichlet kernel. Its sampled taps fall away from the
path on both sides, and beyond the two taps of the main lobe they alternate
in sign. At
H = 128 and the default factor, T lies about 15 dB below the peak of a path
on a whole tap, while the sampled first sidelobe, one to two taps before the
path, is only 13 to 14 dB below it. A first or second sidelobe is less than
a quarter of a tap one or two after it, so it fails the test. The earlier of
the two main-lobe taps passes unless the path lies more than two thirds of a
tap after it, and then the later one is taken. For example, a path at 45.375
taps gives W(44) at about 1/13 of W(45), so h0 is 45 rather than the
sidelobe at 44, whose phase is half a cycle off.

The fractional position comes from a parabola through the combined powers
around h0. With Wm = W(h0 - 1) (0 when h0 = 0) and Wp = W(h0 + 1) (0 when
h0 = H - 1):

.. code-block:: text

   N = Wp - Wm                   (s34)
   D = 2*W(h0) - Wm - Wp         (s35)
   if D <= 0 or abs(N) >= D:  frac = 128 * sign(N)   (sign(0) = 0)
   else:                      frac = sign(N) * floor(128 * abs(N) / D)
   delay = 256*h0 + frac         (s16, 1/256 hypothesis)

The phase of each antenna at h0 comes from the CORDIC below, applied to that
antenna's (I, Q). The detection also names its stronger antenna, the one
with the larger P(h0, a) (antenna 0 on a tie). The Kalman unit takes the
measured phase ``m`` from the antenna that the peer's filter follows (see
"Update").

An entry's power is ready 6 cycles after its read: the entry is registered,
each square is reduced to a sum and a carry word, the two pairs are merged,
and the power is summed, one stage each. The floor, scan and neighbour reads
each drain through this pipeline. A tap of the scan is confirmed when the
pair two taps later is in, and two empty steps after the last pair settle
the last two taps. The clamp uses the equivalent test
max(Wm, Wp) >= W(h0). After the release, the parabola takes 9 cycles: the
flags and 2*W(h0) - Wm, then abs(N) and D, then 7 non-restoring divide steps.
At H = 128 a detection takes at most 605 cycles from the profile's done to
its result, and releases the profile after 594.

CORDIC
~~~~~~

A pipelined CORDIC in vectoring mode turns (I, Q) (s16) into a phase in 2^-16
cycle (u16), 16 cycles after its input: a fold stage and 16 iterations, one
per stage, the last feeding the detector's result register. z is carried
through the stages. x, y are s20 and z is u20 (2^-20 cycle, mod 2^20):

.. code-block:: text

   if I < 0:  x = -I, y = -Q, z = 2^19      else: x = I, y = Q, z = 0
   for i = 0..15:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   phase = ((z + 8) >> 4) mod 2^16

with A = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
163, 81, 41, 20, 10, 5), which is round(atan(2^-i) / (2 pi) * 2^20). The
phase of (0, 0) is 0.

Kalman unwrapper
----------------

The filter is a steady-state Kalman filter of carrier phase and phase rate
per peer, so its gains are fixed per peer and come from the parameter SRAM.
Times are u32 counts of the modem timer. Phases are s32 in 2^-16 cycle, so
the integer part counts whole carrier cycles. Rates are s32 in 2^-32 cycle
per timer count.

Peer state and parameters
~~~~~~~~~~~~~~~~~~~~~~~~~

Peer p is word p mod 64 of state SRAM p / 64 (256 bits) and word p of the
parameter SRAM (64 bits). Neither memory is cleared by reset. Software loads
a peer's context over the fabric before the peer's first occasion.

.. list-table:: State record (256 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Contents
   * - 31:0
     - ``phase``
     - filtered unwrapped phase at ``last_time`` (s32, 2^-16 cycle)
   * - 63:32
     - ``rate``
     - phase rate (s32, 2^-32 cycle per count)
   * - 95:64
     - ``last_time``
     - RX time of the last update (u32)
   * - 127:96
     - ``rtt``
     - last round-trip delay (u32, counts)
   * - 143:128
     - ``delay``
     - last first-path delay (s16, 1/256 hypothesis)
   * - 159:144
     - ``meas``
     - last measured phase (u16, 2^-16 cycle)
   * - 175:160
     - ``updates``
     - occasions that updated this peer (u16, wraps)
   * - 191:176
     - ``slips``
     - re-seeds of an initialized filter (u16, wraps)
   * - 223:192
     - ``innov``
     - last innovation (s32, 2^-16 cycle)
   * - 224
     - ``init``
     - the filter holds a valid phase
   * - 225
     - ``antenna``
     - antenna whose phase the filter follows
   * - 255:226
     - reserved
     - written as 0 by an update; kept as loaded otherwise

.. list-table:: Parameter record (64 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Contents
   * - 15:0
     - ``alpha``
     - phase gain (u16, 2^-16)
   * - 31:16
     - ``kb``
     - rate gain (u16); rate step = (innov * kb) >>> 8
   * - 47:32
     - ``scale``
     - carrier cycles per timer count (u16, 2^-12)
   * - 55:48
     - ``slip_limit``
     - largest accepted distance between prediction and round-trip range
       (u8, whole cycles)
   * - 63:56
     - reserved
     - not used; stored as loaded and returned by a store

Update
~~~~~~

For an occasion of peer p with a found path, the detection's phases, stronger
antenna and delay, and the descriptor's ``rx_time``, ``tx_time`` and
``turnaround``:

.. code-block:: text

   track = init ? antenna : stronger antenna of the detection
   m     = phase of antenna track at h0                        (u16)
   dt    = rx_time - last_time                                 (u32)
   pred  = phase + (rate * dt)[47:16]                          (rate s32 times dt u32, s65 product)
   diff  = pred - m                                            (m zero-extended)
   meas  = ((diff + 2^15) & ~(2^16 - 1)) + m                   (ambiguity resolution)
   rtt   = rx_time - tx_time - turnaround                      (u32)
   rng   = ((rtt * scale) << 3) mod 2^32                       (one-way range, 2^-16 cycle)
   seed  = ((rng - m + 2^15) & ~(2^16 - 1)) + m
   far   = |pred - rng| > slip_limit * 2^16                    (difference s32, magnitude u32)

   if not init or far:                                         (re-seed)
       phase' = seed
       rate'  = init ? rate : 0
       innov' = 0
       slips' = slips + (init ? 1 : 0)
   else:
       innov' = meas - pred
       phase' = pred + (innov' * alpha)[47:16]                 (s32 times u16, s49 product)
       rate'  = rate + (innov' * kb)[39:8]
       slips' = slips
   init' = 1, antenna' = track, last_time' = rx_time, rtt' = rtt, delay' = delay,
   meas' = m, updates' = updates + 1, reserved bits' = 0

A filter follows one antenna, because the two antennas see a path with a
fixed phase difference (arrival angle and RF chains), which a change of
antenna would feed to the filter as motion. The update that initializes a
filter takes the stronger antenna and stores it, and every later update,
re-seeds included, takes m from the stored antenna. Loading a state with
``init`` 0 lets the next occasion choose again.

All sums and differences are mod 2^32. The ambiguity resolution (``diff``
to ``meas``) takes exactly two clk_core cycles once ``pred`` is known. The
updated record is written back within 32 clk_core cycles of the context read,
so two back-to-back occasions of one peer always see each other's update.
Both latencies are RTL assertions.

Result record
~~~~~~~~~~~~~

Each occasion that reaches the detector gives one 128-bit record, in occasion
order, as one AXI4-Stream beat with ``tlast`` 1.

.. list-table:: Result record
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Contents
   * - 6:0
     - ``peer``
     - peer number
   * - 10:7
     - ``tag``
     - occasion tag
   * - 11
     - ``path_found``
     - a tap exceeded the threshold
   * - 12
     - ``reseeded``
     - the update re-seeded the phase
   * - 13
     - ``antenna``
     - antenna that gave ``m``
   * - 15:14
     - reserved
     - 0
   * - 31:16
     - ``delay``
     - first-path delay (s16, 1/256 hypothesis)
   * - 63:32
     - ``phase``
     - ``phase'``
   * - 95:64
     - ``rate``
     - ``rate'``
   * - 111:96
     - ``phase0``
     - CORDIC phase of antenna 0 at h0
   * - 127:112
     - ``phase1``
     - CORDIC phase of antenna 1 at h0

Peer context and fabric access
------------------------------

``peer_context`` serializes the Kalman unit's read-modify-write and the
fabric's context loads and stores. A fabric access covers one peer's three
128-bit words: word 0 is state bits 127:0, word 1 state bits 255:128 and
word 2 the parameter record in bits 63:0. The state SRAMs have no write mask,
so a load is staged until all three words are in and then written in one
access, and a store reads the whole record in one access. A peer is locked
from the first word of a fabric access to its last. A Kalman context read of
a locked peer waits before its 32-cycle window opens, and a fabric access to
a peer whose update is in flight waits for the write-back. The protocol and
the outcome of each collision are in the interface specification.

Result queue
------------

The Kalman unit hands each record to the fabric domain, where two 256 x 64
SRAMs hold 256 records. While the queue is full the Kalman unit waits, and
the back pressure reaches the detector, the correlator, the descrambler and
finally ``re_ready``.

Ring node
---------

The ring node forwards every ring transfer with one register stage, answers
those addressed to the block, keeps the configuration registers and the
four-entry descriptor queue, and moves configuration, descriptors and status
to and from clk_core by handshakes. The register map is in the interface
specification.

The nine status counters count in clk_core, and a register read returns a
shadow copy in clk_ring. ``OCC_DONE`` wraps, because software follows
progress by differences of it, and at full rate it would reach 0xFFFF after
65,535 occasions: 1.7 s at 128 hypotheses, and 0.44 s at 32 hypotheses or
fewer, where the RE input sets the rate (816 REs of 8.138 ns, 6.64 us an
occasion). Software that takes differences must therefore read it at least
every 0.4 s. The eight drop and error counters saturate: at
0xFFFF a counter counts no more and holds its value until the core reset
clears it. The hold term is on the counter's clock gate enable, so a full
counter's gate stays closed when its event comes. The event also changes
nothing, so it starts no snapshot, as the rules below and under "Clock gating
and SRAM enables" require. For example, with the block disabled and one RE
arriving in every clk_smp cycle (8.138 ns), ``RE_DROPPED`` reaches 0xFFFF
about 0.53 ms after the core reset, and from then on its gate and the status
crossing stay quiet.

The copy is refreshed by a snapshot, which is taken only after a change. A
flag in the core domain is set in every cycle in which a counter changes or
the counters are reset, and it is held set while the core
side of the status crossing is in reset. A reset of either domain holds both
sides of the crossing in reset (see "Resets"), which clears the shadow and
the handshake on the ring side and sets the flag, so a snapshot follows every
reset of either domain. When the flag is set and the status handshake is
idle, the counters are loaded into a hold register, which has no reset, and
the handshake starts. Starting clears the flag unless a counter changes in
that same cycle, in which case another snapshot follows.

A snapshot reaches the shadow at most 31 ns after it starts: one clk_core
cycle until the request rises, then three clk_ring cycles for the request's
two-stage synchronizer and the load, which also raises the acknowledge. The
handshake is idle again at most 67 ns after the start, since the core needs
three cycles to see the acknowledge and drop the request, the ring three
cycles to see that and drop the acknowledge, and the core three more to see
it low. A change in the cycle in which a snapshot starts misses that snapshot
and waits for the next, so a read returns counters at most 67 + 31 = 98 ns
old, and the exact counters once none has changed for that long. Each
synchronizer can add one cycle of its clock when its first stage samples a
changing input, which still leaves the bound far below 1 us. For example, a
single event in a quiet block reaches the shadow within 32 ns, one clk_core
cycle to set the flag and at most 31 ns for the snapshot, and the handshake is
idle again within 68 ns of the event. From then on the hold and shadow gates
stay closed until the next change. The handshake's own registers and
synchronizers sit on the ungated clocks and hold their values.

During a reset of the core domain the shadow reads 0, the value to which the
counters are cleared, from the moment the ring closes its side of the
crossing (up to about 60 ns before the counters clear) until the snapshot
that follows the reset.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 0.832 ns (1.0 ns)
     - datapath, SRAMs but the result queue, read side of the RE FIFO
   * - ``clk_fab``
     - 1.664 ns (2.0 ns)
     - fabric ports and result queue; from the same PLL as clk_core,
       edge-aligned 1:2, so paths between them are timed as synchronous
       paths with no exception
   * - ``clk_smp``
     - 8.138 ns
     - RE input, write side of the RE FIFO; asynchronous
   * - ``clk_ring``
     - 10.0 ns
     - register ring; asynchronous

The first period is the speed grade's, and the one in parentheses the
requirements' own, at which the same layout is also signed off. The grade's
0.832 ns is chosen so that each half period is a whole picosecond: the
testbench's time precision is 1 ps, and at 0.833 ns its clock would run at
0.834 ns. The port budgets keep their values in nanoseconds at either
period, since the chip's wiring does not get faster with the clock. Every
crossing bound in the SDC is one clk_core period.

In scan shift the chip drives all four clock ports from one 100 MHz test
clock, timed as ``scan_clk``.

Clock gating and SRAM enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register group that does not load on every cycle sits behind a clock
gate (an ICG cell behind the ``clock_gate`` wrapper). A gate is open only in
the cycles in which its group loads, and during its domain's internal reset.
Likewise every SRAM is enabled only in a cycle in which it is written, or
read for data that the unit then uses. Power estimates rest on these rules,
so they are part of the function:

* While the block is idle in functional mode, every clock gate is closed and
  every SRAM's enable is low. Idle means that the descriptor queue is empty,
  no occasion is being received, correlated, detected or updated, the result
  queue is empty, no fabric or ring transfer is in progress, no internal
  reset or isolation of any domain is active, and no status snapshot is
  pending or in flight. The last holds at most 68 ns after the last counter
  change or reset (see "Ring node"), so the status snapshot follows this rule
  too. In scan shift ``scan_en`` opens every gate, and during a domain's
  internal reset its gates are open by the rule above.
* The first-path detector's working registers, the group behind
  ``u_work_gate``, are clocked only while a detection runs, from the cycle in
  which it starts until its result is ready, and outside the core's internal
  reset in no other cycle. That is at most 816 cycles per detection (4H + 92
  cycles for H hypotheses, 604 at H = 128). The result fields are loaded in
  the cycle in which the detection finishes and sit behind the same gate. A
  result that waits for the Kalman unit, while a fabric context access holds
  a peer lock or the result queue is full, waits there with the gate closed.
  Only its valid flag, an ungated register, is cleared when the Kalman unit
  takes it.
* The parameter SRAM is enabled in exactly the cycles of a Kalman context
  read, the read of a fabric store and the write of a fabric load, once per
  access. Over a run without resets it is therefore enabled once per Kalman
  update, once per completed store and once per completed load. A reset that
  cuts off a store after its read leaves one enable without a completed
  store.
* Each SRAM's clock passes through a gate of its own, ``u_clock_gate`` in its
  wrapper, open in the cycles of its accesses and during its domain's
  internal reset (``core_rst_n``, for the result queue ``fab_rst_n``). The
  estimate banks, the delay profile and the result queue gate on the enable
  itself, which comes from registers; in an estimate bank one of the four
  SRAMs is clocked per read. The peer context's enables settle late, so its
  gates open on the requests, decoded from registers: a Kalman read, a
  write-back, or a fabric fetch or commit that may go ahead. These contain
  every access, and a request that waits, for a locked peer or for the
  Kalman port, keeps its macro clocked. The RE FIFO's register file has a
  gate on its read clock, open while the FIFO holds a word (from the
  pointers' registers) and during the read side's reset. Its write clock is
  ungated, since clk_smp runs at an eighth of clk_core's rate.

Upper clock gates
^^^^^^^^^^^^^^^^^

The leaf gates stop the registers behind them, but the tree above them runs
on. On release 1.5's idle run the tree above the gates, the gates' clock pins
and the registers on the free tree drew 2.2 mW of the logic's 2.5 mW (run
r31). The correlator with its lanes holds 46% of clk_core's registers, so it
has an upper gate, ``u_upper_gate``, that clocks all of its leaf gates and
the registers that used to run free. Its output is ``unit_clk``, and the flow
puts it at the top of the clock tree (see "Clock trees"), so the correlator's
whole branch stops while it is idle. ``profile_busy_q`` stays on the free
clock, because the detector's release pulse sets it while the correlator may
be idle.

Upper gates were tried in five more units (the descrambler, the first-path
detector with its CORDIC, the Kalman unit, the context unit's core side and
the result queue's fabric side) and left out. With them, clk_core's mean
insertion came 13 ps (strip) and 33 ps (corner) later than its aim on the
routed layouts (run r32), because the descrambler's and the detector's gated
branches are as deep as the correlator's and the free part of the tree is
then built as deep as they are. The correlator's gate alone keeps both
outlines within 10 ps of their aims.

The enable is a register, ``upper_busy_q``, on the free clock. An ICG passes
an edge when its enable is high just before it, so the register must be set
one cycle before any leaf gate beneath it opens and any register beneath it
changes. Its next value is therefore the OR of three kinds of term:

* every register that says the correlator holds work: a stage's valid flag,
  a pass counter away from rest, the step generator away from idle;
* every pulse that the correlator sends out (the profile's done and write
  strobes, the bank release, the wait event), so that the registers that
  drive a pulse are clocked again to end it;
* ``occ_valid``, the descrambler's offer of a full bank, held until taken.
  The step generator now takes ``occ_valid & upper_busy_q``, so an occasion
  that reaches an idle correlator starts one cycle later than in release
  1.5. A busy correlator takes the next occasion as before, so the occasion
  time, the throughput and the two fixed latencies are unchanged.

While ``upper_busy_next`` is low in a cycle, every register beneath the gate
is at rest and no input that it reads has arrived, and the rest state is a
fixed point of the next-state logic. Nothing beneath the gate then needs the
next edge. The correlator asserts that every leaf enable is high only while
``upper_busy_q`` is. As the leaf gates, the upper gate is open during its
domain's internal reset (``| !rst_n`` at the gate) and in scan shift
(``scan_en`` on its test enable), and ``upper_busy_q`` is high in the first
cycle after the reset ends. The idle rule above covers the upper gate too.

A leaf gate whose enable follows a port handshake in the same cycle cannot be
predicted a cycle ahead, so it must stay on the free tree. The context unit's
request slot gate (``u_slot_gate``, open on ``fab_ctx_req_valid &
fab_ctx_req_ready``) is one: while idle the port is ready, and under an
upper gate with a registered busy term word 0 of a request that arrives then,
or in the first cycle after ``rst_fab_n``, would be acknowledged while the
slot registers kept their old values. The SRAM wrappers' gates hang on the
SRAM trees and stay on the free clock as well.

Crossings
~~~~~~~~~

Every signal that passes between asynchronous clocks, and every reset pin,
enters through a two-stage synchronizer (``sync_bits``) or as data held
stable under a synchronized qualifier. There are four kinds:

* RE FIFO: Gray write and read pointers, each synchronized into the other
  clock, so that the far side sees at most one bit change at a time. A reset
  of one side moves its pointer to 0 in one step, so each side stops using
  the other's pointer before the other side is reset (see "Resets");
* ring to core: the configuration bundle and the descriptor, each moved by a
  four-phase request and acknowledge handshake whose data stay stable from
  request to acknowledge;
* core to ring: the status snapshot, by the same handshake, started only
  after a status counter changes (see "Ring node"). A reset of one side of a
  handshake only lowers its request or acknowledge, and neither side acts on
  a falling level, so the handshakes need no stop. The snapshot's hold
  register loads only at a snapshot's start and in core's own reset, so a
  request that the ring side still sees through its synchronizer after
  core's side has lowered it for a ring reset takes held data;
* resets and the isolation handshakes of the reset controller (below).

Paths between clk_core and clk_fab need no synchronizer. A core register
that the fabric side reads changes only on a core edge that is not a fabric
edge, or is read with a qualifier that says so. Both sides of the context slot
and the result queue's fab side read the other side's toggle only with its
open flag, which is cleared on the same edge as the toggle. The result
queue's core side compares the toggles without one, since the fab side enters
its reset only while the core side is in reset, and both sides leave it with
their toggles at 0.

Resets
------

Each of ``rst_core_n``, ``rst_fab_n``, ``rst_smp_n`` and ``rst_ring_n``
requests the reset of its own clock domain. A pin is sampled only by a
two-stage synchronizer in its own clock. Assertion is synchronized as well as
release, because a reset that changes asynchronously inside a domain that is
still running can upset its registers at any edge.

Resetting a domain X while its neighbours run goes in three steps:

1. X's synchronizer sees the request and X raises ``busy``. From the same
   cycle X's ports take nothing (smp: ``re_ready`` 0, fab:
   ``fab_ctx_req_ready`` 0) and X's sides of its crossings stop acting on
   the other side's pointer (core: the RE FIFO's read side reads nothing).
2. Each neighbour Y synchronizes ``busy``, closes its ports and handshakes
   toward X and holds its own side of every crossing with X in reset. Y then
   reports "closed", which X synchronizes. Toward a core reset, fab holds its
   side of the fabric crossings (context and result queue) out of reset
   until it sees, through a synchronizer beside the one for ``busy``, that
   core's internal reset has begun, since core's side carries out a context
   request taken before fab closed its port. Both signals fall on the same
   fab edge, so fab's side leaves its reset as the port reopens.
3. When every neighbour has closed, X's internal reset starts. It lasts
   while the pin stays low. After release, X's internal reset ends two
   X cycles after the synchronizer sees the pin high; ``busy`` falls with it,
   and each neighbour reopens two of its own cycles after that.

So no port accepts a transfer while the logic behind it, on either side of a
crossing, is in reset, no side of a crossing acts on a pointer that the
other side resets, and no flop of a running domain sees another domain's
reset except through a synchronizer. A context request taken before fab
raises ``busy`` reaches core at least two clk_core cycles before core
resets its side, and a word 1 or 2 or an ignored request is carried out
within two cycles, so the load is written or the error counted. The neighbours are core for smp, fab and
ring, and smp, fab and ring for core. Clocks must run while a reset is
asserted, and a pin must stay low for at least 8 cycles of the slowest clock
of its domain and neighbours, and at least 100 ns for any pin. The
internal reset begins within about 60 ns of the pin falling: about six
cycles of the domain's own clock and three of each neighbour's (measured in
the unit bench: core 29.5 ns, fab 13 ns, smp 46 ns, ring 57 ns).

Resets of several domains may overlap, and each then has the effects given
for it alone.

Functional flops use synchronous resets, since ASAP7 has no scan flop with an
asynchronous reset. Every clock gate's enable includes its domain's internal
reset (and, for crossing logic, the reset of its side of the crossing), so
a synchronous reset reaches registers behind a closed gate. The status
snapshot's hold register, which has no reset, is the one exception: its gate
takes core's internal reset only. In scan shift
``scan_mode`` holds every internal reset and isolation inactive, and
``scan_en`` opens every clock gate.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Effect
   * - core
     - The whole datapath, the core side of every crossing, and the status
       counters are cleared; occasions in flight are lost without a count.
       The core side reads no RE from the FIFO once core is busy. The smp
       side closes (``re_ready`` low) and empties the FIFO, the ring
       side aborts a descriptor transfer in flight (the descriptor stays
       queued) and resends the configuration after reopening, and the fabric
       side closes its context port (``fab_ctx_req_ready`` low) and, once
       core's internal reset has begun, drops any partial context access and
       its pending responses (``fab_ctx_rsp_valid`` low). The ring side
       clears the status shadow, which reads 0 until the snapshot after
       reopening. Records already in the result queue, and those that reach
       it before core's internal reset begins, still leave on ``fab_res_``.
   * - fab
     - The result queue, both fabric ports and the core side of the fabric
       interface are cleared: queued records are lost, a partial context load
       or store is dropped without writing the SRAMs and its peer lock is
       released, and a record already in the core-side holding register is
       lost. A record offered during the reset waits and is sent after it.
       The datapath runs on.
   * - smp
     - ``re_ready`` falls as smp raises ``busy``, the core side then empties
       the FIFO, and the FIFO's write side is cleared. An occasion being filled, or whose first RE waits
       for a bank or a descriptor, is discarded and counted in
       ``OCC_RESET``. A descriptor it had taken is dropped with it; one not
       yet paired stays queued. An occasion whose last RE was taken before
       smp raised ``busy`` is complete and gives its record, and REs taken
       after it belong to the discarded occasion.
   * - ring
     - Configuration registers return to their defaults, the descriptor
       queue and the status shadow are cleared, and ``ring_out_valid`` is 0
       during the reset (transfers are lost). A status snapshot refills the
       shadow at most 32 ns after the crossing reopens. On the core side the staged
       descriptor and the configuration copy are cleared to defaults.
       Occasions already paired run on.

Floorplan
---------

The outline, the core rows and every signal pin are the block's footprint,
which the chip has planned around. They are release 1.1's, which releases
1.2 and 1.3 kept, and the floorplan reads them from ``flow/footprint.def``
(die area, rows and pins only, written from release 1.3's final layout by
``scripts/footprint_def.py``). The die is
392.85 x 90.72 um and the core 390.8 x 86.4 um, a 4.5:1 strip. The core is
no longer sized from the synthesized area, so the utilization is what the
netlist gives in it: cells (flops counted as their scan twins) and macros over
the core area. The requirements ask for a starting utilization of 52%, which release 1.3's
netlist met (52.1% at 1.0 ns). The speed grade's retiming adds registers and
faster adders in the same outline, so its budget is 12% more standard-cell
area at the floorplan than the grade's first synthesis (6,590 um2, 52.3%),
that is 7,381 um2 or 55%. The own utilization check and the floorplan
therefore stop outside 50 to 55%. At 50% a netlist would be about 630 um2
smaller than release 1.3's, which no change without lost function comes near.

The macros and the power grid are placed from the data flow inside that
outline, as in release 1.1. Two 42 um macros cannot share a column in 87 um,
so the macros are staggered along the two long edges by data flow:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Contents
   * - south edge, west half
     - RE pins, the FIFO's register file, the eight estimate SRAMs in four
       mirrored pairs with pin channels, the profile SRAM at the east end
   * - north edge, east half
     - parameter SRAM, the two state SRAMs (each with its own pin channel),
       the two result-queue SRAMs, fabric pins above them
   * - band above the south macros
     - FIFO read side, descrambler, estimate bank control, lanes 0 to 3, ring
       input
   * - band below the north macros
     - lanes 4 and up, first-path detector, CORDIC, Kalman unit, context
       unit, result-queue write side, ring output
   * - north edge, middle
     - clock and reset pins

Signals use M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps,
M7 straps, and M8 and M9 straps that bring power to the block pins on M9,
whose shapes the power grid makes; the footprint holds only the signal pins.
M8 and M9 are the deck's widest straps and the M9 straps are the block's
supply pins, so they stay as release 1.1 made them. The speed grade draws
more current at 1.2 GHz, and release 1.3's netlist there read 2.98% of
static drop on VSS, worst at the RE FIFO's register file in the south-west
corner, whose own supply pins met the core's M5 straps at only two points a
net. The grid therefore has M5 straps at a third of the core's pitch
(1.8 um) over every macro, joined to the core's M6 straps, and an M7 strap
pair under every M9 pair instead of every second one. Together with the SRAM
clock gates (see "Clock gating and SRAM enables"), which cut the current at
its cause, the drop fell to 1.13% on VDD and 1.39% on VSS (run r23).

.. figure:: layout.png
   :width: 100%

   The final layout of the strip in run r38: SRAM macros labeled by
   function, standard cells colored by unit (logic cells take the unit of
   their nearest named registers), the correlator's upper clock gate ringed,
   routing left out. Drawn by ``scripts/draw_layout.py`` (``make pictures``)
   from the final DEF.

Corner outline
~~~~~~~~~~~~~~

Release 1.5 lays the same netlist out a second time for the next modem, whose
top level offers a slot at the south-west corner of the L1 subsystem: the
demodulator lies to the west, the L1 subsystem to the north, and the register
ring passes along the south and east. The die is 266.76 x 133.38 um
(35,580 um2, 2.00:1) and the core 264.708 x 129.06 um. The same cells and
macros give 53.4% at the floorplan, inside the grade's window of 50 to 55%. The footprint (``flow/footprint_corner.def``) is
written from the top module's ports by ``scripts/corner_footprint.py``, and
``flow/outline_corner.mk`` holds what the scripts take from the outline.

The integration notes give the pins by edge. The RE input, clk_smp and
rst_smp_n are on the west edge beside the FIFO's register file, the fabric
port with the core and fabric clocks and resets on the north edge over the
north macro row, the ring input with clk_ring and rst_ring_n on the south
edge's west half, and the ring output on the east edge's south half. Each
bus keeps its bit order along its edge.

The chains are stitched in 16 bands of equal flop count from south to
north, and chain k runs west to east through band k. The scan inputs on the
west edge and the outputs on the east edge therefore sit at their bands'
heights, so no chain needs a long wire to its ports, and the chip's test
routing reaches them from the demodulator's side and the ring's side, where
no fabric bus competes for the edge. ``scan_en`` and ``scan_mode`` sit with
the clock pins, from where their buffer trees reach the whole core.

The macro rows follow the data flow from the west edge to the north edge.
Along the south edge from the west corner stand the FIFO's register file
under the RE pins, the eight estimate SRAMs in four mirrored pairs with pin
channels, and the profile SRAM (x 1 to 199.5 um). Along the north edge from
the east corner stand the two result-queue SRAMs, the two peer-state SRAMs
and the parameter SRAM (x 108 to 265.7 um), under the fabric pins. The
placer puts the descrambler and the eight lanes in the western band above
the estimate SRAMs, the ring node in the middle, the Kalman unit and the
context unit below the peer-state SRAMs, and the first-path detector in the
east, between the profile SRAM and the result queue. The clock pins at
x 96 to 108 um lie just west of the north row, above the lanes that hold
most registers.

The table compares routed lengths in the two outlines (``make net-lengths``
on run r24's strip and the release run r30's corner layout):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Nets
     - Strip, total and longest (um)
     - Corner, total and longest (um)
   * - estimate read, 448 SRAM outputs
     - 20,575, 121.7
     - 21,044, 113.1
   * - estimate broadcast, group registers to the lanes
     - 5,607 (178 nets), 120.0
     - 7,671 (223 nets), 245.7
   * - fabric port, 401 nets
     - 7,738, 58.9
     - 6,620, 54.9
   * - pins of the peer-state, parameter and result SRAMs
     - 46,029 (1,368 nets), 179.2
     - 43,771 (1,338 nets), 144.1

The broadcast is longer here than in run r27's corner layout (4,791 um in
204 nets): the repair of this placement split it into 223 nets. One group
register reaches across the lanes' band to a lane at its far side
(245.7 um). The fabric
paths are shorter, since the north row lies under the fabric pins and the
peer context sits directly below it. The grid is the strip's (M5, M6, M7,
M8 and M9 straps at the same widths and pitches, M5 over every macro), and
static IR reads 1.13% on VDD and 1.39% on VSS from the bump proposal in the
integration notes.

Clock trees
~~~~~~~~~~~

clk_core and clk_fab come edge-aligned from one PLL, and paths between them
are timed with both trees as built. Each tree has at most 350 ps of insertion
delay and at most 80 ps of skew at SS and at FF, and each holds its mean
insertion on the figure that the chip balances against (below), clk_fab's
17 ps at SS and 15 ps at FF after clk_core's. Every clock pin of a tree is a sink, the SRAM
clock pins included. The trees cross about 300 um of strip.

Each clock has two trees from its port. The register tree is built by the
tree builder (LVT buffers BUFx4 to BUFx16f, a BUFx24 root) with the SRAM
clock pins taken off, and reaches every register and clock gate. The SRAM
tree starts at a BUFx24 beside the first buffer on the port's net, runs a
spine to one BUFx16f for each group of SRAMs within 80 um along the strip,
and ends in a driver beside each SRAM clock pin with BUFx2 delay buffers
ahead of it. An SRAM behind a clock gate of its own keeps its clock pin on
the gate, and the driver stands beside the gate and drives the gate's clock
pin instead. The SRAM tree adds a single input to the port's net, so it
leaves the register tree's balance as it is.

The tree builder's free part, the stages above the clock gates that run
while the block is idle, does not follow its input smoothly: a small move of
one register, or another leaf cluster setting, can change its buffer count
by half, and with it a fifth of the idle logic power. The tree step
therefore builds the trees first in sessions of their own, once with the
builder's own leaf clusters and once for each setting of at most 48, 40, 32,
24, 20, 16 or 12 sinks and a span of 60, 40 or 25 um or none
(``MOONBOW_CTS_CLUSTERS``). A build late at SS has its root sized, as the
first global route sizes it. Each build is then judged on the placement
estimate at SS by the mean arrival at the registers of clk_core and
clk_fab, and by
its buffers' power on the two runs that the power figures are held to: the
free buffers while idle, and on the workload the free buffers and those
behind the gates, each weighted by its gate's open share on the workload
(``flow/gate_open_shares.tsv``, written from a workload run by ``make
gate-open-shares``). The flow's own build then takes the setting with the
least sum of the two among those whose means are no later than the aims at
SS and FF, since the later steps add delay (below). Where no setting is on
time, the least late one is taken.

In the corner outline the two macro rows lie about 90 um apart, and a group
formed along x alone took SRAMs of both rows, with its buffer in the middle
of the die (run r28). There the SRAM drivers are first split into the south
and north rows at the core's mid-height and then grouped along x within
80 um, which gives three clk_core groups (the FIFO and bank 0, bank 1 and
the profile SRAM, the peer-state and parameter SRAMs) and one clk_fab group
(the result queue). The root drives a trunk of its own to each group,
upright from the root to the row and then along it, with a BUFx12f repeater
at every 100 um of its length, placed evenly on that path and moved clear of
the macros. A group whose drivers lie within 20 um of each other hangs on
its trunk without a group buffer, which saves a stage. The drivers stand at
the SRAMs' own clock gates, so the north group of clk_core (whose gates the
placer put within 20 um of each other) and the result queue hang on their
trunks in this way. ``MOONBOW_SRAM_TREE``
in the outline's settings selects the grouping, and the strip keeps its
spine.

The spacing follows from the repeater and the wire. At SS a BUFx12f has an
input capacitance of 2.26 fF, about 0.45 kohm of drive resistance (its delay
rises by 0.45 ps per fF between 23 and 92 fF) and about 19 ps of intrinsic
delay with its own input load, and M5 has 19.3 ohm and 0.172 fF per um. A
repeated line's delay per um is (t0 + Rd Cin) / s + Rd c + r Cin + r c s / 2,
which is least at s = sqrt(2 (t0 + Rd Cin) / (r c)), about 107 um, and at
100 um it is within 1% of that (0.48 ps per um). The corner's trunks are 34
to 152 um long, so each long trunk gets one repeater.

.. figure:: corner_clock_trees.png
   :width: 100%

   The clk_core (blue) and clk_fab (red) trees of the corner's layout in
   run r38, drawn like the strip's figure below, with the correlator's
   upper gate ringed near the lanes' middle. The two clk_core
   trunks to the south row run straight down from the root by the clock
   pins, one turning west to the FIFO and bank 0 and one east to bank 1 and
   the profile SRAM; the clk_fab trunk runs east along the north row to the
   result queue.

Upper gates at the top
^^^^^^^^^^^^^^^^^^^^^^

An upper gate saves the most where its unit's branch starts at the top of the
tree, since every buffer below it then stops while the unit is idle. Before
the tree is built, the flow moves the upper gate (found by its name,
``u_upper_gate``) to the centre of its clock's registers, with its enable
cell and the register of its busy term beside it. The tree builder then
hangs the gate like any other sink, a buffer or two below its root, and
balances the free branches against the unit's deeper branch. Right after
the tree, the gate's clock pin moves up to the output of the tree builder's
root buffer, and a tree buffer left driving nothing is taken out, so no stage
is spent twice above the unit's branch. The balancing below then treats the
upper gate as a unit of its own, with every register beneath it and below its
leaf gates too, before the leaf gates, and sizes or delays it like any clock
gate.

The enable path starts at ``upper_busy_q``, clocked at the tree's full
insertion delay, and ends at the gate's latch, clocked near the root. It
therefore has the clock's insertion difference less than a period, about
600 ps at 0.832 ns, which a register beside the gate meets with ease.

Gated and free branches
^^^^^^^^^^^^^^^^^^^^^^^

The tree builder balances the branches behind clock gates against the free
ones in whole buffer stages, about 30 ps at SS, so the registers behind a
gate can come 15 to 20 ps early or late, and a delay buffer moves a branch
by 27 to 35 ps, more than that. After the tree, and again in the routed stage
on the extracted wires, each clock gate of clk_core and clk_fab and then each
tree buffer from the port down takes the size that brings the mean arrival
of the registers below it nearest the clock's mean at SS and FF together.
A gate or buffer within 3 ps of the mean at both corners keeps its size. A
new size keeps the clock slew at its registers within 60 ps at SS and its
clock input within 0.35 fF of the old one's, so that the branches beside it
on the same net stay where they are. A gate still early at its smallest size
may take a delay buffer ahead of it. The insertion delay below then moves
the whole tree onto its aims.

The routed stage judges these sizes by the placement estimate, with the
difference to the extraction held as an offset, but a gate that changes size
or threshold moves its registers further on routed wires than the estimate
says. In run r33 the Kalman unit's context gate came out of that stage 6 ps
late at SS, and the strip's clk_core register spread was 20.9 ps against its
20 ps limit. So after the routed stage has routed its edits and extracted
them, every gate and tree buffer still beyond 3 ps takes its best size once
more, judged on the extracted wires, which a change of size leaves in place.
No delay buffer is added in this trim, since its new net would have no
extracted wires. A gate that drives its registers directly moves them by 4
to 9 ps from one allowed size to the next, and its smallest allowed size can
leave them early by more than the register spread can take. Such a gate, still early
beyond the tolerance after the trim, takes a buffer between its output and
its registers, and the buffer and then the gate take their best sizes. The
buffer stops with the gate, so it costs no idle power. The trim moves the registers that launch into the SRAMs, so
the SRAM clock pins are then set again on offsets taken afresh, and only the
nets of the cells that change or move are routed again.

Insertion delay
^^^^^^^^^^^^^^^

The chip balances its own tree against the mean arrival at the block's
registers that the integration notes give (release 1.1: clk_core 254.9 ps at
SS and 155.0 ps at FF, clk_fab 271.9 ps and 170.0 ps, late arrivals with the
derate). A layout with the same LEF is a drop-in only if these stay put, and
the tree builder's own result moves by 25 ps or more from one netlist or
placement to the next. A chain of delay buffers between each balanced clock's
port and its register tree therefore brings the registers' mean onto those
figures: whole BUFx12f stages first, then the sizes of the last two stages,
for the least error over SS and FF together. The SRAM tree taps the port's net
ahead of the chain. A tree that comes out late with no chain left has one more
step: the root buffer of its register tree takes the size with the least
error. The port's net carries that root and the SRAM tree's root behind the
port's BUFx2 driver, so a root with a smaller input brings every register
earlier although it drives the top of the tree more slowly. If the routed
clock round still finds the mean late beyond the tolerance after that, its
gates and buffers are sized from the top down toward the aims instead of the
clock's own mean, by sizes alone and within the same slew limit. Every
branch then aims at one figure, so the tree stays balanced. The tree builder
can give a tree one more level for a small change of the netlist, and this
step takes such a level's delay back.

The tolerance on each mean follows from the ports. A move of a clock's mean
insertion reaches the chip as the same move of every port on that clock: an
input captured later loses that much hold, an output launched later that much
setup downstream. clk_core has no port in functional mode. Of the ports timed
against clk_fab, the input hold at FF has the least margin in release 1.1,
25.8 ps (``fab_ctx_rsp_ready``, hand-off read-back of run r14). We let the
block take at most half of it and cap the tolerance at 10 ps, so each mean
must stay within 10 ps of release 1.1's figure at SS and at FF. In shift mode
every port is timed against the one test clock, whose reference register is
on clk_core, and the scan inputs' hold at FF had 5.5 ps there in release 1.1
(run r14). By the same rule that would allow a move of only 2.75 ps, so the
tolerance does not make shift mode a drop-in: the chip must time the scan
ports again with release 1.2's views, as the integration notes say. To keep
that move small the flow aims every mean at the figure itself, not at the
edge of the tolerance. clk_smp and clk_ring have no chain and no aim, and the
integration notes give their figures for both releases.

In release 1.5 the corner outline had no aims: the chip's tree for its slot
was new and was balanced to the block's own mean insertion, which the
integration notes give. That tree is now built, so from release 1.6 the
corner holds its means within 10 ps of release 1.5's (run r30: clk_core
247.5 ps at SS and 153.6 ps at FF, clk_fab 194.7 and 120.3 ps), with a chain
as the strip's where its trees come out early. Between runs r27 and r28 the
corner's means had moved by 18 ps (clk_core) and 49 ps (clk_fab) with no RTL
change, which nothing would have held.

SRAM clock leads
^^^^^^^^^^^^^^^^

The delay buffers and the driver's size set each SRAM clock pin a lead
L = 35 ps ahead of the mean arrival of the registers that launch into that
SRAM, for the SRAM input hold (see the budget below). The skew limit bounds
the lead from the built register tree: the aim of a pin is no earlier than
the latest register of its clock less (80 ps - T), where T = 10 ps is the
tolerance on each pin, so that a pin at the edge of its tolerance still keeps
the skew within 80 ps. The aim of each pin is the later of the two. Both follow from the registers as the
tree builder placed them, and no figure is fitted to one netlist.

Where an SRAM has a clock gate of its own, the aim is still the SRAM pin's,
the gate's delay included. The placer puts the gate among the logic of its
enable, which can lie far along the die, and the gated clock would then
reach the macro on a long wire that no stage drives, too late for the lead.
So before the tree step the gate is placed beside the SRAM's clock pin,
clear of the macro, where the distance lies on the enable, a data path with
a whole cycle. In the strip every SRAM gate moves, and its driver then lies
along the spine. In the corner only a gate farther than the group span
(80 um) moves, because the trunks by row that reach the gates run free while
the block is idle, and at the pins they grow longer
(``MOONBOW_SRAM_GATE_REACH``). The gate first takes the fastest size that keeps
the clock slew at the SRAM pin within 60 ps at SS, the delay buffers and the
driver then set the pin, and the gate's size trims the last picoseconds.

The pins are set three times. On placement estimates the spine's long wires
read about 30 ps slower than they route, so the tree step only warns on a
miss. In both outlines (the strip from release 1.6 on) the gated and free
branches are balanced once more on the
first global route before its pins are set, because the register spread is
judged there (``MOONBOW_BALANCE_ON_GLOBAL_ROUTE``). The first global route sets them again on its own wires, and detailed
routing then moves them by up to 25 ps once more. The routed stage sets the
insertion delay and the pins a last time on parasitics extracted from the
routed DEF as sign-off extracts them, and stops the flow when a pin ends more
than T from its aim. That stage judges each edit by its effect on the
placement estimate and holds the difference between estimate and extraction
of every figure as an offset, which predicted the extracted figures after it
to within about 1 ps. The repair rounds that follow lock every cell that they do not add or
resize around detailed placement, so the trees keep their places and wires,
and the own clock-tree check measures the final layout once more.

clk_smp has no skew limit, and its small tree lies far from the FIFO, so the
FIFO's write clock hangs on the nearest clk_smp tree net and comes after its
launching registers at SS. Hold repair pays for it.

Skew budget
^^^^^^^^^^^

The SRAM lead is set by the SRAM input hold. Each of the 1,525 clocked SRAM
input pins needs 50 ps of hold in the typical-only view (the SDC derates the
macro's cell delays by 10%, which leaves the check itself at 50 ps), and the
hold uncertainty adds 10 ps. A register launches its data one clock-to-output
delay after its own clock, about 37 ps at FF with the early derate, so with
the SRAM clocked at the same time as its registers each input would need
about 23 ps of hold delay at FF. The SRAM and register trees part at the
port, so the 5% OCV derate applies to both branches in full and takes about
15 ps of any lead at FF, and hold is met against the earliest launching
register, not their mean. The lead therefore saves only part of the 23 ps.
The rest is repaired with delay cells on the SRAM data inputs and reported on
their own lines of the hold-buffer budget (10% of standard-cell area, per
clock). The SRAM outputs need no such repair, because the SRAM's
clock-to-output delay is 218 ps.

The skew limit bounds the lead. The aim of an SRAM pin is the later of the
mean of its launching registers less L and the latest register of its clock
less (80 ps - T). A pin within T of its aim thus lies no more than 80 ps
before the latest register, whatever the registers' own spread, and where
that spread above the mean exceeds 80 ps - T - L (35 ps), the lead shrinks
below L and hold repair on the SRAM inputs pays for the rest. The table
gives the figures of the release 1.2 layout at SS, where every delay is
largest (own clock-tree check on sign-off's extraction, run r17).

The SRAM tree itself gives a second bound. A pin with no delay buffer left
and its fastest driver and gate is on its fastest branch, and it cannot come
earlier than that, however the registers move. In both outlines such a pin
stands when it leads the mean of its launching registers by at least 15 ps,
the share of any lead that the OCV derate takes at FF (above). Down to that
floor the lead still saves some hold delay on the SRAM inputs, and below it
the SRAM is clocked no earlier than its registers at FF, so each input would
carry the full hold delay and more. Only a pin that is more than T from its
aim and either has a delay buffer left or leads by less than the floor stops
the flow. A shortfall of D ps against the aim costs about D ps of extra
hold delay on that SRAM's inputs at FF, on the SRAM-input lines of the
hold-buffer budget of its clock.

.. list-table:: Skew at SS, release 1.2
   :header-rows: 1
   :widths: 46 14 20 20

   * - Item
     - Limit
     - clk_core (ps)
     - clk_fab (ps)
   * - register spread, routed
     - none of its own
     - 53.9 (232.2 to 286.1)
     - 23.0 (259.9 to 282.9)
   * - latest register less the SRAM pins' floor
     - 70 ps
     - floor 216.1
     - floor 212.9
   * - SRAM lead on the registers' mean
     - 35 ps, or less at the floor
     - 25.8 to 44.0, 35.7 on average
     - 38.8 to 39.6
   * - all sinks
     - 80 ps
     - 73.4
     - 50.8

clk_core's registers spread over 53.9 ps, more than release 1.1's 33 ps,
because the tree builder balances gated branches against the free ones
coarsely: the latest registers are the result queue's 32-bit hold register
behind its own gate, at 281 to 286 ps, 10 to 15 ps after the next group (the
Kalman unit's and the peer context's gated registers, up to 271 ps). Its SRAM
pins therefore sit at the floor, and the lead is 25.8 ps at the earliest.
With the gated and free branches balanced (above), the layout at the grade's
clocks (clk_core 0.832 ns, SRAM clock gates in) spreads clk_core's registers
over 19.2 ps at SS and 27.1 ps at FF, its SRAM pins lead by 32.1 to 46.8 ps
at SS, and all its sinks lie within 57.4 ps; clk_fab's registers spread over
17.5 and 17.2 ps (own clock-tree check on the final layout).
At FF the cell delays shrink to about 0.6 of their SS values and the wires
less: clk_core's registers spread over 40.4 ps, its SRAM leads are 14.1 to
27.8 ps and all sinks lie within 50.7 ps; clk_fab's are 16.6 ps, 27 ps and
33.8 ps.

The corner outline holds clk_core's register spread to 20 ps at SS. In its
first full pass (run r26) the spread was 27.8 ps: a few leaves of the ring
node's handshakes, the reset synchronizers and the FIFO pointers stood up to
21 ps ahead of the clock's mean, at the smallest size that keeps their input
capacitance. In that outline a tree buffer that the balancing still finds
early at its smallest size takes a delay buffer ahead of it, as a clock gate
does (``MOONBOW_CLOCK_BRANCH_DELAY``), and the spread is 16.5 ps at SS and
17.3 ps at FF (run r27). Balanced once more on the first global route, its
registers spread over 17.0 ps there and 13.8 ps at SS and 15.9 ps at FF on
the final layout (run r30). Up to release 1.5 the strip kept the earlier
rule, so its layout stayed unchanged. From release 1.6 its byte-for-byte
rebuild has ended, the upper gate deepens the correlator's branch, and the strip
takes the corner's branch delays and balancing on the first global route
too, with the same 20 ps limit on clk_core's register spread at SS.

In scan shift one test clock drives all four clock ports, and the trees'
mean insertions differ by up to 130 ps at SS (clk_smp 141 ps, clk_fab
272 ps). A chain that passes from one tree to another has a lockup latch
there (see Test below), and the own shift-hold check reports the FF hold of
every chain.

.. figure:: clock_trees.png
   :width: 100%

   The clk_core (blue) and clk_fab (red) trees of the strip in run r38 over
   the floorplan, the correlator's upper gate ringed, as lines from each driver to its loads, darker nearer the
   port. Drawn by ``scripts/draw_layout.py`` (``make pictures``) from the
   final DEF. clk_core's register tree fans out from its root near the
   middle of the strip, and its SRAM tree runs from the port to one buffer
   for each group of SRAMs along the macro rows.

Test
~~~~

All functional flops become scan flops (SDFH) in 16 chains, stitched by
location after the first global placement, within 10% of each other in
length. A chain that passes from one clock tree to another gets a DLLx1
lockup latch there.

A chain's last flop drives its scan output, and sign-off's crossing check
follows that path in functional mode. A flop whose output reaches a register
of an unrelated clock launches a crossing (clk_core and clk_fab are timed
together and count as one domain), and a synchronizer's source may reach
nothing but the synchronizer, so no chain ends on such a flop or on a
synchronizer stage. Where the order by location puts one last, the nearest
flop before it of the same clock that launches no crossing is moved to the
end of the chain, which changes neither the chain's length nor its clock
changes; where no flop of that clock qualifies, the nearest of any clock is
taken, with the lockup latch that the change of clock needs. In the release
1.2 layout the rule moved the end of two chains (a ring descriptor entry and
a reset synchronizer's last stage). Release 1.1's flow run from scratch had
ended a chain on the FIFO's Gray read pointer, which sign-off's crossing
check rejects. The stitch runs before the spare cells are
placed, so it never sees them, and the spare flops stand on no chain (see
"Spare cells" below).

Spare cells
~~~~~~~~~~~

So that a logic change after tape-out can be made in the metal layers alone,
the block carries islands of spare gates and flops among its logic. Each
island holds 17 LVT cells of 2.17 um2 in all: two INVx1 and one INVx4, one
BUFx2 and one BUFx4, two NAND2x1 and one NAND2x2, two NOR2x1, one each of
AOI21x1, AOI22x1, OAI21x1 and XOR2x1, two SDFHx1 scan flops and one TIELOx1.
The x1 gates serve most edits, and the x2 and x4 cells drive a net with more
loads or a longer wire. The XOR and the AOI and OAI gates build a multiplexer
or a compare in one or two cells. No cell of the island is on the flow's
dont-use list. SDFH is kept from synthesis and repair only, and is placed on
purpose by the scan swap and here. Beside these cells each island has one
spare clock gate for each clock of its flops, an ICGx1 as the design's own
gates use (0.26 um2), so an island of flops on two clocks has two. The
budget below counts the 17 cells, and the spare clock gates come on top of it.

We spend 1.5% of the standard-cell area that global placement gives, which
makes 46 islands. A unit whose share rounds to none still gets one island, so
every unit and every clock domain has spares at hand, and the run below has
51 islands with 867 cells and 110.8 um2. That is 1.66% of the area at global
placement and 1.56% of the final standard-cell area, since the tree and the
repairs add cells later. We chose the figure for three reasons. The islands
lie about 20 um apart in the logic, so an edit's gates are seldom farther
than that from a spare and its new wires cost a few picoseconds. In the run's
final layout half the logic cells lie within 9 um of an island, 90% within
19 um and 99% within 36 um. Release 1.1's functional ECO added 27 cells, one
of them a flop, and the three islands of a correlator lane hold 42 gates and
6 flops, so even a unit of a lane's size could take such a change in its own
islands. And the spares take 0.33% of the core, so the final utilization rises
by a third of a point and routing does not notice them. At 1% the lanes would
keep about two islands each, and at 2% the area would grow without bringing
the spares much nearer.

The units are the RTL's top-level units, with each correlator lane counted as
a unit of its own. A cell named by the RTL, a register or clock gate, belongs
to its unit. Other logic takes the unit that most of its neighbours have,
round by round through nets of at most 32 cells with clock, scan input and
scan enable pins left aside. The layout pictures color the units by the same
rule. Port buffers, the scan-enable tree and the lockup latches belong to no
unit (91 um2). The islands are shared among the units in proportion to their
cell area, by largest remainders.

Within a unit we split its cells into as many clusters as it has islands,
starting from equal-area slices along the strip and refining them by ten
rounds of area-weighted k-means. Each island goes to the cell of its cluster
nearest the cluster's centre that lies outside the keep-outs and at least
6 um from every other island. An island's cells reach about 1.5 um from its
point, and the keep-outs are these.

* 1.5 um beyond each SRAM keep-out, the macro and its 1 um halo.
* 5 um around the line through each macro row's SRAM clock pins. The pins sit
  at the macros' top corners on their pin sides, and the SRAM clock tree's
  spine, drivers, delay buffers and group buffers stand beside them.
* 20 um either side of the clock pins' span, from the north edge down to the
  strip's middle line, where the tree roots and their trunks go.

Islands may stand in the pin channels between SRAMs, where several units keep
their SRAM interface logic. The script sets an island's cells in three short
rows around its point, and the detailed placer legalizes them. In the run
below every spare cell ended within 4 um of its island's tie cell.

Every input of a spare gate, and D, SI and SE of each spare flop, hangs on the
island's TIELOx1, and every output is left open. Gates, tie cells and tie nets
are dont_touch, so repair neither sizes nor removes them. The resizer notes
that it cannot split the 51 tie nets and leaves them as they are (RSZ-9918, a
warning). The spare flops and the spare clock gates are not dont_touch,
because the tree builder stops on a dont_touch sink (ODB-0370).

Each spare flop's clock pin hangs on the spare clock gate of its clock in its
island. The gate carries the island's prefix. Its GCLK drives the clock
pins of the island's spare flops of that clock and nothing else. The tree is
built with the spare gates' CLK pins off, and each then hangs on the nearest
net of its clock's tree that clocks registers of its own unit below no gate
but an upper gate (a lane's island counts the correlator's). Where no such
net lies within 60 um, the widest leaf cluster span of the tree builds, the
nearest net of the free tree that clocks registers serves. The tree builder would
otherwise reach the islands, spread over the die, with buffers of their own
that serve no register and run free while the block is idle. An ECO needs no
clock wire, which would be the longest and most delicate net of a metal-only
change, and the flop is clocked about as its neighbours are. The gate's
ENA hangs on the island's tie net, so the gate is closed while its flops are
unused. Its SE hangs on the nearest leaf net of the scan-enable tree, as the
stitch hangs every SE pin, so the gate is open in scan shift like every other
clock gate. The first flop of an island takes the clock of most registers in
its cluster, and the second the clock of the next most where that clocks a
tenth of them or more and a register of that clock stands within 20 um of the
island, else the first again. A spare flop far from every register of its
clock would serve no change, and the tree builder reaches out to every sink:
in run r33 the reset controller's island held a clk_fab flop 70 um (corner)
and 137 um (strip) from the nearest clk_fab register, and the corner's clk_fab
tree came out of the builder a level deeper than release 1.5's. Units of mixed
clocks thus get flops of each, and the two flops of an island on one clock
share its gate. In release 1.6 (run r34) 100 spare flops are on clk_core, 4 on
clk_fab, 5 on clk_ring and 1 on clk_smp in both outlines. The balancing of gated and free
branches under "Clock trees" leaves the unused spare flops out, since they are
not clocked in functional mode, and it would size a spare clock gate among the
LVT sizes only, so the islands stay LVT.

While the spares are unused, the layout tool's timer and sign-off's both take
a spare clock gate's output as constant where scan_en is held low, so the
spare flops are not clocked in functional mode. Sign-off's timer takes it as
constant in shift too, with SE high and ENA tied low, and counts the spare
flops' clock pins as tied in both modes. The flow's timing set-up check runs
with scan_en free, where the gates pass the clock to the spare flops.

When an ECO uses a spare flop, its clock is already in place. The ECO first
lifts the dont_touch of the island's tie net, which otherwise refuses the
change. The flop's SE then moves from the tie net to the nearest scan_en leaf
net, and its D to the new logic. The ENA of the flop's spare clock gate moves
from the tie net to the new register's load enable, so the gate opens in the
cycles in which the register loads. A register that loads in every cycle takes
a high level there, such as the output of a spare inverter on the tie net.
Both flops of an island on one clock sit behind the same gate, so a second
register on that gate must load under the same enable, or the ECO takes a flop
of another island. The flop's SI and QN are spliced into the nearest chain
beside a neighbour of the same clock, as release 1.1's ECO did for its new
flop. SI takes the net that the neighbour's QN drives, the cell after the
neighbour takes the spare's QN, and the chain file gets the new line with its
positions and length counted again. The neighbour is never a chain's last
flop, so a new register cannot end a chain and break the chain-end rule under
"Test". The ECO also renames the flop after the register that it becomes,
since the functional ECO and sign-off's register checks know registers by
their RTL names. A spare gate keeps its name, and the ECO lifts its dont_touch
before it takes the gate's inputs off the tie net. A used gate is therefore
told from a free one by its connections: a spare gate is free while every
input is on its island's tie net and its output drives nothing. A spare flop
is free while its D, SI and SE are on its island's tie net, its QN drives
nothing and the ENA of its spare clock gate is on the tie net. A spare clock
gate is free while its ENA is on the tie net, since its CLK, SE and GCLK are
connected from the start. Release 1.3 uses 19 spare gates in this way. A
metal-only change renames no cell either, because its layout must keep every
cell as it was. The hold-buffer check counts hold buffers by name, so a spare
buffer used for hold in a metal-only change would not be counted; such a
change must first extend the check. Release 1.3 needs none.

In release 1.2 the spare flops hung on the ungated clocks and were clocked in
every cycle, also while the block was idle. On the bench's idle run the logic
of release 1.2 drew 2.072 mW against release 1.1's 1.910 mW: 0.128 mW more in
the registers and 0.055 mW more in the clock network, which the 102
always-clocked spare flops (about 1.2 uW each at 1 GHz) account for
(sign-off's power check at TT, ``make idle-power``, run r17; the SRAM figures
are estimates). The spare clock gates stop that clocking. A spare clock gate's
ENA is tied low, so in functional mode the gate is closed in every cycle and
its flops are not clocked, and the idle rule under "Clock gating and SRAM
enables" holds for the spare clock gates as for the design's own. The clock
still reaches each gate's CLK pin, as it reaches every clock gate, so the
gates' clock pins draw some power while the block is idle. A metal-only
change that uses a spare flop still needs no clock wire, since only the gate's
ENA moves, to the new register's load enable.

Every spare instance carries the prefix ``spare_``. By rule the spare flops
stand on no chain, so the chain checks (the chain check of the placed design
and the chain membership of the own scan-chain check), the shift simulation's
chain lengths and the hand-off's chain read-back leave out the ``spare_``
prefix and nothing else. A ``spare_`` flop found on a chain fails the chain
checks, as a bad case of the placed design's checks shows. The scan-enable
check of the placed design leaves out the spare flops, whose SE is tied low,
but not the spare clock gates, whose SE must hang on scan_en. A check of its
own holds every spare flop's clock pin to a spare clock gate of its island. It
holds each spare clock gate's ENA to its island's tie net, its SE to scan_en,
its CLK to the tree of its clock with no other gate above it and its GCLK to
its island's spare flops alone, with one gate per clock and island. A bad case
that moves one gate's ENA to a logic net must fail it. The hold-buffer budget
counts against the standard-cell area without the spares, the stricter of the
two, and the reports give each clock's share with the spares as well. A bad
case of the own hold-buffer check, whose delay cells pass only with the spares
counted in, must fail it.

The table gives the units of the release layout (run r17), whose placement
step writes it to its reports. Release 1.2's islands had no spare clock
gates, so its cells are those of the recipe alone.

.. list-table:: Spare cells by unit, release 1.2 (run r17)
   :header-rows: 1
   :widths: 22 14 10 10 10 14 20

   * - Unit
     - Cell area (um2)
     - Share
     - Islands
     - Cells
     - Spare area (um2)
     - Spare flops by clock
   * - ``first_path``
     - 1,028.8
     - 15.7%
     - 7
     - 119
     - 15.21
     - clk_core 14
   * - ``ring_node``
     - 754.6
     - 11.5%
     - 5
     - 85
     - 10.86
     - clk_core 5, clk_ring 5
   * - correlator lane 0
     - 444.8
     - 6.8%
     - 3
     - 51
     - 6.52
     - clk_core 6
   * - ``kalman_unwrap``
     - 427.2
     - 6.5%
     - 3
     - 51
     - 6.52
     - clk_core 6
   * - correlator lane 7
     - 403.3
     - 6.1%
     - 3
     - 51
     - 6.52
     - clk_core 6
   * - ``peer_context``
     - 394.2
     - 6.0%
     - 3
     - 51
     - 6.52
     - clk_core 3, clk_fab 3
   * - correlator lane 6
     - 393.0
     - 6.0%
     - 3
     - 51
     - 6.52
     - clk_core 6
   * - correlator lane 1
     - 390.7
     - 6.0%
     - 3
     - 51
     - 6.52
     - clk_core 6
   * - correlator lane 5
     - 390.5
     - 5.9%
     - 3
     - 51
     - 6.52
     - clk_core 6
   * - correlator lane 2
     - 389.9
     - 5.9%
     - 3
     - 51
     - 6.52
     - clk_core 6
   * - correlator lane 3
     - 389.2
     - 5.9%
     - 3
     - 51
     - 6.52
     - clk_core 6
   * - correlator lane 4
     - 382.5
     - 5.8%
     - 3
     - 51
     - 6.52
     - clk_core 6
   * - ``correlator``
     - 308.4
     - 4.7%
     - 2
     - 34
     - 4.34
     - clk_core 4
   * - ``descrambler``
     - 240.6
     - 3.7%
     - 2
     - 34
     - 4.34
     - clk_core 4
   * - ``result_queue``
     - 92.0
     - 1.4%
     - 1
     - 17
     - 2.17
     - clk_core 1, clk_fab 1
   * - ``est_buffer``
     - 62.3
     - 0.9%
     - 1
     - 17
     - 2.17
     - clk_core 2
   * - ``re_fifo``
     - 36.7
     - 0.6%
     - 1
     - 17
     - 2.17
     - clk_core 1, clk_smp 1
   * - ``reset_ctrl``
     - 23.4
     - 0.4%
     - 1
     - 17
     - 2.17
     - clk_core 1, clk_fab 1
   * - ``delay_profile``
     - 12.4
     - 0.2%
     - 1
     - 17
     - 2.17
     - clk_core 2
   * - total
     - 6,564.5
     - 100.0%
     - 51
     - 867
     - 110.79
     - clk_core 91, clk_ring 5, clk_fab 5, clk_smp 1

The shares are of the 6,564.5 um2 of cells that belong to a unit. The spares'
110.8 um2 are 1.66% of the 6,655.1 um2 of standard cells at global placement,
1.64% with the spares counted in. The starting utilization is measured at the
floorplan, before the spares exist.

Main budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - occasion at H = 128
     - 2 x 816 x ceil(128 / LANES) clk_core cycles (26,112 at 8 lanes)
   * - RE arrival for one occasion
     - 816 REs at 122.88 MHz, 6.6 us, against 21.7 us of correlation at
       0.832 ns (26.1 us at 1.0 ns)
   * - detector within the first pass
     - 2H reads for the floor, up to 2H + 2 for the scan, a divide and the
       CORDIC: 605 of 816 cycles at H = 128
   * - Kalman write-back
     - within 32 clk_core cycles of the context read (27 in the RTL)
   * - ambiguity resolution
     - within 2 clk_core cycles of ``pred`` (exactly 2 in the RTL)
   * - profile writes
     - LANES writes per pass, one per cycle, in cycles 6 to 13 of the next
       pass

The speed grade's retiming and the detector's sidelobe test changed these
unit latencies, all in clk_core cycles. None of them is seen at a port beyond the time of a result record,
which the interface leaves free.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Latency
     - Release 1.3
     - Now
   * - descrambler: RE taken to its estimate write (``est_wr_en``)
     - 1
     - 2
   * - descrambler: last RE to ``occ_valid``
     - 2
     - 3
   * - correlator lane: estimate read to the accumulator
     - 4
     - 3
   * - correlator: pass's last read to the result in the lane's chain
     - 5
     - 4
   * - correlator: result chain head stages
     - 1
     - 2
   * - correlator: next occasion taken at position
     - 804
     - 802
   * - correlator: occasion committed while idle to its first read
     - 10
     - 12
   * - detector: profile read to the word's power
     - 4
     - 6
   * - detector: CORDIC input to phase
     - 15
     - 16
   * - detector: release to the parabola's result
     - 8
     - 9
   * - detector: profile done to the result at H = 128
     - 598
     - 605
   * - detector: work gate open per detection, at most
     - 4H + 84
     - 4H + 92
   * - Kalman unit: context read to write-back
     - 27
     - 27
   * - Kalman unit: ``pred`` to resolution
     - 2
     - 2
