Interface and behaviour
=======================

This chapter defines what is seen at the ports and in the ring registers of
``milarite_stlf``, cycle by cycle, so that a reference model and a testbench can
be written from it alone. Widths are given for the chosen forwarding window
``FWD_ENTRIES`` (W) and store-queue size ``SQ_ENTRIES`` (S), which are set in
``stlf_pkg``. The store-queue index width is ``SQ_BITS`` = log2(S) + 1.

Cycles are ``core_clk`` cycles unless ring cycles are named. "Cycle t" is the
cycle in which an input is presented. A value "appears in cycle t+n" when the
register that drives the port is loaded at the rising edge that ends cycle
t+n-1.

Ports
-----

Every input is sampled at the rising edge of its clock. Every output is driven
by a register, except ``scan_out`` in shift mode.

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Datapath, table and counter clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Synchronous reset of the core side, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 5 to 100 MHz (100 MHz in the timing budgets),
       asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - Synchronous reset of the ring side, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the test enable of every clock gate; 0 in
       functional mode
   * - ``scan_in``
     - in
     - 17
     - both
     - Chain inputs; chains 0 to 15 on ``core_clk``, chain 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - both
     - Chain outputs, 0 in the RTL before stitching

.. list-table:: Load pipes (p = 0, 1), north edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ldp_valid``
     - in
     - 1
     - A load is issued on pipe p
   * - ``ldp_pc``
     - in
     - 48
     - Load PC
   * - ``ldp_lqid``
     - in
     - 7
     - Load-queue ID, returned with the forwarded data and the verdict
   * - ``ldp_sqtail``
     - in
     - SQ_BITS
     - Store-queue tail at the load: index of the next store to be
       allocated, never older than ``st_head``
   * - ``fwdp_valid``
     - out
     - 1
     - Forwarded data for the load issued on pipe p four cycles earlier
   * - ``fwdp_lqid``
     - out
     - 7
     - That load's ID
   * - ``fwdp_data``
     - out
     - 64
     - Forwarded bytes in memory lanes of the load's doubleword; 0 in lanes
       that are not forwarded
   * - ``fwdp_bytes``
     - out
     - 8
     - Byte-valid mask of ``fwdp_data``

.. list-table:: Store data, flush and head, west edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``stp_valid``
     - in
     - 1
     - Store data for one store on store pipe p
   * - ``stp_sqidx``
     - in
     - SQ_BITS
     - The store's index ``{wrap, idx}``
   * - ``stp_data``
     - in
     - 64
     - Store data, right-aligned (register format)
   * - ``stp_mask``
     - in
     - 8
     - Bytes written, in memory lanes of the store's aligned doubleword; never
       0 when valid, and contiguous
   * - ``st_flush_valid``
     - in
     - 1
     - Flush of every store at or after ``st_flush_sqidx``
   * - ``st_flush_sqidx``
     - in
     - SQ_BITS
     - Oldest flushed store
   * - ``st_head``
     - in
     - SQ_BITS
     - Index of the oldest store still in the queue, every cycle

.. list-table:: Match vector and verdict (p = 0, 1), east edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mvp_valid``
     - in
     - 1
     - Match vector of the load issued on pipe p three cycles earlier
   * - ``mvp_lqid``
     - in
     - 7
     - That load's ID
   * - ``mvp_match``
     - in
     - 8W
     - Bit ``b*W + j`` is set when the store in slot j writes byte b of the
       load's doubleword
   * - ``mvp_far``
     - in
     - 8
     - Bit b is set when byte b is written by an older store beyond the window
       and by none inside it, or every bit for a load that crosses its
       doubleword, whose match bits are then free
   * - ``mvp_bytes``
     - in
     - 8
     - Bit b is set when the load reads byte b of its doubleword
   * - ``rvp_valid``
     - out
     - 1
     - Verdict for the match vector presented three cycles earlier
   * - ``rvp_lqid``
     - out
     - 7
     - The match vector's ``mvp_lqid``
   * - ``rvp_replay``
     - out
     - 1
     - The load must be replayed on the slow path

.. list-table:: Ring, south edge, on ``ring_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_node_id``
     - in
     - 7
     - Node number of this instance, a static strap
   * - ``ring_in_valid``
     - in
     - 1
     - A flit arrives
   * - ``ring_in_flit``
     - in
     - 48
     - Arriving flit
   * - ``ring_out_valid``
     - out
     - 1
     - A flit leaves
   * - ``ring_out_flit``
     - out
     - 48
     - Leaving flit

No port has back-pressure. Two loads, two stores, one flush, two match vectors
and one flit (per ring cycle) can be presented in every cycle.

Store-queue indices
-------------------

A store-queue index is ``{wrap, idx}`` with idx in 0 to S-1. Its position is
``pos = wrap*S + idx``, taken modulo 2S. For two indices a and b,
``d(a, b) = (pos(a) - pos(b)) mod 2S``.

- a is *younger* than b when 1 <= d(a, b) <= S-1, and *older* when b is younger
  than a.
- a is *at or after* b when d(a, b) <= S-1.
- ``a - n`` for 1 <= n <= W is the index whose position is
  ``(pos(a) - n) mod 2S``.
- The buffer slot of index a is ``idx mod W``. W divides S, which is checked at
  elaboration.

The environment keeps every live store within S positions of the tail, so these
comparisons are exact for every store that the block holds.

Forwarding buffer
-----------------

The buffer has W slots. Each slot holds a valid bit and one store: its index,
data (right-aligned), byte mask and offset. The offset is the position of the
lowest set bit of the mask. After a core reset every slot is invalid.

Store data presented in cycle s is captured at the edge that ends cycle s and
applied at the edge that ends cycle s+1, together with the flush and the head
presented in cycle s. At that edge, in this order:

1. **Flush.** If a flush F was presented in cycle s, every valid slot whose
   index is at or after F becomes invalid.
2. **Head scrub.** Every valid slot whose index is not at or after the head H
   presented in cycle s becomes invalid. This also removes a store that the
   head passed by exactly S positions, when a full queue retires in one cycle.
3. **Writes.** A store X presented in cycle s on either pipe is written into its
   slot j unless one of these holds, in which case it is dropped:

   - a flush F was presented in cycle s and X is at or after F;
   - X is not at or after H;
   - slot j is still valid after steps 1 and 2 and X is older than the store
     that it holds;
   - the other pipe presents a store for slot j in the same cycle that is
     younger than X, or has the same index and is pipe 1, whether or not that
     store is itself written.

A written slot becomes valid with X's index, data, mask and offset. Loads read
the buffer as it stands at the start of their read cycle (L3, cycle t+3), so
store data presented in cycle s is forwarded to loads issued in cycle s-1 or
later. There is no bypass from the store ports to the read ports.

The order of two stores to one slot is free at the ports: the younger one is
kept whichever arrives first. Store data for a flushed store must not be
presented after the flush cycle; the testbench checks this rule on its stimulus.

Predictor table
---------------

Each load pipe has its own copy of the table, 4 ways by 256 sets, one
``fakeram_256x64`` for each way. Training writes go to both copies with the same
set, way and data, so the copies are always equal.

The set index and tag of a load come from its PC:

.. code-block:: text

   index[7:0] = pc[7:0] ^ pc[15:8]
   tag[9:0]   = pc[17:8] ^ pc[27:18] ^ pc[37:28] ^ pc[47:38]

.. list-table:: Table entry, 64 bits
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63
     - valid
     -
   * - 62:53
     - tag
     -
   * - 52:51
     - conf
     - Confidence, 0 to 3
   * - 50:34
     - source 0
     - Youngest writer
   * - 33:17
     - source 1
     -
   * - 16:0
     - source 2
     - Oldest writer

.. list-table:: Source, 17 bits
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 16:11
     - distance
     - 1 to W: the store is ``sqtail - distance``
   * - 10:8
     - rotation
     - The store's offset
   * - 7:0
     - mask
     - Bytes of the load's doubleword taken from this store; 0 for an unused
       source

Unused sources are all zero, and used sources are in increasing distance, so
that a pattern (the three sources) has one encoding. An entry whose valid bit is
0 is all zero.

Load pipeline
-------------

A load presented on pipe p in cycle t passes these stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - L0
     - t
     - Port registers capture the load
   * - L1
     - t+1
     - Set index and tag; the four way SRAMs of pipe p read the set at the end
       of the cycle
   * - L2
     - t+2
     - Tag compare, way select, predicted slots
   * - L3
     - t+3
     - Buffer read, rotate, checks, merge
   * - L4
     - t+4
     - ``fwdp_*`` shows the result

**Lookup.** The lookup of a load is *blocked* when the SRAMs are written in its
L1 cycle, by a training write or by the initialization sweep. A blocked lookup
gives no prediction and the load does not train. Otherwise the load *hits* in
the lowest way w whose entry is valid and has the load's tag. The prediction is
*used* when the load hits, prediction is enabled (``CONTROL.predict``), pipe p
is on (CONTROL bit 2+p is 0, see Pipe off) and the entry's confidence is at
least ``THRESHOLD.forward``.

**Forwarding.** For a used prediction, each source s with a non-zero mask names
the store ``X = sqtail - distance`` in slot ``j = slot(X)``. The source is
*confirmed* when, at the start of cycle t+3, slot j is valid, holds index X and
holds offset equal to the source's rotation. A confirmed source delivers the
bytes ``mask & slot mask``, taken from the slot's data rotated left by
``8 * rotation`` bits. Where two confirmed sources deliver the same byte, the
lower-numbered source wins.

In cycle t+4, ``fwdp_valid`` = 1, ``fwdp_lqid`` is the load's ID,
``fwdp_bytes`` holds the delivered bytes and ``fwdp_data`` their data, with 0 in
every other lane. ``fwdp_bytes`` = 0 when the lookup was blocked, missed, was
not used or no source was confirmed. Every accepted load gets exactly one
``fwdp_valid`` cycle unless a core reset falls in cycles t+1 to t+3.

For each byte the block records what it delivered: nothing, or the slot of the
source that delivered it.

Verification
------------

The LSQ presents the match vector of a load issued on pipe p in cycle t on
``mvp_*`` in cycle t+3, or holds ``mvp_valid`` low if the load was cancelled.
The match vector describes the load's doubleword, which is the aligned
doubleword that holds the load's lowest byte. ``mvp_match`` and ``mvp_far``
cover all eight bytes of it, whatever the load's size, so the column of a
store shows every byte that the store writes there. The LSQ sets
``mvp_match[b*W + j]`` only for a store that is older than the load and within
W of its tail, so the store in slot j is ``sqtail - n`` for exactly one n in 1
to W.

The *read bytes* of a match vector are the bytes set in ``mvp_bytes``, or all
eight bytes when ``mvp_bytes`` is 0. Only read bytes are checked and trained.

A load that crosses an 8-byte boundary also reads bytes of the next
doubleword, which no match vector describes. The LSQ presents the match vector
of such a load with every ``mvp_far`` bit set, so that its verdict is replay.

A match vector presented in cycle m on pipe p is *paired* with the load
accepted on pipe p in cycle m-3, if there is one that no core reset has
cancelled. The verdict appears on ``rvp_*`` in cycle m+3 with ``rvp_valid`` = 1
and ``rvp_lqid`` = ``mvp_lqid``.

- **Protocol error.** If there is no paired load, or its ID differs from
  ``mvp_lqid``, the verdict is replay, ``REPLAYS`` and ``PROTOCOL_ERRORS``
  count it and nothing is trained.
- **Youngest writer.** For each read byte b, the youngest writer is the slot j
  with ``mvp_match[b*W + j]`` set that has the smallest n, if any. With the
  tail's slot T = slot(sqtail), that is the highest set j below T, else the
  highest set j at or above T.
- **Replay.** The verdict is replay when for some read byte b the youngest
  writer and the delivered slot differ (one exists and the other does not, or
  both exist and differ), or ``mvp_far[b]`` is set. Otherwise the load keeps
  the forwarded data. Bytes that the load does not read are not checked, even
  where data was delivered in them.

Every accepted match vector gets exactly one verdict unless a core reset falls
in cycles m+1 to m+2.

Training
--------

A paired verdict with replay trains the table when training is enabled
(``CONTROL.train``) in cycle m+2 and the load's lookup was not blocked.

**Actual pattern.** The writers are the distinct youngest-writer slots over the
read bytes. Each writer j gives a source with distance
``n = ((T - 1 - j) mod W) + 1``, rotation equal to the lowest of all eight
bytes b with ``mvp_match[b*W + j]`` set (the store's offset, since a store
writes only its own doubleword), and mask equal to the read bytes whose
youngest writer is j. Sources are sorted by distance. The pattern is
*unpredictable* when ``mvp_far[b]`` is set for a read byte b or there are more
than three writers.

**Request.** From the load's lookup (hit, hit way h, its entry E with pattern P
and confidence c, and the valid bit and confidence of all four ways), one
request is made:

.. list-table::
   :header-rows: 1

   * - Lookup
     - Actual pattern A
     - Request
   * - hit
     - unpredictable
     - Clear way h (write an all-zero entry)
   * - hit
     - A equals P, c below 3
     - Rewrite way h with confidence c + 1
   * - hit
     - A equals P, c = 3
     - None
   * - hit
     - other
     - Write way h with A, confidence 0
   * - miss
     - unpredictable
     - None
   * - miss
     - other
     - Allocate a way with A, confidence 0

A load that crosses an 8-byte boundary is unpredictable, so a hit clears its
way and a miss makes no request.

The request enters the training queue at the end of cycle m+3. The queue holds
four requests. When both pipes make a request in one cycle, pipe 0's is
enqueued first. The queue holds at most one request for a set and tag. A
request whose set and tag equal those of a request that stays in the queue,
or of pipe 0's request in the same cycle, is not enqueued and not counted,
because the request ahead of it will write the same entry. A request that
finds no free entry, after any request that leaves the queue in the same
cycle, is dropped and counted in ``TRAIN_DROPPED``.

**Write.** A training write may take place in cycle k when the queue held a
request at the start of cycle k, the initialization sweep is over and no
training write took place in cycles k-7 to k-1. The oldest request is then
resolved against the ways that training has written since its lookup (in
cycles after the load's L1 cycle):

1. If a way of the request's set was written since the lookup with the request's
   tag, the request writes the way of the newest such write. It writes an
   all-zero entry if A is unpredictable. It writes A with confidence
   min(c' + 1, 3) if that write left a valid entry with pattern A and
   confidence c', and A with confidence 0 otherwise.
2. Otherwise, a hit request is dropped if way h of its set was written since the
   lookup, and otherwise written as the table above says.
3. Otherwise (an allocation), the eligible ways are those of the set not
   written since the lookup. The victim is the lowest eligible way that was
   invalid at the lookup, else the eligible way with the lowest confidence at
   the lookup below ``THRESHOLD.protect`` (lowest way on a tie). With no victim
   the request is dropped and the *allocation count* rises by one, up to 3.
   While the count is 3, an allocation that finds no such victim takes the
   eligible way with the lowest confidence at the lookup (lowest way on a
   tie) and sets the count to 0. It is dropped only when no way is eligible.
   Rules 1 and 2 leave the count alone.

A dropped request leaves the queue without a write and counts in
``ALLOC_DROPPED``; the next request can then be resolved in cycle k+1. A write
writes the entry into way w of the set in both copies at the end of cycle k,
and counts in ``TRAIN_WRITES``. Loads whose L1 cycle is k are blocked. From the
lookup to the write of a request is at most 40 cycles. At most one training
write falls between the lookup and the enqueue, and one for each of the three
requests ahead, so the block keeps a record of the last four writes, each with
its set, way, the request's tag and the entry written.

**Learning.** A load that recurs with one actual pattern gains one step of
confidence at each training write of its entry, however soon it recurs. Its
first request allocates a way at confidence 0, and a later request whose lookup
came before that write finds it under rule 1 and raises it, as a hit does. A
request for an entry that is already queued is not enqueued, so a load that
replays in every cycle takes one queue entry and, once its entry is at
confidence 3 with the right pattern, no write cycles. A set whose four ways are
protected, for example by loads that no longer run, takes a new load at its
fourth allocation at most while the allocations of other sets find their
victims. The way that it takes can belong to a load that still runs, which then
competes with the new load for that way. With ``THRESHOLD`` at its reset value
and no other load training its set, a load whose store data arrives in time is
forwarded at every occurrence whose lookup follows the second training write of
its entry and is not blocked. The bench runs ``learn_hot``, ``hot_replay`` and
``dead_set`` check this for loads that recur every 1 to 12 cycles, for a load
beside one that replays in every cycle on either pipe, and for new loads in
sets whose ways are all at confidence 3. The directed run ``alloc_count``
checks the bound of four allocations when an allocation of another set finds
its victim, or finds no way, while the count is at three.

**Initialization sweep.** After a core reset, in the first 256 cycles (cycle 0
is the first after the core reset, see Resets) every way of set i is written with an
all-zero entry in cycle i. Loads whose L1 cycle falls in the sweep are blocked.

Pipe off
--------

The core can turn off forwarding on one load pipe and keep training from both,
to take a pipe whose forwarded data is in doubt out of service or to measure
what each pipe gains from forwarding. While CONTROL bit 2+p is 1, no prediction
of pipe p is used, exactly as if ``CONTROL.predict`` were 0 for that pipe
alone. Every load of pipe p still gets its ``fwdp_valid`` cycle with its ID, and
``fwdp_bytes`` and ``fwdp_data`` are 0. Its lookup, verification and training
follow their usual rules, as do the counters, and the other pipe's
predictions are used as before. The bits are read and written like the rest of
CONTROL and take effect under the same rule as ``CONTROL.predict`` (see Ring
node). A core reset clears both bits, and a ring reset leaves them as they are.
With both bits set the block behaves as with ``CONTROL.predict`` = 0. The
``pipe_off`` bits were added in release 1.1.

Nothing is delivered to a load of a pipe that is off, so it is verified as a
load whose prediction was not used. Its verdict is replay when some read byte
has a youngest writer or its ``mvp_far`` bit set, which means every load whose
match vector shows a store for a byte that it reads. A load whose read bytes no
store writes, in the window or beyond it, keeps its forwarded data, which is
empty.

These replays train the table as any other replay does, when training is
enabled and the lookup was not blocked. A hit whose pattern is right and names
a store is also a replay here, so it raises its way's confidence by one, up to
3, where a used and confirmed prediction would have kept the data and made no
request. At confidence 3 such a hit makes no request. Training writes go to
both copies, and a load of either pipe whose L1 cycle is a write cycle is
blocked, so the replays of a pipe that is off cost lookup cycles on both pipes
until its entries reach confidence 3. The limit of one write in eight cycles
still holds, and requests beyond the queue's four entries are dropped and
counted in ``TRAIN_DROPPED`` as usual.

The other pipe shares the table. Where both pipes run the same loads, the
queue takes one request for each shared entry, and rule 1 raises a way whose
pattern was written since the lookup, so the replays of the pipe that is off
raise the shared ways as the other pipe's own requests would. In the bench run
``pipe_off``, whose pipes run different loads, pipe 1 took 1.000 loads per
cycle and forwarded 0.988 per cycle while pipe 0 was off, with 98.828% of
lookups not blocked.

The counters keep their definitions and add the events of both pipes.
``LOADS`` and ``PROTOCOL_ERRORS`` are not affected by the bits. ``BLOCKED``
also counts the loads of both pipes that the extra training writes block.
``FORWARDED`` counts loads with ``fwdp_bytes`` not 0, so it counts no load of a
pipe that is off. ``REPLAYS`` counts every replay of that pipe, also those of
loads whose prediction was right but not used. ``TRAIN_WRITES``,
``TRAIN_DROPPED`` and ``ALLOC_DROPPED`` count the requests of both pipes, which
include the extra requests of a pipe that is off.

Ring node
---------

The ring node takes flits on ``ring_in_*`` and sends flits on ``ring_out_*``,
at most one of each per ring cycle. Flits for other nodes pass through
unchanged and in order. A read or write request addressed to this node opens an
access to a register on the core side, and the response is sent into the ring
at the edge after the access completes, ahead of any other flit.

.. list-table:: Flit, 48 bits
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:46
     - kind
     - 0 read request, 1 write request, 2 response, 3 error response
   * - 45
     - retry
     - Set on a request that the node could not take
   * - 44:38
     - dest
     - Destination node
   * - 37:31
     - src
     - Source node
   * - 30:24
     - addr
     - Register address
   * - 23:0
     - data
     - Write data or read data

.. list-table:: Registers
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - CONTROL
     - rw
     - 0x3
     - Bit 0 ``predict``: forwarding enabled. Bit 1 ``train``: training
       enabled. Bits 3:2 ``pipe_off``: bit 2+p set turns off forwarding on
       load pipe p (see Pipe off). Other bits read 0
   * - 1
     - THRESHOLD
     - rw
     - 0xd
     - Bits 1:0 ``forward``: least confidence that forwards. Bits 3:2
       ``protect``: confidence from which a way is taken by an allocation
       only through the allocation count (Training, Write, rule 3). Other
       bits read 0
   * - 4
     - LOADS
     - counter
     - 0
     - Loads accepted
   * - 5
     - FORWARDED
     - counter
     - 0
     - Loads with ``fwdp_bytes`` not 0
   * - 6
     - BLOCKED
     - counter
     - 0
     - Loads whose lookup was blocked
   * - 7
     - REPLAYS
     - counter
     - 0
     - Verdicts with replay, protocol errors included
   * - 8
     - PROTOCOL_ERRORS
     - counter
     - 0
     - Match vectors with no paired load or another ID
   * - 9
     - TRAIN_WRITES
     - counter
     - 0
     - Training writes
   * - 10
     - TRAIN_DROPPED
     - counter
     - 0
     - Requests dropped at a full queue
   * - 11
     - ALLOC_DROPPED
     - counter
     - 0
     - Requests dropped at the write

Other addresses read 0 and ignore writes. Counters are 24 bits, wrap, and are
set to 0 by a write of any value. A counter counts an event at the edge where
it is registered: ``LOADS`` and ``BLOCKED`` at the end of cycle t+1,
``FORWARDED`` at the end of t+3, ``REPLAYS`` and ``PROTOCOL_ERRORS`` at the end
of m+2, ``TRAIN_DROPPED`` at the end of m+3, and ``TRAIN_WRITES`` and
``ALLOC_DROPPED`` at the end of the write cycle k. A write that clears a
counter wins over an event in the same cycle. A ring write takes effect at the
end of its access cycle. The forwarding decision of a load uses CONTROL and
THRESHOLD as they stand at the start of its L2 cycle, the training decision of
a verdict those at the start of cycle m+2, and the resolution of a training
write in cycle k those at the start of cycle k-1, because the write is driven
from registers.

**Ring side.** At each rising edge of ``ring_clk``, with ``id`` =
``ring_node_id``, the arriving flit is handled as follows.

.. list-table::
   :header-rows: 1

   * - Arriving flit
     - Condition
     - Leaving flit
   * - for another node
     -
     - The same flit
   * - request for this node
     - core not ready, whether or not an access is open
     - Error response: kind 3, retry 0, dest = src, src = id, same addr,
       data 0
   * - request for this node
     - access open
     - The same flit with retry set
   * - request for this node
     - otherwise
     - None; the access opens
   * - response (kind 2 or 3) for this node
     -
     - None; the flit is removed
   * - none
     -
     - None

The flit that the table gives leaves at the same edge unless a flit is
waiting. An access is *open* while ``req`` is high or the synchronized ``ack``
is high. The response is kind 2, retry 0, dest = the request's src, src = id,
the request's addr, and data equal to the register's value for a read and 0
for a write.

**Waiting flit.** The ring side holds at most one waiting flit. At an edge where
a flit is waiting, the waiting flit leaves and the flit that the table gives, if
any, becomes the waiting flit in its place. A response is loaded as the waiting
flit at the edge that completes or abandons its access, so it leaves at the
next edge whatever arrives. The flits behind it are held back by one ring cycle
until an edge at which the table gives none (an idle cycle, a request taken or
a response removed). Requests are taken only at such edges, so no flit is
waiting when an access completes or is abandoned. At the edge after a response
is loaded the synchronized ``ack`` is still high or the synchronized ready flag
is low, so no request is taken while a response waits. A ring reset discards
the waiting flit, whether it is a response or a flit for another node.

A flit for another node that arrives in ring cycle c appears on ``ring_out_*``
in ring cycle c+1, or in c+2 if a flit was waiting at the edge that ends cycle
c. With the clock periods of the port table, a request for this node that
arrives in ring cycle c is answered by ring cycle c+5 at the latest, with the
same flit and retry set, an error response or a response, unless a ring reset
comes first.

When ``ring_out_valid`` is 0, ``ring_out_flit`` is 0. Likewise ``fwdp_lqid``,
``fwdp_data`` and ``fwdp_bytes`` are 0 when ``fwdp_valid`` is 0, and
``rvp_lqid`` and ``rvp_replay`` are 0 when ``rvp_valid`` is 0.

**Handshake.** A request is taken only when no access is open and the
synchronized ready flag is high. The ring side raises ``req`` when an access opens and holds the
request's kind, address and data until ``ack`` is seen. The core side
synchronizes ``req`` through two ``core_clk`` registers. In a cycle where the
synchronized ``req`` is high, ``ack`` is low, the core is ready and the core
side has seen ``req`` low since its last reset, it performs the access: a
write updates the register at the end of the cycle, and a read loads the
response register with the register's value at the start of the cycle. ``ack``
rises at the same edge. Only edges at which the core reset is not in force
count towards having seen ``req`` low. The ring side synchronizes ``ack`` through two
``ring_clk`` registers. At an edge where ``req`` is high and the synchronized
``ack`` is high it loads the response as the waiting flit, with the data from
the response register, and drops ``req``. The core side drops ``ack`` at the
first edge where ``ack`` is high and the synchronized ``req`` is low. The
testbench keeps the rising edges of the two clocks apart, so every
synchronizer samples a settled value.

**Core ready.** The core side's ready flag is low during a core reset and the
initialization sweep and rises at the end of cycle 255. The ring side
synchronizes it through two ``ring_clk`` registers. At an edge where the
synchronized flag has fallen (it was high at the previous edge and is low now)
and ``req`` is high, the ring side drops ``req``, discards the access without
reading the response register and loads an error response as the waiting flit
(kind 3, retry 0, dest = the request's src, src = id, the request's addr, data
0). This takes precedence over loading a response at the same edge, also when
the core side performed the access before its reset. Every request that the
node takes is therefore answered once, by a response or an error response. The
response register is never reset. The ready flag is low for at least the 256
cycles of the sweep, so the period of ``ring_clk`` must be shorter than that
time (256 ns at 1 GHz). A longer period can sample the flag high on both sides
of its low pulse, and the ring side then never abandons an open access while
the core side waits to see ``req`` low.

Resets
------

**Core reset.** ``core_rst_n`` is registered once at the port, and the block
acts on the registered value, the *core reset*. A core reset is therefore in
force in cycle r+1 when ``core_rst_n`` is low in cycle r. In every cycle in
which the core reset is in force, every core-side register named here is reset
at the edge that ends the cycle, no core-side input is accepted at that edge,
and ``fwdp_valid`` and ``rvp_valid`` are 0 in the cycle that follows.

The core reset cancels every load and match vector in flight, invalidates every
buffer slot, empties the training queue and its record of writes, sets the
allocation count to 0, clears the counters, sets CONTROL and THRESHOLD to their
reset values, and drops ``ack`` and the ready flag. Cycle 0 is the first cycle
in which the core reset is no longer in force, which is the second cycle with
``core_rst_n`` high. Loads, stores and match vectors are accepted from cycle 0,
and the initialization sweep starts in cycle 0. A match vector presented after
the reset for a load issued before it is a protocol error.

**Ring reset.** While ``ring_rst_n`` is low no flit is accepted, and
``ring_out_valid`` is 0 in every ring cycle that follows an edge at which
``ring_rst_n`` was sampled low. The reset closes any open access and drops ``req``;
the synchronizers keep running. The core side is not reset: it finishes or
abandons its half of the handshake (it drops ``ack`` once it sees ``req`` low)
and keeps its registers and counters. A ring reset must last at least three
ring cycles, so that an ``ack`` raised by the core for the dropped request is
seen by the ring side before it takes a new request. A request arriving in the
first ring cycle after the reset is taken if the synchronized ``ack`` is low and
the core is ready.

Order of requests on one resource
---------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two stores to one slot, same cycle or not
     - The younger store is kept; on equal indices in one cycle, pipe 1's
   * - Flush with store data in one cycle
     - The store is dropped if it is at or after the flushed index
   * - Flush in the cycle after store data
     - The store is written and then invalidated one cycle later
   * - Load read (L3) and store write to one slot in one cycle
     - The load sees the buffer before the write
   * - Training write and lookup in one cycle
     - The lookup of both pipes is blocked
   * - Training write in cycle k and lookup of that set in cycle k+1
     - The lookup sees the written entry
   * - Both pipes on one PC, both mispredicted
     - Pipe 0's request is enqueued and pipe 1's is not (one request for a
       set and tag)
   * - Two requests in one cycle
     - Pipe 0's is enqueued first
   * - Ring write and counter event in one cycle
     - The write wins
   * - Ring access during a core reset
     - Error response from the ring side
   * - Core reset during an open access
     - A request whose ``ack`` the ring side saw before the synchronized
       ready flag fell gets its response, with the data read before the
       reset or for a performed write. Otherwise the access is discarded and
       the ring side sends an error response. Either way it is answered once
   * - Response and a flit for another node in one ring cycle
     - The response leaves first and the flit one ring cycle later
   * - Ring reset during an open access
     - The access is closed; the core side drops ``ack``
