Verification
============

The RTL is checked against a cycle-exact reference model written from
*Interface and behaviour* alone. A generator drives the model with the traffic
of an LSQ and a ring, and writes the inputs and expected outputs of every cycle
into vector files. The testbench ``stlf_tb`` replays the vectors on
``milarite_stlf`` and compares every output of both clock domains in every
cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``model/stlf_model.py``
     - Reference model, Python 3 with the standard library only
   * - ``tb/gen_vectors.py``
     - LSQ and ring environment, the runs, and the vector writer
   * - ``tb/vectors/``
     - Generated vectors, three files per run
   * - ``tb/stlf_tb.sv``
     - Testbench
   * - ``mk/bench.mk``
     - ``make vectors`` and ``make sim``

Reference model
---------------

The model holds the core side and the ring side of the block and updates each
at the rising edges of its own clock, taken in time order. Both clocks start
low at time 0 and toggle every half period, so the rising edges of
``core_clk`` are at 588 ps + k x 1176 ps and those of ``ring_clk`` at
5 ns + k x 10 ns. Both periods are multiples of 8 ps and the first edges differ
by 4412 ps, which is 4 modulo 8, so two rising edges are never closer than
4 ps and every synchronizer samples a settled value. The cross-domain signals
(``req`` with the held kind, address and data, ``ack``, the ready flag and the
response register) are read by the other side as they stand at its edge. The
parameters W and S are constructor arguments, and the generator reads
``FWD_ENTRIES`` and ``SQ_ENTRIES`` from ``stlf_pkg``.

Cycle 0 of each clock is the time before its first rising edge. Core inputs of
cycle i are sampled at the edge that ends it, and the outputs compared in cycle
i are those loaded at the edge that begins it. Both resets are low from time
0, ``core_rst_n`` for 10 core cycles and ``ring_rst_n`` for 3 ring cycles.
Because ``core_rst_n`` is registered at the port, the core outputs are defined
from core cycle 2, and the ring outputs from ring cycle 1. Every synchronizer
holds a defined value before the ring reset ends.

Where the specification leaves a choice, the model takes the reading below.
All readings are kept in one class of the model. The model notes the cycles in
which one of the first two readings decides an output, and the generator
lists them for each run. ``core_reset`` reaches the second in five cycles and
``random`` in one. ``random`` reaches the first in two cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Open point
     - Reading
   * - Tag in the record of writes for a write that clears a way
     - The request's tag, so that rule 1 also matches a cleared way
   * - Fall of the synchronized ready flag
     - The second synchronizer stage reads low at this edge and read high at
       the previous one
   * - Held kind, address and data after a ring reset
     - Kept. With these clock periods the core side always serves a request
       before the next ring edge, so this cannot be observed
   * - ``req`` synchronizer of the core side during a core reset
     - Keeps running. The 256-cycle sweep hides the difference

Environment
-----------

The generator runs the model in step with its own LSQ and ring. The LSQ
allocates stores with contiguous masks and random data (the bytes above the
store's size are random too), sends their data on either store pipe after a
chosen delay and in a chosen order, retires them in order and presents
``st_head`` in every cycle. A flush rolls the tail back to the flushed index
and cancels the match vector of every load in flight whose tail is beyond it.
Each load reads one doubleword, and its match vector is computed three cycles
later from the stores then in the queue: every older store within W of the
load's tail that writes the doubleword sets its bytes in its slot, and bytes
written only beyond the window set ``mvp_far``. At most S stores are live.

Load programs repeat a body of 8 cycles. A load that always reads the store
at the same distance has a fixed pattern and is learned, and a load with a new
PC in every pass misses and asks for an allocation. The runs teach the fixed
loads before the other traffic starts. A load gains one step of confidence at
each training write of its entry, also when it recurs while its first request
is still queued, so a few passes of the body are enough.

The ring side is a sender that waits for the response of each access, sends
a request again two ring cycles after it came back with retry set, and gives
up after a time-out when the access was discarded. It also sends flits for
other nodes and responses addressed to this node.

Deliberate protocol errors (match vectors with another ID or with no load, and
match vectors for loads presented during a core reset) are the only breaches
of the interface in the stimulus.

Vector files
------------

Each run has three files, written as one hexadecimal word per line after
comment lines that name the generator and the command that makes them.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - File
     - Word
     - Content
   * - ``NAME.meta.hex``
     - 32 bits
     - Cycle counts, clock periods, ``ring_node_id``, W, S, word widths and
       the figures word: bit 0 marks the workload figures, bit 1 the pipe-off
       figures, and bit 2 names the pipe that is off
   * - ``NAME.core.hex``
     - 768 bits
     - One word per core cycle: the core inputs, the LSQ tail, the expected
       ``fwd*`` and ``rv*`` outputs, and the check and window flags
   * - ``NAME.ring.hex``
     - 100 bits
     - One word per ring cycle: ``ring_rst_n``, the input flit and the expected
       output flit

A match vector is stored as up to eight pairs of a slot and a byte mask, which
the testbench expands to 8W bits. Leading zeros are not written. The twelve
runs take 5.5 MB.

Testbench
---------

``stlf_tb`` reads the run named by ``+test=NAME``, checks that the vectors fit
the package's W and S and that ``+period_ns`` is the period they were made
for, and starts both clocks. It drives the inputs of each clock a quarter
period after the rising edge and compares the outputs of that domain at three
quarters, in every cycle that the core word or ring word flags (from core
cycle 2 and ring cycle 1). ``scan_en`` and ``scan_in`` are held at 0 and
``scan_out`` is not compared. Each mismatch prints the cycle, port, expected
and seen value, and the run stops after 20 mismatches. The last line is
``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends the run after the
vectors' duration plus 1 us.

The testbench also checks its own stimulus: store masks are contiguous and not
0, no store data is presented for a flushed store after the flush cycle, and
every ring reset lasts at least three ring cycles. For the second check the
core word carries the LSQ tail, from which the testbench knows which indices a
flush removes and when they are allocated again. A breach fails the run through
an assertion.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Run
     - Core cycles
     - Content
   * - ``workload``
     - 3,265
     - Two loads in every cycle, one store allocated per cycle, learned loads
       at distances 1 to W with one, two and partial-mask sources, a far load
       and new-PC misses that keep the training queue full, so a training
       write takes place every 8 cycles. Prints the figures below.
   * - ``flush``
     - 2,393
     - Flush and store data in one cycle (either pipe), in consecutive cycles,
       and data for a reallocated index after a flush; two stores for one
       slot whose younger one is flushed, also in every slot with the younger
       one on each pipe and loads naming either store; a slot-mate flushed
       without data and its index allocated again; head scrub timing; a full
       queue retired in one cycle; the wrap bit of a slot's index; mixed
       traffic with random flushes.
   * - ``store_order``
     - 2,765
     - Older store data after younger data for the same slot, 1 to 4 cycles
       later and in the same cycle on either pipe, with full and partial
       masks; the younger store replacing the older one; one index on both
       pipes in one cycle; a pair of stores W apart in every slot, in one
       cycle and two cycles apart, with the younger one on each pipe; in
       every slot and for both wrap values, an older store with the younger
       one's wrap bit and an index below W whose data comes 1 to 3 cycles
       after the younger one's on either pipe, with loads naming each store;
       mixed traffic with data out of order.
   * - ``training``
     - 6,561
     - Confidence climbing to a forward threshold of 3; distance 2 retrained
       to 1 and distance 3 at offset 4 retrained to 1 at offset 0; one PC
       looping on both pipes and missing, then three more tags in its set;
       victim choice with confidences 3, 0, 2, 1 and protect 2, protect 0;
       a far byte clearing the hit way and the next allocation taking it;
       five misses to one set before any write; a hit dropped because its way
       was allocated after its lookup; training disabled; a full, overflowing
       queue. Loads of every size at every offset: an 8-byte load at 0x1004
       over a 4-byte store at 0x1008, with and without a learned entry; a
       2-byte load under four 2-byte stores; a learned load whose other
       bytes gain writers; a far store to an unread byte; a byte load inside
       a 4-byte store; ``mvp_bytes`` = 0; every size 1 to 8 at every offset
       over four writers of one doubleword and a store in the next.
   * - ``ring_regs``
     - 8,035
     - Error responses during the sweep; every address read and the
       writable ones written with bits outside their fields; enables and
       thresholds changed under traffic; every counter cleared under traffic
       and read back; 80 ring cycles with a flit in every cycle while reads
       and a write are answered; requests retried while an access is open; responses of both kinds addressed to
       this node; a request that arrives with retry set. Then, from its
       own seed, the ring resets: alone in mid-traffic with a request in the
       first ring cycle after it; during the core side's half of a write and
       while a response waits; after the core side served a read, with
       requests in the first ring cycle after it; a ring reset in the cycle
       after a response left under a flit in every cycle, which discards the
       waiting flit; a long reset under traffic.
   * - ``core_reset``
     - 7,063
     - Core reset alone in mid-traffic, with loads, store data, a match vector
       and a ring request in the first cycle after it; core reset during an
       open ring read, before and after the core side served it; ring
       accesses during a long core reset and during the sweep; a one-cycle
       reset after a load, with match vectors on both sides; a store written
       before a reset not forwarded after it; core reset 0 to 40 core cycles
       after a ring read is taken, with a flit in every ring cycle; a PC that
       misses twice beside a learned way (training rule 1).
   * - ``random``
     - 13,240
     - Three parts, each from its own seed. The first has dense load programs:
       four tags in each of four sets, sources in every way, on both pipes in
       turn, doublewords written by up to three stores, and an odd number of
       stores per pass so that every slot is predicted. Calm passes alternate
       with disturbed ones (data delays and order, late data, flushes, load
       tails behind the queue tail, protocol errors, random enables and
       thresholds), and a new program is learned after each disturbance. The
       second has a random load program with new-PC misses that keep the
       training queue busy, the same disturbances, and core and ring resets at
       random points. The third is as the first with another seed, with a
       core or ring reset after every disturbance.
   * - ``pipe_off``
     - 6,922
     - A full store and a learned load on both pipes in every cycle, at a
       forward threshold of 0. Each pipe turned off and on under traffic,
       both pipes off, both bits swapped in one write, and the bits with
       ``predict`` or ``train`` off. After every write CONTROL is read back,
       and on both pipes the load of two cycles before the access cycle must
       use the old bits and the load of the cycle before it, the first whose
       L2 cycle starts after the write, the new ones. A core reset in
       mid-traffic with both bits set, after which CONTROL reads 3 and both
       pipes forward again. Two figure windows, described below.
   * - ``core_wait``
     - 6,078
     - ``ring_clk`` at 200 ns. A request while the synchronized ready flag is
       low and no access is open, answered with an error response. Twice, a
       CONTROL write taken at the first ring edge after the ready flag falls
       for a core reset of 8 and of 40 cycles: the request outlasts the reset
       and the sweep, the core side waits 81 and 49 cycles with ``req`` high
       and the core ready, the ring side abandons the access with an error
       response, and CONTROL still reads 3.
   * - ``learn_hot``
     - 4,335
     - One load alone, 120 times every 1, 2 (the pipes alternating), 3, 5, 6
       and 12 cycles, each time with its own 4-byte store at distance 1
       allocated two cycles before the load and its data in the cycle before.
       Then a load learned at 12 cycles runs every 2 cycles, with the store
       data of three occurrences in a row after the load's buffer read.
       Prints the loads kept.
   * - ``hot_replay``
     - 14,209
     - A load that replays in every cycle, because its store's data comes
       three cycles after it, beside a load of the other pipe with its data
       in time: every 12 cycles with the hot load on pipe 0, and every 8, 12,
       24 and 48 cycles at two or three phases with the hot load on pipe 1.
       Prints the loads kept and the requests dropped.
   * - ``dead_set``
     - 7,035
     - Four loads of one set raised to confidence 3, two of them by replays
       with late data, which then stop. A new load of that set runs 60
       times. The same with an allocation in an empty set between the new
       load's second and third attempts, and with a request of the load that
       has just taken a way, looked up before that write, ahead of a second
       new load. Last, four loads at confidence 3 that keep running beside a
       fifth of their set. Prints the loads kept and ``ALLOC_DROPPED``.

The random runs issue loads of random size and offset, some of them across a
doubleword, and protocol-error match vectors with random ``mvp_bytes``.

``ring_regs`` writes CONTROL with 0xFFFFFC and 0xFFFFF3, so that every bit
outside the fields is set and the traffic behind the second write has both
pipes on.

``pipe_off`` sets a forward threshold of 0, so that its checks of the first
load after each write see a forwarding entry from its first training write.

Each training run checks the rule of *Interface and behaviour* (section
Training, Learning) in the generator: every occurrence whose store data is in
time, whose lookup follows the second training write of its entry and is not
blocked must keep its forwarded data, and ``dead_set`` also checks that each
new load takes a way after exactly three dropped allocations. The last part of
``dead_set`` has no such check, since its loads compete for a way. The loads
kept, from the generator's output:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Kept
   * - ``learn_hot``
     - Every 1, 2, 3, 5, 6 and 12 cycles
     - 104, 111, 115, 117, 116 and 118 of 120
   * - ``learn_hot``
     - Learned at 12, then every 2 with three late
     - 115 of 120
   * - ``hot_replay``
     - Hot load on pipe 0, the other every 12 cycles
     - 121 of 125, ``TRAIN_DROPPED`` +0
   * - ``hot_replay``
     - Hot load on pipe 1, the other every 8, 12, 24 and 48 cycles
     - 55 to 59 of 60 or 61 at every period and phase
   * - ``dead_set``
     - New load in a set of four ways at confidence 3
     - 55 of 60, ``ALLOC_DROPPED`` +3
   * - ``dead_set``
     - Four running loads at confidence 3 and a fifth, 30 times each
     - 4, 30, 30, 30 and 0 of 30, ``ALLOC_DROPPED`` +3

In the other parts, the occurrences not kept are the first of each load, which
miss or hit below the forward threshold, those with late data, and those whose
lookup a training write blocked. In the last part the fifth load takes way 0
from the first running load after three dropped allocations, and from then on
the two evict each other, because each finds the other's new entry below
``THRESHOLD.protect`` (*Design review*, T4).

At the ring period of the port table the ring side sees the ready flag fall
within three ring cycles and drops every open request long before the sweep
ends, so the core side's wait for ``req`` to fall after a reset (R3 in *Design
review*) cannot be reached. ``core_wait`` therefore runs the ring clock 20
times slower. An open request then lasts two ring periods (400 ns) after the
flag falls, longer than a short reset and the sweep (about 310 ns), while the
flag stays low for longer than one ring period, so the ring side still sees
it fall. Its ring edges are at 100 ns + k x 200 ns, still 4 modulo 8 ps away
from every ``core_clk`` edge, so no two rising edges are closer than 4 ps. Its
first request makes the planted fault of R3 fail on a mismatch of its own,
because the design answers it with an error response through the not-ready
path, which R13's fault leaves alone.

The generator checks the ring traffic of every run and stops on a breach:
every flit for another node leaves once, unchanged and in order, within two
ring cycles, every request for this node is answered once within five ring
cycles, and ``ring_out_flit`` is 0 when ``ring_out_valid`` is 0. It reads the
model's expected outputs, so the RTL meets the same checks through the
testbench's cycle-by-cycle comparison.

All twelve runs together are 81,901 core cycles and take about 3 s in
Verilator at RTL.

Of the mutants drawn by the sign-off check, the vectors leave one alive, and it
is not equivalent. With ``!next_first_younger`` stuck at 1 in the pipe 0 write
decode of slot 24 (``u_fwd_buf.next_write``), a store on pipe 0 is dropped
whenever pipe 1 presents an older store for the same slot in the same cycle.
``store_order`` puts the younger store of its one-cycle pairs on pipe 0 only in
the odd slots, and no other run reaches the case in slot 24 (*Design review*,
F2).

Workload figures
----------------

The loads are first paused. ``LOADS`` and ``BLOCKED`` are cleared by ring
writes, and the generator waits until the training queue and every pipeline
stage are empty. The window then starts at cycle t0, the first cycle of a
pass of the load program, in which a new-PC load is issued. Loads are issued
in both pipes in every cycle from t0 to t0 + 2047 (256 periods of 8 cycles),
and then stop. The first request reaches the queue at the end of cycle t0 + 6,
so training writes take place in cycles t0 + 7 + 8i. Exactly 256 of them fall
in the lookup cycles t0 + 1 to t0 + 2048 of the window's loads, and they block
512 of the 4,096 lookups.

After the loads have drained, ``LOADS`` and ``BLOCKED`` are read through the
ring. The testbench takes both values from the response flits that the block
sends and prints ``FIGURE lookup_pct`` as 100 x (LOADS - BLOCKED) / LOADS. It
counts ``fwd0_valid`` and ``fwd1_valid`` in cycles t0 + 4 to t0 + 2051, which
the core words flag, and prints ``FIGURE loads_per_cycle`` as that count over
2,048. The expected values are 87.5 and 2.0. Every run also prints
``FIGURE cycles`` with its core cycle count.

Pipe-off figures
----------------

``pipe_off`` measures two windows in the same traffic, each set up as the
workload's: loads paused, CONTROL written, ``LOADS`` and ``BLOCKED`` cleared,
the pipeline and training queue empty, then loads on both pipes in every
cycle of whole 8-cycle passes. The generator measures the first window, 1,024
cycles with both pipes on, from the model. The second, 2,048 cycles with pipe
0 off, is flagged in the core words, and the testbench prints
``FIGURE off_lookup_pct`` from ``LOADS`` and ``BLOCKED`` read through the ring
after the window, and ``FIGURE off_other_loads_per_cycle`` and
``FIGURE off_other_forwarded_per_cycle`` from the count of ``fwd1_valid``, and
of ``fwd1_valid`` with ``fwd1_bytes`` not 0, over 2,048 cycles.

.. list-table::
   :header-rows: 1

   * - Window
     - Lookups not blocked
     - Pipe 1 loads per cycle
     - Pipe 1 forwarded loads per cycle
   * - Both pipes on
     - 100.0%
     - 1.000
     - 1.000
   * - Pipe 0 off
     - 98.828%
     - 1.000
     - 0.988

With pipe 0 off every one of its loads replays. Each replay of a learned load
raises its entry by one step, and once the entry is at confidence 3 it makes
no request. The 1.172% of lookups that are blocked (48 of 4,096, both pipes'
loads in 24 write cycles) are the only predictions that pipe 1 loses.

Directed runs
-------------

The sign-off testbench has its twelve runs, and its generator and vector files
are fixed. Further runs are written with the generator's environment by
``tests/directed/gen_directed.py``, which writes their vectors from the model
into ``build/directed/tb/vectors``. The same testbench plays them from
``build/directed``, since it reads ``tb/vectors`` in its working folder.
``make test`` runs them after the sign-off checks. The sign-off bench, coverage
and mutant checks do not run them.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - What it does
   * - ``alloc_count``
     - 2,743
     - Three parts, each of which first sets four ways of one set to
       confidence 3 and then drops a new load of that set until the
       allocation count is three. Then one allocation elsewhere finds a
       victim, or finds no way at all, and the new load must take a way at
       its next attempt and run 12 times. In the first part the allocation
       evicts a way below ``THRESHOLD.protect`` from a full set whose four
       ways are at confidence 0. In the second, with ``THRESHOLD`` at 0x1
       (protect 0), it takes an empty way. In the third, five new loads of an
       empty set issue in five cycles, so the fifth request finds all four
       ways written since its lookup and is dropped.

Each part ends with the new load kept 10 of 12 times and ``ALLOC_DROPPED`` +0,
and the generator stops if the count is not three before and after the
allocation, or if any of the new load's twelve attempts is dropped. In copies
of the RTL, ``overridden`` in ``stlf_train`` was changed four ways: without
its term for no empty way, for no way below the threshold or for a victim
found, and with the planted fault below. Each copy failed ``alloc_count`` and passed all twelve sign-off runs.
The fourth term, the count at three, is implied by the others, since without
the override an allocation with no empty way and no way below the threshold
finds no victim.

Planted faults
--------------

Each file in ``tests/faults`` plants one fault of a review finding or of the
``pipe_off`` function. The sign-off fault check applies it to a copy of the
project and expects the run named below to fail.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - File
     - Fault
     - Fails
   * - ``r1_flush_misses_captured_data.patch``
     - R1. A flush keeps the store data captured in its own cycle
     - ``flush``
   * - ``r2_macro_model_ors_writes.patch``
     - R2. The macro's model ORs a write into the old word
     - ``training``
   * - ``r3_ring_side_ignores_core_ready.patch``
     - R3. The ring side does not see the core-ready flag
     - ``core_wait``
   * - ``r4_no_age_guard.patch``
     - R4. Neither store pipe has the age guard
     - ``store_order``
   * - ``r11_crossing_without_far.patch``
     - R11. The generator's LSQ presents a crossing load without every
       ``mvp_far`` bit set
     - ``make vectors``, which stops on stale lanes
   * - ``r12_every_byte_read.patch``
     - R12. The verdict checks all eight bytes
     - ``training``
   * - ``r13_abandon_unanswered.patch``
     - R13. A request open when the core-ready flag falls gets no error
       response
     - ``core_reset``
   * - ``r14_flit_behind_response_lost.patch``
     - R14. The waiting register is not kept while flits arrive
     - ``ring_regs``
   * - ``pipe_off_bit_ignored.patch``
     - Pipe 1 ignores CONTROL bit 3
     - ``pipe_off``
   * - ``pipe_off_gates_other_pipe.patch``
     - Each ``pipe_off`` bit turns off the other pipe
     - ``pipe_off``
   * - ``t1_rule1_writes_confidence_zero.patch``
     - T1. Rule 1 writes confidence 0 whatever the recorded entry
     - ``learn_hot``
   * - ``t2_duplicate_requests_queued.patch``
     - T2. The queue takes any number of requests for one set and tag
     - ``hot_replay``
   * - ``t3_no_allocation_count.patch``
     - T3. Protection never gives way to the allocation count
     - ``dead_set``
   * - ``t3_override_ends_on_any_victim.patch``
     - T3. The allocation count returns to zero at an allocation that finds
       its victim below ``THRESHOLD.protect`` once the count is three
     - ``make directed``, run ``alloc_count``

Running
-------

``make vectors`` regenerates ``tb/vectors`` from the model, which takes about
5 s. ``make sim`` builds the testbench in ``build/bench`` with Verilator and
runs every run, or only ``TEST=NAME``, with ``+period_ns=1.176``. Each run's
log is ``build/bench/NAME.log``. The sign-off configuration runs the same
twelve runs. ``make directed`` regenerates the directed runs' vectors and plays
them, with logs in ``build/directed``.
