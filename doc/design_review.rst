Design review
=============

The first version of the design was read against the block's requirements, and
every finding below was shown with a concrete failing case. R1 to R10 come
from the first reading and R11 to R14 from a second one, made after the RTL
freeze. All fourteen are fixed in the current design. The last column names the test or run that covers each
fix. The message and pipeline models are described in *Protocol models*, and
the testbench runs in *Verification*.

Each high finding that a change to the RTL, the macro model or the vector
generator can bring back has a planted fault in ``tests/faults``, named in the
last column. The sign-off fault check applies it to a copy of the project and
expects the check that the sign-off configuration names for it to fail.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A flush of index 20 and wrong-path store data for index 22 arrive in
       one cycle, or in consecutive cycles. The flush finds nothing to clear,
       the write lands, index 22 is reallocated, and a load with tail 23 and
       distance 1 forwards the wrong-path data. The match vector names slot
       22, so the verdict is no replay.
     - The flush drops every store presented in its own cycle at or after
       its index. Since release 1.2 the drop is decoded from the flush and
       store pins in S0, a cycle ahead of the write (F4). The LSQ sends no
       data for a flushed store after the flush cycle.
     - ``messages_store.m``. Bench run ``flush`` (flush and data in one
       cycle and in consecutive cycles). The testbench's assertion of the LSQ
       rule on its own stimulus. Planted fault
       ``r1_flush_misses_captured_data``.
   * - R2
     - high
     - The kit's model of ``fakeram_256x64`` ORs a write into the old word. A
       distance of 2 retrained to 1 reads back 3, a replaced tag is ORed with
       the old one, and the initialization sweep cannot clear an unknown
       word, so RTL and netlist runs differ from the reference model.
     - The project's own model of the macro overwrites. It is named as the
       macro's model in the sign-off configuration and used in every
       simulation. ``ce_in`` is asserted only for a lookup or a write.
     - Bench run ``training`` (distance 2 retrained to 1). The four-state
       Icarus run (``make xcheck``) for the initialization sweep. Planted
       fault ``r2_macro_model_ors_writes``.
   * - R3
     - high
     - A ring read is half-way through the handshake when a core reset is
       asserted. After the reset the core side serves the still-high request
       again and loads the response register while the ring side captures
       it, so the flit mixes old and new bits. A flit that arrives during the
       core reset is never answered.
     - A synchronized core-ready flag. While it is low the ring side answers
       with an error response, and when it falls an open request gets an
       error response of its own (R13).
       After a core reset the core side waits to see the request low. The
       response register is not reset. A request that meets an open access is
       passed on with its retry bit set.
     - Bench runs ``core_reset`` and ``ring_regs``, which fail with the planted
       fault ``r3_ring_side_ignores_core_ready``. The sign-off crossing check
       (run ``pass_2_signoff``). Bench run ``core_wait`` reaches the core
       side's wait for the request to fall after a reset (E3) and also fails
       with the planted fault.
   * - R4
     - high
     - The data of store 13 arrives four cycles after that of store 45, which
       uses the same slot and is 32 younger, and overwrites it, so every load
       that needs store 45 replays. With an age guard alone, a slot whose
       slot-mates were all flushed without data keeps a retired store, which
       later matches a new store with the same index.
     - An age guard on every write, so the younger store is kept. The
       ``st_head`` input scrubs every slot older than the queue head in every
       cycle.
     - Bench runs ``store_order`` and ``flush`` (slot-mates flushed
       without data, then the index reused; a full queue retired in one
       cycle). ``messages_store.m``, which also found the head jump of S.
       Planted fault ``r4_no_age_guard`` (the age guard only), which
       ``store_order`` and ``random`` catch and ``flush`` does not.
   * - R5
     - medium
     - A hot load in a loop misses on pipe 0 six cycles running. All six
       requests are queued before the first write lands, and a second
       allocation puts the same tag into another way, so the set hits in two
       ways.
     - A record of the last four writes (set, tag, way). An allocation that
       matches a newer write becomes an update of that way, and the victim
       skips ways written since the lookup. On a double hit the lowest way
       wins.
     - ``pipeline.m``. Bench run ``training`` (one PC looping on both
       pipes and missing).
   * - R6
     - medium
     - A core reset of one cycle just after a load is accepted. No forwarded
       data appears, and the match vector at t+3 finds no tracked load, so no
       verdict is ever given and the load can hang.
     - Every accepted match vector gets exactly one verdict, which is replay
       and a protocol error when no load is tracked. A core reset cancels
       every load in flight. The reset values of CONTROL and THRESHOLD are
       specified.
     - Bench run ``core_reset`` (a one-cycle reset after a load, match
       vectors on both sides). ``messages_load.m``.
   * - R7
     - medium
     - With the store queue tied to 2W, a window of 24 or 48 resizes the
       LSQ's queue and five of its ports. With the queue kept at 64 and
       W = 48, indices 0 and 48 share slot 0 inside the window, and the older
       store's data is forwarded without replay.
     - ``SQ_ENTRIES`` is the LSQ's own parameter (64) and W must divide it,
       checked at elaboration. A W other than 32 pairs with the smallest
       multiple of W of at least 64 and is recorded as an interface change.
     - Elaboration check in ``milarite_stlf``. Every bench run at W = 32,
       S = 64.
   * - R8
     - high
     - The macro row with 15 um channels is 193.8 um long. At the estimated
       cell area of about 5,000 um² the 54% core is 198.5 um wide, which
       leaves 4.7 um for the south pins. Channel rows shorter than 14 um get
       no taps.
     - Channels of 10 um that are routing only, a row of 173.8 um, a centre
       gap of at least 16 um and ends of at least 5 um, so the core is at
       least 200 um wide. The cell-area estimate was corrected.
     - ``make floorplan-check`` in CI (core 213.84 um wide in run
       ``trial_2``). Tap check of ``signoff run --early`` in CI. No planted
       fault, because the hazard lies in the outline that the floorplan
       generator fixes, not in the RTL, and the check reads a globally placed
       database.
   * - R9
     - high
     - L3 with tail minus distance, the slot decode, the select fanout, the
       32:1 read, the checks and the merge summed to about 967 ps at SS
       against the 700 ps budgeted for it. The store write taken straight
       from the 470 ps input needed about 1,070 ps against 706 ps.
     - Tail minus distance and the slot decode move into L2, for each way and
       in parallel with the tag compare. The checks of L3 run beside the
       data. Store data is captured at the west edge and written one cycle
       later.
     - Stage estimates in *Specification*, section Timing budgets. Run
       ``trial_2``: placed WNS +144.8 ps at SS. No planted fault, because
       moving the logic back into L3 keeps every output cycle-exact, so only
       timing on a placed design would show it.
   * - R10
     - medium
     - The LSQ group has 16W + 66 pins, 834 at W = 48. That is more than one
       layer can hold on the 66 um of east edge that the macro row left free.
     - The macro row is kept off the east edge, and east and west pins use
       both M4 and M6.
     - Pin sides and order in ``make floorplan-check``. Run ``trial_2`` at
       W = 32 (562 LSQ pins, 578 with ``mvp_bytes``).
   * - R11
     - high
     - An 8-byte load at 0x1004 over an older 4-byte store at 0x1008. The
       load gets one match vector, for doubleword 0x1000, which no store
       writes, so nothing mismatches and the load keeps stale cache bytes
       for 0x1008 to 0x100B without replay.
     - The LSQ presents a load that crosses an 8-byte boundary with every
       ``mvp_far`` bit set. Its verdict is replay, and training treats it as
       unpredictable.
     - Bench run ``training`` (the case itself, and every size at every
       offset). ``verdict.m``. Planted fault ``r11_crossing_without_far``
       in the generator's LSQ, because the block cannot see a crossing. The
       generator's check of stale bytes stops it while the training run is
       written.
   * - R12
     - high
     - Four 2-byte stores fill 0x1000 to 0x1007 and a 2-byte load reads
       0x1000. The vector shows four writers, more than an entry holds, so
       the load replays on every execution although its own bytes were
       right. Clearing the unread bytes instead breaks the rotation check of
       training.
     - New input ``mvp_bytes``, the bytes that the load reads. The verdict,
       the far bits and the training sources count only those bytes, and the
       rotation still comes from the store's whole match column.
     - Bench run ``training`` and the random runs (loads of every size and
       offset). ``verdict.m``. Planted fault ``r12_every_byte_read``.
   * - R13
     - high
     - A ring read is taken off the ring, and the core is reset before the
       response is read. The open request is dropped, and the requester,
       which was not reset, waits for an answer forever.
     - A request open when the core-ready flag falls gets exactly one error
       response, sent under the same output rule as a normal response.
     - Bench run ``core_reset`` (reset at many points after a read is taken,
       with a flit in every ring cycle). The generator's ring check of every
       run. Planted fault ``r13_abandon_unanswered``.
   * - R14
     - high
     - A response is due while upstream sends a flit for another node in
       every ring cycle. There is no back-pressure, so either a flit is lost
       or the response waits without limit, and every later request for the
       node comes back with its retry bit set.
     - The response leaves at the edge after it is loaded. Flits behind it
       wait one ring cycle each in a one-flit register, which empties at the
       first slot with nothing else to send.
     - Bench run ``ring_regs`` (a flit in every ring cycle while reads are
       answered) and the ring check of every run: every passing flit leaves
       once and in order within two ring cycles, and every request is
       answered within five. Planted fault
       ``r14_flit_behind_response_lost``.

ECO 1
-----

ECO 1 (CONTROL bits 3:2, ``pipe_off``; see *Interface and behaviour*, section
Pipe off) was read the same way, against the change as asked for and the
documents, the patched RTL and model of release 1.1 (commit ``b26b322``), the
two new bench runs and the hand patch of the routed netlist. The netlist patch
was evaluated gate by gate against the patched RTL and no fault was found in
it, the RTL, the model or the runs. The findings concern the documents and
the reach of one run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - Eight loads issue on both pipes in the same cycles at THRESHOLD 0xd,
       and the table is trained. Pipe 0 is turned off. Both pipes' requests
       for an entry meet in one cycle, the second rewrites the way at
       confidence 0 (rule 1), and pipe 1 forwards 0.753 loads per cycle in
       the reference model, and 0.8125 after pipe 0 is turned on again, for
       as long as the pipes share the loads. The first text described the
       loss as temporary.
     - Since release 1.4 the queue takes one request for a set and tag, and
       rule 1 raises a way whose pattern was written since the lookup (T1
       and T2), so the replays of a pipe that is off raise the shared ways.
       *Interface and behaviour*, section Pipe off, says so.
     - No bench run shares loads between the pipes. The figures of the
       failing case are release 1.1's reference model's.
   * - E2
     - low
     - The first text quoted forwarding figures for shared loads that no
       file of the project produces, without their THRESHOLD.
     - Those figures were taken out. The figures of the section come from
       bench run ``pipe_off``.
     - Bench run ``pipe_off`` (its FIGURE lines).
   * - E3
     - low
     - R3's core-side wait for the request to fall after a core reset cannot
       be reached with ``ring_clk`` at the specified 100 MHz, because the
       ring side drops an open request long before the initialization sweep
       ends.
     - None in the RTL. Bench run ``core_wait`` reaches it with ``ring_clk``
       at 5 MHz, twice, and R3's planted fault now fails there on its own
       first mismatch.
     - Bench run ``core_wait``. Planted fault
       ``r3_ring_side_ignores_core_ready``, which the sign-off configuration
       expects to fail ``core_wait``.

Release 1.2
-----------

Release 1.2 was read against the requirements, *Specification*, *Interface
and behaviour* and *Verification*: the fold of ECO 1 into the sources (commit
``032a31b``), the counter events registered ahead of the counters
(``75d5eef``) and the slot clock gates with an enable from a register
(``8c3b62c``). The RTL and model of ``032a31b`` are identical, file by file,
to release 1.1's sources with ECO 1's patch applied. At ``8c3b62c`` the twelve
bench runs, the four-state run and the sign-off coverage check pass, and the
sign-off mutant check passes with one survivor (F2). The RTL of ``8c3b62c``
was also run in lockstep with that of ``032a31b`` on random traffic (three
seeds of 1,000,000 core cycles with the counters preset near their wrap, and
200,000 cycles with a counter preset at its wrap in each read's access
cycle). No difference appeared at the ports, in the slot contents or in any
counter, taken as its register plus its pending event. Three directed runs
written with the generator's environment pass on both RTLs against the
reference model. They cover counter reads and clearing writes with the event
from three cycles before the access cycle to one after it, the buffer cases
named below, and a pair of stores for one slot in every slot with the younger
on each pipe. The lockstep and directed benches are not part of the
testbench.

The RTL is right in these cases, each reached by the bench runs named: a
counter read in the cycle after its event is registered returns the event
(``ring_regs`` and the random runs), a clearing write drops the event
registered in the cycle before it and the event of its own cycle
(``ring_regs`` and ``random``), a flush in the cycle before,
with or after store data for the same slot (``flush``), two stores for one
slot in one cycle and a store for a slot whose write of the cycle before is
still pending (``store_order``), the head passing a store in the cycle after
its data (``random``, and in the data cycle itself only the
directed run), a core reset in force while a slot write is pending
(``core_reset``), and CONTROL bits 3:2 written while loads are in flight
(``pipe_off``). With ``scan_en`` raised for single cycles outside shift, both
RTLs reload the slot registers and then differ at the ports, which the
interface allows, since ``scan_en`` is 0 in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - medium
     - The estimate of the path from the ``st*`` pins to ``slot_write``
       (565 ps, 593 ps with derate) counts no fanout, although each bit of
       ``st_flush_sqidx`` and ``st_head`` now drives 32 scrub compares and
       two drop compares, and each bit of ``stp_sqidx`` 32 slot decodes,
       spread over the buffer. With the two fanout levels and 50 um that
       release 1.1's S1 estimate counted for its write enables, the path
       is 565 + 90 + 75 = 730 ps, 767 ps with derate, against the 671 ps
       that the 470 ps input delay leaves.
     - The fanout is counted in *Specification*, section Port budgets
       (730 ps, 767 ps with derate). The routed paths meet: from
       ``st1_sqidx[1]`` to ``slot_write[8]`` +52.4 ps at SS in run
       ``pass_8``, and none of them among the five worst in ``pass_9``
       (worst +51.9 ps elsewhere). No RTL change.
     - Runs ``pass_8`` and ``pass_9``, ``make worst-paths``.
   * - F2
     - medium
     - Older store 0x38 on pipe 1 and younger store 0x58 on pipe 0, both
       for slot 24, in cycle s, with a load on pipe 0 in cycle s whose tail
       0x59 names 0x58 at distance 1. The RTL writes 0x58 and
       ``fwd0_bytes`` is 0xff in s+4. The sign-off mutant check draws
       ``!next_first_younger`` stuck at 1 in slot 24's ``next_write[0]``,
       which drops 0x58 as well, so ``fwd0_bytes`` is 0 and the load
       replays in s+6, and every bench run still passes. ``store_order``
       puts the younger store of its one-cycle pairs on pipe 0 only in the
       odd slots, so over the twelve runs a younger store written from
       pipe 0 is reached in 19 slots and one written from pipe 1 in 22.
     - Open. ``store_order`` needs every slot with the younger store on
       each pipe, and a load that names it. The test was not added in
       release 1.2, whose testbench was locked, nor in release 1.4, whose
       testbench changes are the training runs. The RTL is right.
     - No bench run. The directed run of every slot with the younger store
       on each pipe passes on ``032a31b`` and ``8c3b62c`` and fails with the
       mutant in slot 24.
   * - F3
     - low
     - A read of a counter whose register holds 0xFFFFFE or 0xFFFFFF while
       one or two events are pending. The response is the sum in 24 bits
       (0x000001 for 0xFFFFFF and two loads), as release 1.1 answers from
       its register. No bench run reaches a wrap, because every counter
       starts at 0 after a core reset or a clearing write, and ``LOADS``
       needs about 8.4 million cycles of two loads to wrap, against 7,063 in
       the longest run.
     - None in the RTL. A bench run cannot reach the wrap within the
       bench's time limit, so it stays with the lockstep comparison.
     - No bench run. The lockstep comparison with ``032a31b`` with the
       counters preset in both RTLs, in which 150 reads carried a pending
       event past 0xFFFFFF with equal responses.
   * - F4
     - low
     - R1's fix said that the flush is captured with the store data of its
       cycle. Since ``8c3b62c`` the flush and head are not captured. The
       write decode reads the flush, head and store pins in S0, and the drop
       reaches the write through ``slot_write``.
     - R1's text corrected.
     - Bench run ``flush``. Planted fault
       ``r1_flush_misses_captured_data``, moved to the new decode, which
       fails ``flush`` at ``8c3b62c``.
   * - F5
     - low
     - *Verification* said that the vectors leave one mutant alive and that
       it is equivalent (bit 1 of slot 19's index register). The draw at
       ``8c3b62c`` leaves F2's, which is not.
     - *Verification*, section Runs, corrected.
     - Sign-off mutant check at ``8c3b62c``.

Release 1.3
-----------

Release 1.3 adds the 1 GHz speed grade to the same layout. It changes no RTL,
model, testbench or vector file: ``git diff 9a3c793 -- rtl model tb
design.json`` is empty at its commit, and its synthesized netlist equals
release 1.2's but for the source paths in its attributes (53,599 cells). So
there was no changed pipeline to read, and no review of the RTL was made for
this release. What changed are the constraints, which compute the core port
budgets and the crossing bound from the period (*Specification*, section
Timing budgets), the flow, which implements and recovers leakage at 1 GHz, and
the second sign-off configuration; both configurations' verdicts judge them.
Finding F2's survivor stays open, since the testbench stays locked.

Release 1.4
-----------

Release 1.4 changes the training rules (*Interface and behaviour*, section
Training). T1 to T3 were shown at the ports of release 1.3's RTL (``0d9c391``)
with CONTROL 0x3 and THRESHOLD 0xd after the sweep, and are the reason for
the change. The mended rules were then read against the requirements, the
interface chapter and the RTL and model of commit ``7ef1ce3``, by working the
cases below through the queue, the record of writes, rules 1 to 3 and the
allocation count. The figures that the interface chapter states were counted
again on the changed rules: the lookup, forwarding and verdict stages are
unchanged (four cycles from load to data, three from match vector to verdict,
two loads a cycle), and the write spacing of eight cycles, which keeps 7 of 8
lookups unblocked, and the 40 cycles from lookup to write, which size the
record at four writes, hold because the queue keeps its four entries and its
write rule. The entry keeps its 64 bits. T4 to T6 come from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - One load every 1, 2, 3 or 5 cycles, each time with its own 4-byte
       store at distance 1 whose data comes in time. Every request finds
       the write of its own tag since its lookup, rule 1 writes confidence
       0 each time, and all 120 verdicts are replay. A load learned at 12
       cycles and then run every 2 cycles with three late stores in a row
       is never forwarded again.
     - Rule 1 writes min(c' + 1, 3) when the newest write of the tag left
       a valid entry with the request's pattern A and confidence c'. The
       record of writes keeps the written entry.
     - Bench run ``learn_hot`` (104 to 118 of 120 kept, 115 of 120 after
       the late stores), which fails on ``0d9c391``.
   * - T2
     - high
     - Load H replays in every cycle with one pattern, because its store
       data comes after its buffer read, beside load C of the other pipe
       every 12 cycles. H's requests fill the queue and each entry that
       frees, every write rewrites H's way at confidence 3, C is kept 0 of
       125 times, and ``TRAIN_DROPPED`` rises by 1,184 in 1,500 cycles.
       With the pipes swapped C is kept 0 of 60 at every period and phase
       tried.
     - The queue holds one request for a set and tag, and a later request
       for the same entry, or pipe 1's for the entry of pipe 0's request in
       the same cycle, is not enqueued. A hit whose pattern is right at
       confidence 3 makes no request.
     - Bench run ``hot_replay`` (121 of 125, ``TRAIN_DROPPED`` +0, and 55 to
       59 of 60 or 61 with the pipes swapped), which fails on ``0d9c391``.
   * - T3
     - medium
     - Four loads of one set reach confidence 3 and stop. A new load of
       that set runs 60 times, every allocation is dropped
       (``ALLOC_DROPPED`` +60), and it is never forwarded until a core
       reset, at every setting of ``THRESHOLD.protect``.
     - The allocation count: once three allocations have found no victim
       since the last override, the next that finds none takes the eligible
       way with the lowest confidence.
     - Bench run ``dead_set`` (55 of 60 kept, ``ALLOC_DROPPED`` +3), which
       fails on ``0d9c391``. Its second and third parts check that an
       allocation elsewhere and a rule 1 request leave the count alone.
       Directed run ``alloc_count`` checks that a count of three stays at
       three through an allocation that finds its victim or finds no way.
   * - T4
     - medium
     - Four loads of one set at confidence 3 keep running every 110 cycles
       beside a fifth load of that set. After three dropped allocations the
       fifth takes way 0, and from then on the load of way 0 and the fifth
       evict each other, since each finds the other's new entry below the
       protect threshold. The first load is kept 4 of 30 times and the
       fifth 0 of 30. By rules 3 of release 1.3 the fifth load was never
       allocated and the four kept their ways.
     - None in the RTL. Without a record of use in the entry, a protected
       way of a load that still runs cannot be told from one of a load that
       has stopped, and T3 asks that the second becomes a victim. The cost
       is stated in *Interface and behaviour*, section Training, Learning,
       and listed in the README.
     - Bench run ``dead_set``, last part (4, 30, 30, 30 and 0 of 30 kept).
   * - T5
     - low
     - A load's actual pattern changes from distance 1 to distance 2 while
       its request for distance 1 is queued. The request for distance 2 is
       not enqueued, the entry is written with distance 1, and the load
       replays once more before its next request writes distance 2.
     - None. The cost is one more replay and write for each change of
       pattern that falls inside the time from lookup to write.
     - No run isolates it. The retraining cases of bench run ``training``
       (distance 2 retrained to 1) pass with the change.
   * - T6
     - low
     - New loads A and B of two protected sets allocate in turn, A first.
       The count reaches 3 at A's second drop, so B's second allocation
       takes a way, and A is allocated only once B no longer allocates. The
       bound of four allocations holds only while the allocations of other
       sets find their victims.
     - None. The bound is stated with that condition in *Interface and
       behaviour*, section Training, Learning.
     - No bench run. Bench run ``dead_set`` has one new load at a time.
