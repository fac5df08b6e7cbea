Protocol models
===============

The forwarding, replay and training rules of the interface chapter are checked
by explicit-state models in Murphi, compiled with rumur and run with four
threads. The models are written from the interface chapter alone and use the
smallest sizes at which requests collide: W = 2 buffer slots, S = 4 store-queue
entries (eight index positions), one table set of two ways and two tags. Fields
that carry no information in a state (an invalid slot, an empty queue entry)
are undefined, so that they do not multiply the state space.

``make -f mk/model.mk model`` builds and runs every model in ``build/murphi``
and fails when a model reports an error; the log of a failed model is kept
as ``NAME.log.out``. The rules that the models changed (see Findings) are
constants in the models. ``make -f mk/model.mk model-before`` runs the models
with the rules as first written and reproduces each counterexample, including
the two byte rules of ``verdict.m``.

Models
------

.. list-table::
   :header-rows: 1

   * - File
     - Covers
     - Properties
   * - ``messages_store.m``
     - Store data on two pipes, capture stage, flush, head, the buffer update
       in the order of the specification, core reset. The LSQ allocates up to
       two stores a cycle, retires any number, flushes from any live index,
       and presents data for any live store on either pipe, more than once,
       out of order, or in the cycle in which the store is flushed or retires.
     - A load that keeps forwarded data without replay never gets data of a
       flushed, retired or overwritten store (below).
   * - ``messages_load.m``
     - One load pipe: issue, cancel (match vector held low), forwarded data,
       match vector pairing with the right or a wrong ID or without a load,
       verdict, core reset in any cycle. The LSQ's own record of its loads
       and match vectors is kept apart from the block's registers.
     - Every accepted load gets forwarded data in t+4 and every accepted
       match vector one verdict in m+3, with the exceptions the specification
       gives for a reset; no output without a request; an unpaired match
       vector (also one for a load cancelled by a reset) gets replay; outputs
       are 0 while ``core_rst_n`` is low.
   * - ``pipeline.m``
     - Both table copies, the L1 lookup of both pipes, blocking by a training
       write or the initialization sweep, verdicts that make requests, the
       training queue with one request per set and tag and with overflow, one
       write in eight cycles, the rules 1 to 3 of the write against the ways
       and entries written since the lookup, victim choice with
       ``THRESHOLD.protect`` = 3, the allocation count, core reset and sweep.
     - No set hits in two ways with one tag; the two copies are equal.
   * - ``verdict.m``
     - One load PC and its table entry over many executions. Each execution
       has stores at distances 1 and 2 in the load's doubleword or the next
       one, a store beyond the window or none, either tail slot, and a load
       of 1, 2 or 4 bytes at any offset, also across the doubleword boundary.
       The LSQ's match vector, far bits and read bytes, forwarding with the
       rotation check, the youngest writer on both sides of the tail, the
       verdict and the training of the entry.
     - A load that keeps its data reads every byte right, in both
       doublewords. A load that replays reads some byte wrongly, reads a far
       byte or crosses. A load whose read bytes have writers only in the
       window, no more of them than an entry has sources, is predictable and
       keeps its data once its pattern is learned.

The data property of ``messages_store.m`` is an invariant over the buffer. A
ghost bit on every captured store and slot records whether the store instance
is still in the queue, and is cleared when that instance retires or is
flushed. At the start of every cycle, a valid slot whose index names a live
store allocated at least three cycles earlier must hold that store's own data.
If it does not, a load issued three cycles earlier with its tail one above
that store, a prediction of distance 1 and a match vector naming the store
would keep the wrong data with no replay; every other load is covered by the
same slot, so the prediction and the match vector need not be modelled.

``verdict.m`` works at a smaller scale: a doubleword of four lanes, W = 2,
one source to an entry, and a confidence that is only below or at the
forwarding threshold (1 at reset), which is all that forwarding and training
distinguish. One rule fires a whole execution with free choice of its stores
and load, so the state is only the table entry, and every reachable entry
meets every execution. A byte is right when it comes from the youngest older
store that writes it, or from the cache when no store does.

In ``pipeline.m`` the buffer, the match vector and the verdict are replaced by
a free choice at m+3: no request, or a request with any actual pattern (two
patterns or unpredictable), which covers every request the table can receive.
The ways written since a request's lookup, and the entry of the newest write
of its tag, are kept with the request, which is what the record of the last
four writes must reproduce.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Rules
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``messages_store.m``
     - before
     - 4,009,955
     - 12,170,185
     - 23
     - Error: a load can keep data of a store that left the queue
   * - ``messages_store.m``
     - adopted
     - 3,924,994
     - 15,359,504
     - 31
     - No error
   * - ``messages_load.m``
     - before
     - 472
     - 513
     - 0
     - Error: verdict while ``core_rst_n`` is low
   * - ``messages_load.m``
     - adopted
     - 18,228
     - 85,062
     - 0
     - No error
   * - ``pipeline.m``
     - adopted
     - 1,346,021
     - 17,995,230
     - 23
     - No error
   * - ``verdict.m``
     - crossing loads as they stand
     - 18
     - 1,327
     - 0
     - Error: a load keeps stale data without replay
   * - ``verdict.m``
     - every byte checked
     - 2
     - 1
     - 0
     - Error: a load replays although every byte it reads is right
   * - ``verdict.m``
     - every byte checked, unread bytes cleared by the LSQ
     - 5
     - 529
     - 0
     - Error: a learned load replays
   * - ``verdict.m``
     - adopted
     - 78
     - 8,236,800
     - 50
     - No error

To show that the table property is not vacuous, ``pipeline.m`` was also run
with rule 1 removed; it then finds a set that hits in two ways with one tag,
which is the looping-load case that rule 1 exists for.

Findings
--------

**Head scrub misses a jump of S.** A slot is scrubbed when its index is older
than the head, that is 1 <= d(H, X) <= S-1. When all S stores of a full queue
retire in one cycle, the head moves by exactly S. A slot that holds the
oldest of them, and whose slot-mates sent no data before retiring (or sent it
in their retiring cycle, where it is dropped), then sees d(H, X) = S. It is not
scrubbed, and it stays valid until its index is reallocated 2S positions
later, when a load naming the new store gets the retired store's data with
no replay. The directed test is ``tests/cases/murphi_head_jump.txt``. The
specification now scrubs every valid slot whose index is not at or after H,
and drops a write whose store is not at or after H. Because the queue holds at
most S stores, the head passes a store by at most S in one cycle, so a
retired store is always scrubbed at the first edge after it retires. The
model passes with this rule. A rule on the LSQ that the head advances by at
most S-1 in a cycle would also have served, but it adds an obligation at the
interface.

**Outputs in the first reset cycle.** Forwarded data is cancelled only by a
reset in t+1 to t+3, and a verdict only by one in m+1 to m+2, so the register
that drives the output in t+4 (m+3) is loaded before any reset can act on it.
The reset section also requires ``fwdp_valid`` and ``rvp_valid`` to be 0
while ``core_rst_n`` is low, which contradicts the first rule when the reset
starts in t+4 or m+3. The directed test is
``tests/cases/murphi_reset_output.txt``. The specification now keeps the
outputs driven by registers: they are 0 in every cycle after one in which the
core reset is in force, and the first such cycle shows what was registered
before it. The model's reset is the registered core reset of the
specification, one cycle after ``core_rst_n``. The model passes with this
rule.

The pipeline model found no counterexample.

**Crossing loads.** A load that crosses an 8-byte boundary gets one match
vector, for the doubleword of its lowest byte. With ``CROSSING_SETS_FAR`` set
to false, a 2-byte load at lane 3 reads lane 0 of the next doubleword, which a
store in the window writes. No store writes lane 3, nothing is delivered, and
the verdict is no replay, so the load keeps the cache's old byte. The
specification now has the LSQ set every ``mvp_far`` bit for such a load, so
its verdict is replay and it is never predicted. Bench run ``training``
repeats the case at full size (an 8-byte load at 0x1004 and a 4-byte store at
0x1008).

**Bytes that the load does not read.** With ``READ_BYTES_CHECKED`` set to
false, every byte of the doubleword is checked. A 1-byte load at lane 1, which
no store writes, replays because a store in the window writes lane 0, and a
load over more writers than an entry has sources is never learned. An LSQ that
instead clears the unread bytes (``UNREAD_BYTES_CLEARED`` set to true as well)
breaks the rotation. For a 2-byte store at offset 0 and a 1-byte load at lane
1, the store's column holds lane 1 alone, so the learned rotation is 1, the
slot's offset is 0, and the learned load replays every time. The specification now adds
``mvp_bytes``. Only read bytes are checked and trained, and the rotation is
still taken from the whole column of the store. Bench run ``training`` has
both cases at full size and loads of every size at every offset.

Decisions
---------

These readings of the specification were needed to write the models:

- When the store queue is empty, ``st_head`` equals the tail.
- The LSQ presents store data only for a store in the queue at the start of
  the cycle, also in the cycle of its flush or its retirement. Data for a
  store after it has left the queue is not presented.
- A load may name a store allocated in the load's own issue cycle, which is
  earlier than a real LSQ allows and only adds behaviour.
- Rule 1 of the training write takes the way of the latest write since the
  lookup that carried the request's tag. A clear writes the request's tag
  into the record although the entry it writes is all zero.
- A training write takes place in every cycle that allows one; the words "may
  take place" are read as "takes place".
- With one set, the initialization sweep is its first cycle; no lookup and no
  training write fall in it.

Left out
--------

- ``messages_load.m`` checks one load pipe. The pipes share only the reset,
  and two pipes did not finish within five minutes.
- ``pipeline.m`` holds two training requests, not four, and at most one load
  between its L1 cycle and its verdict. With four entries it did not finish
  within five minutes (more than 50 million states). Queue overflow is
  therefore checked at a depth of two. The two-pipe order of requests in one
  cycle, and the second pipe's request for the set and tag of the first, are
  in the model but not reached, because only one load is in flight.
- With two tags in two ways an allocation always finds a victim, so the
  allocation count stays at 0 and its override is not reached. With three
  tags the model did not finish within 25 minutes. The properties concern
  tags and copies, so a rule 1 that raises the confidence without comparing
  patterns and a queue that takes duplicate requests both pass. The
  confidence and the queue are judged by the bench runs ``learn_hot``,
  ``hot_replay`` and ``dead_set``.
- The claim that at most four training writes fall between a lookup and its
  write (so that four recorded writes suffice) and the 40-cycle bound are not
  checked; the counter that checked them made the model too large.
- ``verdict.m`` has one source to an entry, so the order of sources, their
  priority in the merge and the limit of three writers are checked only as a
  limit of one. Read bytes of 0 (all eight checked) are not in the model.
- In ``verdict.m`` every store named by an entry is in its slot. A store
  whose data has not arrived acts as an entry that names no store.
- ``CONTROL`` and ``THRESHOLD`` are fixed at their reset values, and the ring
  node is not modelled.
