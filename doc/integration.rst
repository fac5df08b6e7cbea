Integration notes
=================

``milarite_stlf`` is placed once in every core, between the two load pipes to
the north, the LSQ to the east, the two store-data pipes to the west and the
ring stop to the south. It is a hardened block with one clock for the core
side and one for the ring side. Its ports and cycle contract are defined in
*Interface and behaviour*, and its sizes in *Specification*. These notes give
what the core top level must provide and what it receives.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's registers. The
external delay is the part of the cycle that the neighbour may use. Each port
is modelled with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load, and every
minimum external delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 14 14 18

   * - Prefix
     - Group
     - Share of the cycle
     - External, 850 MHz
     - External, 1 GHz
     - Neighbour
   * - ``ld*``
     - Load issue, in
     - 45.07%
     - 531 ps
     - 451 ps
     - Load pipes
   * - ``fwd*``
     - Forwarded data, out
     - 50.17%
     - 590 ps
     - 502 ps
     - Load pipes
   * - ``st*``
     - Store data, flush, head, in
     - 39.97%
     - 471 ps
     - 400 ps
     - Store-data pipes and LSQ
   * - ``mv*``
     - Match vector, in
     - 65.06%
     - 766 ps
     - 651 ps
     - LSQ
   * - ``rv*``
     - Replay verdict, out
     - 65.06%
     - 766 ps
     - 651 ps
     - Scheduler
   * - ``ring_*``
     - Ring, ``ring_node_id`` and ``ring_rst_n``, on ``ring_clk``
     -
     - 4 ns
     - 4 ns
     - Ring stop
   * - other
     - ``core_rst_n`` and the scan ports in ``func``, in and out
     - 45.07%, 50.17%
     - 531 ps, 590 ps
     - 451 ps, 502 ps
     - Core top

The block has two speed grades on one layout, with ``core_clk`` at 850 MHz
(1176 ps) or 1 GHz (1000 ps). Each budget is a share of the core cycle, the
share that release 1.2's budget took at 850 MHz, rounded up to the
picosecond, so a core top at either grade gives the neighbour the same part
of its cycle. The LSQ ports leave 410 ps inside the block at 850 MHz and
349 ps at 1 GHz at each end, so only a register stands behind each of them.
The neighbour must not borrow from these figures. In ``shift`` mode every
port has 4 ns of the 10 ns period at both grades.

No port has back-pressure. The block accepts two loads, two stores, one flush
and two match vectors in every cycle.

LSQ obligations
---------------

The LSQ must keep the following rules. The testbench checks each of them on
its own stimulus. A match vector without its load is answered as a protocol
error, but a broken rule of any other kind can forward wrong data without a
replay.

- **Match vector timing.** For a load issued on pipe p in cycle t, the LSQ
  presents the match vector on ``mvp_*`` in cycle t+3, on the same pipe and
  with the same ``mvp_lqid``, or holds ``mvp_valid`` low when the load was
  cancelled. The verdict appears on ``rvp_*`` in cycle t+6. A match vector
  that finds no tracked load, or one with another ID, gets replay and counts
  as a protocol error.
- **Match vector content.** The vector covers all eight bytes of the doubleword
  that holds the load's lowest byte, whatever the load's size. A match bit is
  set only for a store that is older than the load and within W of its tail,
  and ``mvp_far[b]`` only when byte b is written by an older store beyond the
  window and by none inside it, or every bit for a load that crosses its
  doubleword, whose match bits are then free. ``mvp_bytes`` names the bytes
  that the load reads in that doubleword. An LSQ that ties it to 0 gets the
  checks over all eight bytes, so narrow loads then replay for bytes that they
  do not read. The encoding is in *Interface and behaviour*, section
  Verification.
- **Loads across a doubleword.** A load that crosses an 8-byte boundary is
  presented with every ``mvp_far`` bit set. It then always replays and is
  never predicted.
- **Store data.** A store never crosses an aligned doubleword on the store
  ports, so the LSQ splits such stores. The data is right-aligned and the
  mask is non-zero and contiguous. Two stores to one slot may arrive in either
  order.
- **No store data after a flush.** After the cycle in which a flush is
  presented, no store data is sent for any store at or after the flushed
  index until that index is allocated again. Data in the flush cycle itself is
  dropped by the block.
- **Head every cycle.** ``st_head`` is the index of the oldest store still in
  the queue and is valid in every cycle, including cycles without store
  traffic. The block invalidates every slot whose store is not at or after the
  head.
- **Load tail.** ``ldp_sqtail`` is never older than ``st_head``. An LSQ that
  retires in order never lets the head pass the tail of a load in flight.
- **Queue size and window.** ``SQ_ENTRIES`` (S) is the LSQ's queue size and
  ``FWD_ENTRIES`` (W) the block's window. W must divide S, which is checked at
  elaboration, and every live store must be within S positions of the tail.
  At W = 32, S is 64 and a store-queue index is 7 bits.

W is set from the cell count of the first synthesis. At W = 32 the block
synthesized to 50,307 cells (run ``trial_2``), the nearest to the planned
50,000 of the allowed windows, so W stays at 32 and S at 64, and no port
changes for the LSQ. Had W moved off 32, S would become the smallest multiple
of W of at least 64, with the following change for the LSQ:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - W
     - S
     - Index width
     - ``mvp_match`` width
     - LSQ pins, 16W + 66
   * - 24
     - 72
     - 8
     - 192
     - 450
   * - 32
     - 64
     - 7
     - 256
     - 578
   * - 40
     - 80
     - 8
     - 320
     - 706
   * - 48
     - 96
     - 8
     - 384
     - 834

The index width applies to ``ldp_sqtail``, ``stp_sqidx``, ``st_flush_sqidx``
and ``st_head``. Any change from the W = 32 row is an interface change for the
LSQ and is recorded here when it is made.

Clocks and resets
-----------------

``core_clk`` (850 MHz, 1176 ps, or 1 GHz, 1000 ps) enters at the centre of the
north edge and ``ring_clk`` (5 to 100 MHz, see *Interface and behaviour*,
section Core ready) at the centre of the south edge. The two
are asynchronous, and every crossing is inside the block. The block's clock
insertion delay is given by its Liberty view, and the core top balances its own
tree against it. The tree does not depend on the grade. In the sign-off runs of
``pass_15`` the mean arrival of ``core_clk`` at the port registers was 297.1
ps at SS, 212.4 ps at TT and 165.0 ps at FF, and those registers stood near
that mean at SS (port skew 23.0 ps against the 58.8 ps window). ``make
clock-report`` gives a mean of 318.4 ps and a skew of 84.7 ps over all 6,043
flops at SS. ``ring_clk`` arrives at 74.2 ps at SS. The clock-pin slew is at
most 33.7 ps at TT. The tree is built of ``BUFx12``, and each leaf buffer is
then sized down to the smallest of ``BUFx6f``, ``BUFx8`` and ``BUFx10`` that
keeps its sinks' estimated slew at SS within 45 ps.

Both resets are synchronous and active low, and each must be driven in the
domain of its own clock: ``core_rst_n`` from ``core_clk`` with the load issue's
budget and ``ring_rst_n`` from ``ring_clk`` with the ring budget. Either reset
may be asserted alone. A core reset cancels every load and match vector in
flight and starts the initialization sweep of 256 cycles, during which loads
are accepted but get no prediction and ring requests get an error response. A
request that the node has already taken when the core reset arrives gets its
response if the ring side has seen its ``ack`` when the synchronized ready flag
falls, and the error response if it has not. Either way it is answered once, so
a requester that was not reset never waits without an answer. A ring reset
leaves the core side running, and discards a flit that is waiting in the node.
The full behaviour is in *Interface and behaviour*, section Resets.

The ring stop has no back-pressure, and a response is sent at the edge after
its access completes, whatever arrives. Flits for other nodes behind it are
delayed by one ring cycle until a cycle with nothing else to send, so a
passing flit takes one or two ring cycles through the node and the order of
flits is kept. A request is answered within five ring cycles at the clock
periods of this chapter.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - Shift enable and test enable of every clock gate. Held at 0 in
       ``func``
   * - ``scan_in``
     - 17
     - Chains 0 to 15 on ``core_clk``, chain 16 on ``ring_clk``
   * - ``scan_out``
     - 17
     - Chain outputs

Shift runs both clocks at 100 MHz. Every flop inverts, because ASAP7 scan
flops have only an inverting output, so a chain's output is the inverse of its
input when the chain has an odd number of flops.

Chain 16 holds every ``ring_clk`` flop. Chains 0 to 15 share the ``core_clk``
flops, and their lengths differ by at most one flop. The scan ports sit
together at the middle of the south edge, where each chain starts and ends.
The flow stitches the chains twice. The first stitch follows global placement
and takes the ``core_clk`` flops in 16 wedges of equal size around the ports,
each chain out through the west half of its wedge and back through the east
half. It gives the placed database its chains, and its order is written to
``3_3_scan_chains.tsv``.

The second stitch follows the clock tree and comes before hold repair. It
orders the chains by clock leaf, the net that drives a flop's clock pin,
whether or not the leaf is behind a slot clock gate:

- The ``core_clk`` leaves are dealt to chains 0 to 15 in wedges around the
  ports, west to east by the angle of their branch (the leaves whose buffers
  share an input net) and then by their own. A leaf on the border of two
  wedges is split between the two chains.
- Each chain takes its leaves on a short path out from its ``scan_in`` port
  and back to its ``scan_out`` port, with the flops of a leaf one after
  another. A link from one leaf to the next counts 25 um longer for each level
  of the tree between the two leaf buffers and the net that they share.
- No chain ends on the first stage of a synchronizer, and the port buffers of
  the first stitch are kept.

A link between two flops of one leaf shares their whole clock path and needs
no hold cell. Between two leaves the early and late derates act on the clock
paths below the net that the leaves share, so a link across the upper levels
of the tree often needs a hold cell. The weight of 25 um per level keeps such
links rare at the cost of some scan wire. The later stages change a scan link
only by adding buffers in its net, so this order is final, and it is written
to ``4_cts_scan_chains.tsv``. ``make scan-shift`` compares the chains traced
in a database's netlist with the report of its stage, ``3_3_scan_chains.tsv``
up to ``3_place.odb`` and ``4_cts_scan_chains.tsv`` from ``4_cts.odb`` on, and
fails on any difference.

Releases 1.0 and 1.1 were built with the first stitch only. In release 1.0
chains 0 to 15 hold 369 or 370 flops each and chain 16 holds 122 (6,038 in
all). Release 1.1 has the two flops of CONTROL bits 3:2 in chain 8, which
holds 371 flops (6,040 in all). The chains of releases 1.0 and 1.1 are rebuilt
by ``make signoff`` at their commits. Release 1.2 has 5,947 scan flops, since
synthesis drops the low index bits of the slots: chains 0 to 14 hold 364
flops each, chain 15 holds 365 and chain 16 holds 122 (run ``pass_9``), and
release 1.3 keeps those chains. Release 1.4 has 6,165 scan flops, with the
training unit's larger record of writes: chains 0 to 15 hold 377 or 378 flops
and chain 16 holds 122. In ``pass_15`` 917 of its 6,148 links cross clock
leaves, and 96 scan links carry a hold cell.

A change of ``scan_en`` between shift and capture is timed as a multicycle path
of five ``core_clk`` cycles for setup, with its hold check on the edge that
launches the change. The tester therefore changes ``scan_en`` only after a
rising edge of ``core_clk``, within the port's external delay (531 ps at 850
MHz, 451 ps at 1 GHz), and gives neither clock a rising edge in the next four
``core_clk`` cycles, because a flop may see either value on those edges. For a
capture this means:

- Before the first capture edge, ``scan_en`` is low from the fifth
  ``core_clk`` edge before it, so it falls after that edge and is steady
  for five cycles.
- After the last capture edge, ``scan_en`` needs no further hold. It may rise
  in the cycle that follows the edge, and the next shift edge is the fifth
  ``core_clk`` edge after the capture edge or later.

The cycles are counted in the tester's ``core_clk`` period. The timing uses the
1 GHz grade's 1,000 ps, so a slower tester clock only adds margin. The
scan-shift testbench asserts these rules on both clocks.

The ``scan_en`` tree reaches every scan flop's ``SE`` pin and every clock
gate's test enable. Its delay at SS and FF is measured on the final routed
database with extracted parasitics by ``make scan-enable-report``, which fails
when the latest arrival from the port plus the slew and the setup of a pin
exceeds five cycles of the 1 GHz grade (5,000 ps). The report was run on the
routed database of ``pass_11`` with its sign-off parasitics: the latest arrival
was 800.2 ps at SS (517.2 ps at FF) with a worst slew of 319.2 ps, 3,953 ps
inside the budget, over 5,979 pins. ``pass_12`` and ``pass_15`` passed the
same report inside their own checks.

Power
-----

The block's ``VDD`` and ``VSS`` pins are straps on M9, where the core grid
connects to them. Inside the block M8 and M9 carry only its own power straps,
and signals stay on M1 to M7.

The static IR drop inside the block is at most 3% of the supply on each rail,
21 mV at 0.7 V, counted from its M9 pins, with 1.2 mW for each of the eight
SRAMs. The drop of the core grid up to those pins adds to it, so the core
level must keep its own drop at the block's pins within what is left of the
core's total limit after the block's 3%.

The sign-off runs of ``pass_14`` measured, at TT on the sustained workload
with the routed parasitics (the ``workload`` bench run at 850 MHz, and the
same run made by the testbench's generator at 1000 ps at 1 GHz):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 850 MHz
     - 1 GHz
   * - Total power
     - 42.27 mW
     - 47.75 mW
   * - SRAMs (eight macros)
     - 29.10 mW
     - 32.35 mW
   * - Clock-tree buffers and clock gates
     - 3.09 mW
     - 3.63 mW
   * - Leakage
     - 1.12 mW
     - 1.12 mW
   * - Static drop, worst rail
     - 0.71% (4.96 mV) of the 3% limit
     - 0.79% (5.52 mV) of the 3% limit

The SRAM, clock and leakage rows are sums over the power check's table of
instances, with the 1.2 mW that the limits add for each SRAM.
The SRAM figures and every timing arc through an SRAM rest on the macro's
typical-only Liberty view, which sign-off derates to SS and FF, so they are
estimates. The block's drop leaves 2.21% of the 3% to the levels above at
1 GHz.

Edges and pin order
-------------------

The die is 218.16 x 109.08 um and the core 213.84 x 104.76 um, at a 2:1
aspect ratio, set at RTL freeze (see *Specification*, section Floorplan). Bits of a bus are
placed in ascending order in the direction given.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - Edge
     - Direction
     - Layers
     - Order
   * - North
     - west to east
     - M5, M7
     - ``ld0_valid``, ``ld0_lqid``, ``ld0_sqtail``, ``ld0_pc``; then
       ``fwd0_valid``, ``fwd0_lqid`` and, for bytes 0 to 7,
       ``fwd0_bytes[b]`` with ``fwd0_data[8b+7:8b]``; then ``core_clk``;
       then pipe 1 as the mirror image of pipe 0 (bytes 7 to 0, ``ld1_*``
       last)
   * - West
     - north to south
     - M4, M6
     - ``st0_valid``, ``st0_sqidx``, ``st0_mask``, ``st0_data``; then
       ``st_flush_valid``, ``st_flush_sqidx``, ``st_head``; then the same
       for ``st1_*``. All above the macro row
   * - East
     - north to south
     - M4, M6
     - For pipe 0, ``mv0_valid``, ``mv0_lqid``, ``mv0_match`` from bit 0
       up, ``mv0_far``, ``mv0_bytes``, then ``rv0_valid``, ``rv0_lqid``,
       ``rv0_replay``; then the same for pipe 1
   * - South
     - west to east
     - M5, M7
     - In the centre gap: ``ring_in_valid``, ``ring_in_flit``,
       ``ring_node_id``, ``ring_clk``, ``ring_rst_n``, ``core_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``ring_out_valid``,
       ``ring_out_flit``

The east order keeps each byte's W match bits adjacent, so the LSQ's CAM
output for one byte meets the block as one run of pins. ``ring_node_id`` is a
static strap, tied by the core top to the core's node number.

Hand-off views
--------------

Release 1.4's views are built by ``make views`` from its own routed database,
copied by ``make handoff`` and committed in ``handoff/``. Those committed are
from the routed database of ``pass_14``, whose LEF, pin order and SDC are
byte for byte release 1.3's. The Liberty and SDC views are written for each grade, and
a core top takes those of the grade it is built for:
``milarite_stlf_ss.lib``, ``milarite_stlf_ff.lib``, ``milarite_stlf_func.sdc``
and ``milarite_stlf_shift.sdc`` at 850 MHz, and the same names with
``_1ghz`` after ``milarite_stlf`` at 1 GHz. Each SDC sets the grade's core
period before the shared constraints. Release 1.2's views stay at its commit
``9a3c793``. The timing views
come from the sign-off run's parasitics, one corner to a session and
without a driving cell on the clock port. Every sign-off run rebuilds the LEF,
Liberty files, pin order and SDC of each mode and compares them with the
committed ones. The SS and FF parasitics are the same file, because the kit
has one set of RC rules for both corners.

Releases 1.0 (commit ``707e221``) and 1.1 (commit ``b26b322``) are rebuilt
with ``make signoff`` at their commits, which builds the views of each release
and compares them with those committed there. Release 1.0's views come from
the routed database of ``pass_5``, rebuilt identically in ``pass_6`` and
``pass_7``, and release 1.1's from that of ``eco1_3``, rebuilt identically in
``pass_7``. Release 1.1 kept every port, pin shape, pin order and the outline
of release 1.0, so only its Liberty differed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - The signed-off layout, with the kit macros
   * - LEF
     - Abstract with the pins of this chapter, obstructions over the core on
       every routing layer, and the supply pins on M9
   * - Liberty
     - One file for each sign-off corner (SS, FF) and grade, written from an SDC
       without the clock port's driving cell, one corner per session. Arcs
       through the SRAMs rest on their typical-only view and are estimates
   * - Netlist
     - Final Verilog netlist with scan
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - Constraints for ``func`` and ``shift`` at each grade
   * - Pin order
     - The order of this chapter, as read by the pin placer
   * - Shape list
     - The script that builds the allowed SRAM shapes from the kit
   * - Bank map
     - The old and new SRAM banking (see *Bank map*)

Open items
----------

For release 1.0, ``make signoff`` from an empty build folder on its commit
``707e221`` (run ``pass_5``) and the release run on its result
(``pass_5_release``, again ``pass_6_release``) passed every check. For release
1.1, ``make signoff`` from an empty build folder on its commit ``b26b322`` (run
``pass_7``) built and judged both releases and passed every check of both,
with the project's own checks, and the release runs on its result passed on
both (``pass_7_release``, ``pass_7_release_eco1``).

For release 1.2, ``make signoff`` from an empty build folder on its commit
``9a3c793`` (run ``pass_10``) passed every check and goal with the project's
own checks, and the release run on its result (``pass_10_release``) passed.
Its views and recorded figures come from ``pass_9``, which ``pass_10``
repeated exactly. The pending list is empty.

For release 1.3, ``make signoff`` from an empty build folder on commit
``0d9c391`` (run ``pass_13``) passed every check and goal at both grades
with the project's own checks, and the release runs on its result passed at
both grades (``pass_13_release``). Its views and recorded figures come from
``pass_12``, which ``pass_13`` repeated exactly. The pending list is empty.

For release 1.4, ``make signoff`` on a fresh clone of commit ``f70c025``
(run ``pass_15``) passed every check and goal at both grades with the
project's own checks, on flow stages built from an empty build folder at the
same path and with the same flow inputs. The release runs on its result
passed at both grades (``pass_15_release``). Its views and recorded figures
come from ``pass_14``, whose layout ``pass_15`` repeated exactly. The pending
list is empty.

These items stay open, and none of them fails a check:

- Every figure that involves an SRAM rests on its typical-only view and is an
  estimate.
- The multicycle on ``scan_en`` is checked for the ``ring_clk`` flops only
  against the ``core_clk`` rule of the Scan section, at the 1 GHz period.
- Hold at FF is held by 3.5 ps and setup at SS by 40.4 ps at 1 GHz
  (112.5 ps at 850 MHz) in release 1.4 (2.7 ps and 37.7 ps in release 1.3,
  1.1 ps and 51.9 ps at 850 MHz in release 1.2, 5.2 ps and 17.5 ps in
  release 1.0, 5.3 ps and 17.1 ps in release 1.1).
  Routed repairs are limited to threshold-voltage swaps.
