Moonbow-SLR interface
=====================

This page gives what is seen at the ports and registers of ``moonbow_slr``,
fully enough to verify the block from outside. The arithmetic behind the
result fields is in the specification.

Ports
-----

Every input is sampled and every output is driven on the rising edge of its
clock. Valid and ready follow AXI rules: a transfer happens in a cycle where
both are 1, and a valid once raised stays up with its data unchanged until the
transfer.

.. list-table::
   :header-rows: 1
   :widths: 27 8 8 12 45

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0 GHz
   * - ``clk_fab``
     - in
     - 1
     -
     - 500 MHz, edge-aligned with clk_core
   * - ``clk_smp``
     - in
     - 1
     -
     - 122.88 MHz, asynchronous
   * - ``clk_ring``
     - in
     - 1
     -
     - 100 MHz, asynchronous
   * - ``rst_core_n``, ``rst_fab_n``, ``rst_smp_n``, ``rst_ring_n``
     - in
     - 1
     - async
     - reset request of each domain, active low
   * - ``re_valid``
     - in
     - 1
     - smp
     - an RE is offered
   * - ``re_ready``
     - out
     - 1
     - smp
     - the RE is taken
   * - ``re_data``
     - in
     - 48
     - smp
     - antenna 0 I (11:0), Q (23:12), antenna 1 I (35:24), Q (47:36), s12
       each
   * - ``re_index``
     - in
     - 16
     - smp
     - position (9:0), PRS symbol (11:10), occasion tag (15:12)
   * - ``fab_res_tvalid``
     - out
     - 1
     - fab
     - a result record is offered
   * - ``fab_res_tready``
     - in
     - 1
     - fab
     - the record is taken
   * - ``fab_res_tdata``
     - out
     - 128
     - fab
     - result record
   * - ``fab_res_tlast``
     - out
     - 1
     - fab
     - always 1 with ``tvalid`` (one beat per record)
   * - ``fab_ctx_req_valid``
     - in
     - 1
     - fab
     - a context request is offered
   * - ``fab_ctx_req_ready``
     - out
     - 1
     - fab
     - the request is taken
   * - ``fab_ctx_req_write``
     - in
     - 1
     - fab
     - 1 for a load word, 0 for a store word
   * - ``fab_ctx_req_peer``
     - in
     - 7
     - fab
     - peer number
   * - ``fab_ctx_req_word``
     - in
     - 2
     - fab
     - word of the record (0 to 2)
   * - ``fab_ctx_req_data``
     - in
     - 128
     - fab
     - load data
   * - ``fab_ctx_rsp_valid``
     - out
     - 1
     - fab
     - a response is offered
   * - ``fab_ctx_rsp_ready``
     - in
     - 1
     - fab
     - the response is taken
   * - ``fab_ctx_rsp_data``
     - out
     - 128
     - fab
     - store data, or the status of a load word
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1 each
     - ring
     - ring transfer from the west neighbour
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 16, 32
     - ring
     - register address and data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``, ``ring_out_addr``, ``ring_out_data``
     - out
     - as in
     - ring
     - the transfer, one cycle later, toward the east neighbour
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - scan
     - test mode; holds internal resets inactive; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - chain outputs; 0 in functional mode before chains are stitched

The pins of each outline are placed by edge in the integration notes. Chain
k runs west to east through the k-th of 16 bands of equal flop count,
counted from the south, so ``scan_in[k]`` lies on the west edge and
``scan_out[k]`` on the east edge at that band's height in both outlines. In
the corner outline this keeps every chain's port wires short and leaves the
north edge to the fabric port; the chip's test routing reaches the scan pins
from the demodulator's side and the ring's side. ``scan_en`` and
``scan_mode`` sit beside the clock pins on the north edge.

RE input
--------

An RE is taken when ``re_valid`` and ``re_ready`` are both 1. The order of
REs in an occasion, the pairing with descriptors and the counters are in the
specification. ``re_ready`` is 0 from the cycle in which smp starts its own
reset (step 1 in the specification, "Resets"), from the cycle in which smp
closes its side for a core reset, and while the FIFO is full. An RE taken
between ``rst_core_n`` falling and that cycle belongs to an occasion that the
reset discards. At an smp reset, an occasion whose last RE is taken before
that cycle is complete and gives its record, and later REs belong to the
occasion that the reset discards.

Result stream
-------------

One record per occasion that reached the detector, in occasion order, one
beat each with ``tlast`` 1. ``fab_res_tvalid`` is 0 while the fab domain is
in reset. A core reset does not stop records already in the queue.

Context port
------------

A load writes one peer's three words, in order 0, 1, 2, as three write
requests. A store reads them, in order 0, 1, 2, as three read requests. Every
request gets exactly one response, in request order. Requests and responses
are independent channels. The block works on one request at a time, at
about one request every two clk_fab cycles, and at most two responses wait;
``fab_ctx_req_ready`` is 0 while a request is being worked on or two
responses are pending. It is also 0 from the cycle in which fab starts its
own reset, and from the cycle in which fab closes its port for a core reset.
A request taken before then is carried out, a load's word 2 written or an
ignored request counted, though its response can be lost with the reset.

.. list-table:: Requests
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Effect and response
   * - write, word 0
     - Starts a load of the peer; any unfinished load or store is
       abandoned and its peer unlocked. The peer is locked. The data is
       staged. Response: data 1 (taken).
   * - write, word 1, same peer, after word 0
     - Staged. Response: data 1.
   * - write, word 2, same peer, after word 1
     - The staged state (words 0 and 1) and parameters (bits 63:0) are
       written in one access each, and the peer is unlocked. Response:
       data 3 (taken, record written).
   * - read, word 0
     - Starts a store of the peer; any unfinished access is abandoned. The
       peer is locked, and its state and parameters are read in one access.
       Response: state bits 127:0.
   * - read, word 1, same peer, after word 0
     - Response: state bits 255:128.
   * - read, word 2, same peer, after word 1
     - Response: parameters in bits 63:0, 0 above; the peer is unlocked.
   * - any other request (word 3, a word 1 or 2 out of order, of the other
       direction or of another peer in the middle of an access)
     - Ignored and counted in ``CTX_ERRORS``; the access in progress goes on.
       Response: data 0.

Response data bit 0 of a write is 1 when the word was taken, and bit 1 when
it completed a load. A word 0 to the peer of the access in progress restarts
the access. A word 0 to a peer whose Kalman update is in flight (context read
done, write-back not yet) is taken and waits inside the block until the
write-back, with ``fab_ctx_req_ready`` 0 meanwhile; its response follows the
write-back.

Collisions and their outcome
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Fabric load of peer p while occasions of p are being updated
     - Serialized at the peer lock. If the Kalman context read comes first,
       the load's word 0 waits for the write-back and the load then
       overwrites the update. If word 0 comes first, the Kalman read waits
       until word 2 is written and the update starts from the loaded state.
       The final state is always that of one of these two orders, never a
       mix; which order is free.
   * - Fabric store of peer p during an update of p
     - As above: the store returns the state either before or after the
       update, never a mix.
   * - Two back-to-back occasions of one peer
     - The second context read sees the first write-back (32-cycle rule).
   * - Kalman read of a peer locked by an abandoned access (no word 2)
     - Waits until the fabric starts a new access (which unlocks it) or the
       fab domain is reset.
   * - Ring write to ``DESC_POST`` with four descriptors queued
     - Not acknowledged (``ring_out_ack`` stays 0) and nothing changes; the
       requester retries.
   * - Ring write to a read-only or unused address in the block's window
     - Acknowledged and ignored.
   * - Ring read of an unused address in the block's window
     - Acknowledged with data 0.
   * - Ring transfer already acknowledged, or outside the window
     - Forwarded unchanged.
   * - RE offered during a reset of smp or core
     - Not taken (``re_ready`` 0).
   * - Occasion start with no bank free
     - The RE waits in the FIFO; ``re_ready`` falls when the FIFO is full.
   * - Result queue full
     - The queue holds 258 records (256 in the SRAMs, one at the output, one
       in the core-side holding register). The Kalman unit then waits, and
       back pressure reaches ``re_ready``.
   * - Configuration write during an occasion
     - The correlator takes ``HYP_STEP``, ``HYP_BASE`` and the shift at
       the start of each occasion, and the detector takes the factor when it
       starts; a change applies from the next occasion that starts after it
       reaches clk_core (within 1 us).
   * - Reset of one domain
     - See "Reset of one domain alone" in the specification.

Ring
----

The ring carries one transfer per clk_ring cycle. ``ring_out_*`` is
``ring_in_*`` one cycle later, changed only for a transfer to the block:
``ring_in_valid`` 1, ``ring_in_ack`` 0 and ``ring_in_addr[15:8]`` equal to
``0x5C``. Such a write updates the register at ``ring_in_addr[7:0]`` and
sets ack. Such a read sets ack and replaces the data with the register.
While the ring domain is in reset, ``ring_out_valid`` is 0. A register write
takes effect in the ring domain in the cycle after the transfer; it reaches
the core domain within 1 us.

Registers
---------

All registers are 32 bits wide. Bits outside the listed fields read 0, and
writes to them are ignored. The status counters are 16-bit counters in the
core domain. ``OCC_DONE`` wraps from 0xFFFF to 0, after 0.44 s at the fastest
occasion rate, so software that takes its differences reads it at least every
0.4 s. The other eight saturate: at 0xFFFF they stop and hold until a core
reset, and an event that finds its counter at 0xFFFF is not counted and starts
no snapshot. Software reads 0xFFFF as "at least 65,535". A read of one returns
a copy held in the ring domain, which is refreshed by a snapshot after every
change of a counter and after a reset of either domain. A read returns
counters at most 98 ns old, and the exact counters once none has changed for
that long. For example, a read of ``OCC_DONE`` made 110 ns after an occasion
was counted includes that occasion. A core reset clears the counters, and a
reset of either domain clears the copy, which reads 0 until the snapshot after
the reset.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 16 48

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D02_0008
     - 15:0 lane count (``LANES``, 8), 23:16 version 2, 31:24 0x4D
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - 0 enable: 1 pairs and processes occasions, 0 drops REs; occasions
       already received are still processed
   * - 0x02
     - ``CORR_CONFIG``
     - RW
     - 0x0000_4012
     - 4:0 shift (default 18), 15:8 factor (u8, 4 fractional bits, default
       0x40 = 4.0)
   * - 0x03
     - ``HYP_STEP``
     - RW
     - 0x0000_0505
     - 19:0 phase step between hypotheses (2^-20 cycle per position; 1285
       is one tap of 1/816 cycle)
   * - 0x04
     - ``HYP_BASE``
     - RW
     - 0
     - 19:0 phase step of hypothesis 0
   * - 0x08
     - ``DESC_PEER``
     - RW
     - 0
     - 6:0 peer, 11:8 tag, 23:16 hypotheses H (0 and values above 128 mean
       128)
   * - 0x09
     - ``DESC_SEED``
     - RW
     - 0
     - 30:0 Gold sequence seed
   * - 0x0A
     - ``DESC_RX_TIME``
     - RW
     - 0
     - RX time of the occasion
   * - 0x0B
     - ``DESC_TX_TIME``
     - RW
     - 0
     - our TX timestamp
   * - 0x0C
     - ``DESC_TURNAROUND``
     - RW
     - 0
     - the peer's reported turnaround
   * - 0x0D
     - ``DESC_POST``
     - WO
     -
     - a write queues 0x08 to 0x0C as one descriptor (refused when full);
       reads 0
   * - 0x10
     - ``QUEUE_LEVEL``
     - RO
     - 0
     - 2:0 descriptors in the ring-side queue (0 to 4)
   * - 0x11
     - ``OCC_DONE``
     - RO
     - 0
     - occasions that produced a result, each counted as its record enters
       the result queue
   * - 0x12
     - ``OCC_NO_DESC``
     - RO
     - 0
     - occasions discarded with no descriptor queued
   * - 0x13
     - ``OCC_TAG_MISMATCH``
     - RO
     - 0
     - occasions discarded as older than the head descriptor
   * - 0x14
     - ``OCC_TRUNCATED``
     - RO
     - 0
     - occasions discarded for a missing or misplaced RE
   * - 0x15
     - ``OCC_RESET``
     - RO
     - 0
     - occasions discarded by an smp reset
   * - 0x16
     - ``DESC_DROPPED``
     - RO
     - 0
     - stale descriptors dropped in pairing
   * - 0x17
     - ``PROFILE_WAITS``
     - RO
     - 0
     - passes that waited for the detector to release the profile
   * - 0x18
     - ``RE_DROPPED``
     - RO
     - 0
     - REs dropped outside an occasion or while disabled
   * - 0x19
     - ``CTX_ERRORS``
     - RO
     - 0
     - context requests ignored

The descriptor queue holds four descriptors in the ring domain. The core
domain takes the head into a staging register as soon as it can, which frees
its ring entry, so up to five descriptors can be outstanding.
``QUEUE_LEVEL`` counts only the ring-side entries.
