Specification
=============

Milarite-STLF predicts, for every load, which of the youngest stores supply its
bytes, and forwards their data four cycles after the load issues. The LSQ later
presents the load's actual byte-match vector, and the block answers with a
replay verdict and trains its predictor when the prediction was wrong. One
instance sits in each of the 96 cores of the server processor.

The block is one flat ``milarite_stlf`` on the ASAP7 kit, clocked by
``core_clk`` at 850 MHz (1176 ps), and at 1 GHz (1000 ps) in the core's faster
speed grade. One layout serves both grades: parts binned at either are the same
silicon, so nothing in the layout depends on the grade. It holds about 50,000
standard cells and eight ``fakeram_256x64`` SRAMs. Its ports, ring registers
and cycle contract are defined in *Interface and behaviour*, which this chapter
does not repeat.

Design
------

Each of the two load pipes has its own copy of the predictor, a tagged table of
4 ways by 256 sets indexed by a hash of the load PC. A hit names up to three
stores by their distance from the load's store-queue tail, together with each
store's byte rotation and byte mask. The forwarding buffer holds the data of
the W youngest stores in flops. For each load, three of its six read ports
fetch the named stores, and the merge rotates their bytes into memory lanes and
combines them by mask into one doubleword.

Three cycles after the load, the LSQ presents the match vector. The verify unit
picks the youngest writer of every byte, compares it with what was delivered
and returns the verdict three cycles later. A replay also produces a training
request. Training writes go to both table copies in the same cycle, at most
once in eight cycles, so at least 7 of 8 lookup cycles give a prediction.

The RTL is frozen. From the freeze on, a change to it needs a reason from a
report, a review or a failing test, and the outline below stays fixed.

Changes since the freeze for findings of the second design review
(*Design review*, R11 to R14):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Change
   * - ``stlf_verify``, top
     - New input ``mvp_bytes`` (R11, R12). The verdict, far bits and training
       sources count only the bytes that the load reads. Eight flops per
       pipe.
   * - ``stlf_ring_node``
     - A response leaves at the edge after it is loaded, through a one-flit
       waiting register that delays passing flits (R14), and an access open
       when the core-ready flag falls gets an error response (R13). 24 more
       flops.

With both changes the block synthesizes to 50,810 cells (run ``pass_2``)
against 50,716 at the freeze, and the outline stays as derived.

The core can turn off forwarding on one load pipe alone, to take a pipe whose
forwarded data is in doubt out of service or to measure what each pipe gains,
while the predictor keeps training from both pipes. CONTROL holds the field
``pipe_off`` (bits 3:2, reset 0), and while bit 2+p is 1 no prediction of pipe
p is used. Its behaviour and its effect on verification, training and the
counters are defined in *Interface and behaviour*, section Pipe off. Release
1.1 added the field after the freeze, because the testbench's ``pipe_off`` run
fails on release 1.0's RTL.

Release 1.2 changes two paths for timing, each for a path in release 1.1's
reports: the counter events are registered ahead of the counters (section
Pipeline, +17.1 ps at SS in run ``eco1_3``), and each slot clock gate takes its
enable from a register (section Clock-gate enables, +38.2 ps). Neither changes
the behaviour at the ports or through the ring.

CONTROL is four flops in ``stlf_ring_node``, and bits 3:2 are written, read
and reset like bits 1:0. The ring side holds four data bits of a request,
which serve CONTROL and THRESHOLD alike. Each pipe has its own predict enable,
``predict_en[p] = control[0] & ~control[2+p]``, which the top connects to the
single enable of ``u_lookup<p>``. The enable is formed from CONTROL's registers
and meets the way select of L2 beside the confidence test, so it is not on the
longer branch of L2, which waits for the SRAM read data.

Release 1.4 has the training rules of *Interface and behaviour*, section
Training (*Design review*, T1 to T3). In ``stlf_train`` each of the four
records of writes holds the set, way and tag of a write and the entry written
(valid bit, confidence and pattern, 54 bits). The queue compares the set and
tag of both incoming requests with its entries and with each other, and a
two-bit allocation count stands beside the victim choice. ``stlf_verify``
makes no request for a hit whose pattern is right at confidence 3. The block
synthesizes to 54,208 cells (run ``pass_14``).

The forwarding window W (``FWD_ENTRIES``) is 32. Any value from 24 to 48 is
allowed, and 32 came nearest to the planned 50,000 cells at the first
synthesis (50,307 cells, run ``trial_2``). The store-queue size S
(``SQ_ENTRIES``) belongs to the LSQ. It is 64 at W = 32, and W must divide
it.

Units
-----

Every unit is one module in its own file under ``milarite_stlf``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Module
     - Count
     - Function
   * - ``stlf_lookup``
     - 2
     - Hashes the PC, addresses its four way SRAMs, compares tags, selects the
       lowest hitting way and tests the confidence. For every way, in parallel
       with the compare, it forms tail minus distance and its one-hot slot
       decode, and registers the slot and rotation selects at the end of L2.
       Instances ``u_lookup0`` and ``u_lookup1``.
   * - ``stlf_sram``
     - 8
     - Wrapper of ``fakeram_256x64`` and the only module that names the kit
       macro. Instances ``u_way0`` to ``u_way3`` inside each lookup.
   * - ``stlf_fwd_buf``
     - 1
     - W slots of data (64), mask (8), offset (3), index (``SQ_BITS``) and
       valid in flops. Two write ports with a capture stage and an age guard,
       six read ports, flush and head scrub.
   * - ``stlf_merge``
     - 2
     - Three 32:1 reads from the registered selects, byte rotation, index and
       rotation checks beside the data, merge by mask, output register.
   * - ``stlf_verify``
     - 2
     - Match-vector capture at the port, youngest writer per byte in two
       segments around the tail slot, compare with the delivered slots,
       verdict register.
   * - ``stlf_train``
     - 1
     - Four-entry request queue with one request for a set and tag, one
       write in eight cycles to one way of one set in both copies,
       initialization sweep, victim choice with the allocation count and the
       record of the last four writes with the entries written.
   * - ``stlf_ring_node``
     - 1
     - Ring flits on ``ring_clk``, CONTROL, THRESHOLD and the counters on
       ``core_clk``, and the request and acknowledge handshake between them.
   * - ``stlf_sync``
     - 3
     - Two-flop synchronizer.
   * - ``stlf_clock_gate``
     - per group
     - Wrapper of ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``.

The estimate at W = 32, before repair buffers, is about 33,000 cells: buffer
storage and writes 5,000, the six read ports 11,000, rotators and merge 4,200,
verify 4,500, training 3,700, lookup 1,500, tracking registers 1,500 and ring
node 1,500. The planned size of 50,000 cells leaves room for repair, hold and
clock-tree buffers and a wider window. Both figures are carried through the
floorplan below, and the synthesis run at RTL freeze replaces them.

Pipeline
--------

A load issued in cycle t passes L0 to L4 and receives its forwarded data in
cycle t+4. Its match vector arrives in cycle t+3 and passes M0 to M3, so the
verdict appears in cycle t+6. The stage contents, the buffer write order and
the training rules are defined in *Interface and behaviour* (sections Load
pipeline, Forwarding buffer, Verification and Training). The table below adds
where each stage's registers stand.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Registers at the end of the stage
   * - L0
     - t
     - Load port registers on the north edge, beside their pins.
   * - L1
     - t+1
     - Set index and tag registers above the pipe's macros. The SRAMs latch
       the address at the end of L1.
   * - L2
     - t+2
     - Slot, rotation and mask selects for three sources, placed beside the
       pipe's read ports in the buffer band.
   * - L3
     - t+3
     - ``fwdp_*`` output registers beside their north pins, and the record of
       the delivered slot of every byte.
   * - S0
     - s
     - Store capture registers on the west edge, and the slot write enables
       and scrubbed valid bits in the buffer.
   * - S1
     - s+1
     - Buffer slots.
   * - M0
     - m
     - Match-vector capture registers in the east column, beside their pins.
   * - M1
     - m+1
     - Youngest writer of every byte.
   * - M2
     - m+2
     - ``rvp_*`` verdict registers beside their pins, and the writer set with
       its distances for training.
   * - M3
     - m+3
     - Training request, entering the queue.

The delivered-slot record is made in L3 in the buffer band and is used in M2 in
the east column. It passes through one register stage in each cycle between,
so its wire of up to 100 um is never on a critical path.

Every counter event is registered at the end of the cycle in which it occurs,
each pipe's in its own flop ahead of the sum over the pipes, so that the flop
can be placed beside the unit that decodes the event and the run to the ring
node at the south centre starts at a flop. The ring node adds the registered
events to the counters one cycle later. A read returns the counter plus its pending
event, and the event of a clearing write's own cycle is dropped when it
arrives, so the ring sees every counter exactly as *Interface and behaviour*
defines it. In release 1.1 the ``FORWARDED`` event was decoded from the L3 read
and added to its 24-bit counter in the same cycle, which made that path the
worst setup path at SS (+17.1 ps, run ``pass_7``). The RTL gains 22 flops, 14
for the events and 8 that mark a counter cleared in the cycle before.
Synthesis merges the event registers of the loads and the replays with the L2
valid and verdict registers that hold the same values, so the netlist gains
18.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty, at both speed grades. A register-to-register path therefore has
1176 - 35 = 1141 ps at 850 MHz and 1000 - 35 = 965 ps at 1 GHz, against which
its delay is counted with the 5% late derate. Hold is signed off at SS and FF
with 8 ps of uncertainty; it does not depend on the period, so one hold
closure serves both grades. The ring clock, scan shift, uncertainty, derates,
corners and port loads are the same at both grades.

The layout is implemented at 1 GHz. Every setup path at 850 MHz has the same
delay and 176 ps more cycle, and every core port budget is the same share of
the cycle at both grades, so the layout that meets 1 GHz meets 850 MHz with at
least that share of 176 ps to spare.

The estimates below are built from these unit figures, taken from the kit's SS
Liberty for RVT cells at 30 ps input slew and 4 fF load and then rounded up:

- flop clock to output 110 ps and setup 55 ps (``SDFHx1``);
- one logic level 45 ps (``NAND2x1``, ``XOR2x1``, ``AO22x1``, ``BUFx2``);
- buffered wire on M4 to M7 about 1.5 ps per um (a ``BUFx4`` every 30 um).

The SRAM has only a typical timing view (read 218 ps, setup and hold 50 ps).
Sign-off derates an instance with only a typical view by 10%, so 240 ps and
55 ps are used. Every figure that contains them is an estimate, marked (e)
below, and stays one until a slow view of the macro exists.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers. The time
left inside the block is the period less the external delay, and the path must
fit that less the 35 ps uncertainty. The core ports' external delays are shares
of the core cycle, the shares that release 1.2's budgets of 530, 470, 590 and
765 ps take of 1176 ps, rounded up; the constraints compute each budget from
the period and round it up to the picosecond, so the two grades cannot drift
apart. ``core_rst_n``, ``scan_en`` and the scan ports take the load issue's
share in and the forwarded data's share out, the last chain too, although it
is timed on the ring clock.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 12 12 12 18

   * - Path
     - Share
     - External, 850 MHz
     - Left less 35 ps
     - External, 1 GHz
     - Left less 35 ps
     - Estimate with derate
   * - ``ld*`` pin to L0 register
     - 45.07%
     - 531 ps
     - 610 ps
     - 451 ps
     - 514 ps
     - 121 ps
   * - ``st*`` pin to S0 register
     - 39.97%
     - 471 ps
     - 670 ps
     - 400 ps
     - 565 ps
     - 121 ps
   * - ``st*`` pin to slot write enable
     - 39.97%
     - 471 ps
     - 670 ps
     - 400 ps
     - 565 ps
     - 767 ps
   * - ``mv*`` pin to M0 register
     - 65.06%
     - 766 ps
     - 375 ps
     - 651 ps
     - 314 ps
     - 121 ps
   * - L3 register to ``fwd*`` pin
     - 50.17%
     - 590 ps
     - 551 ps
     - 502 ps
     - 463 ps
     - 194 ps
   * - M2 register to ``rv*`` pin
     - 65.06%
     - 766 ps
     - 375 ps
     - 651 ps
     - 314 ps
     - 194 ps
   * - ``ring_*`` (period 10 ns)
     - 
     - 4 ns
     - 5.965 ns
     - 4 ns
     - 5.965 ns
     - one register

An input path is an input buffer, up to 10 um of wire and the register's setup
(45 + 15 + 55 = 115 ps, 121 ps with derate). An output path is the register,
one buffer and 20 um of wire (110 + 45 + 30 = 185 ps, 194 ps with derate). Only
a register may stand behind an LSQ pin, because the 314 ps that is left after
uncertainty at 1 GHz (375 ps at 850 MHz) must also absorb the port register's
offset from the mean clock arrival.

The store, flush and head pins also feed the write decode of the next cycle
(section Clock-gate enables). Its path is an input buffer, 100 um of wire into
the buffer, a fanout of 2 levels and 50 um to the 32 slot decodes, a 7-bit
compare of 4 levels, the flush, head and pair conditions of 3 levels and the
setup of the enable register (45 + 150 + 90 + 75 + 180 + 135 + 55 = 730 ps, 767
ps with derate). The estimate exceeds the 670 ps that the port leaves at 850
MHz and the 565 ps at 1 GHz, but the routed path from ``st1_sqidx[1]`` to
``slot_write[8]`` had +52.4 ps at SS at 850 MHz in run ``pass_8``, so the
estimate's levels are pessimistic. At 1 GHz the worst routed path into
``slot_write`` had +42.7 ps at SS in run ``pass_12``. The largest stages of
that path were the input's hold cell (90.3 ps), a buffer (63.9 ps) and an AND3
(48.8 ps).

Internal stages
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 56 12 12 12

   * - Stage
     - Path and its parts
     - Sum
     - With derate
     - Left at 1 GHz
   * - L1
     - Register 110, index hash and training-address mux 2 levels, address
       buffering 1 level, hold delay 2 levels, 60 um from the north edge and
       30 um to the two channels, SRAM setup 55 (e)
     - 525 ps
     - 549 ps (e)
     - 416 ps
   * - L2
     - SRAM read 240 (e), 65 um of read data to the compare, 5-bit subtract 4
       levels, one-hot decode 2 levels, way select 2 levels, 40 um to the
       select registers, setup 55
     - 813 ps
     - 841 ps (e)
     - 124 ps
   * - L3
     - Register 110, select fanout 2 levels and 50 um, 32:1 AND-OR read 5
       levels, rotate 3 levels and 50 um, merge 2 levels, 20 um to the output
       register, setup 55
     - 885 ps
     - 929 ps
     - 36 ps
   * - S1
     - Register 110, 100 um from the west edge to the buffer, pair check 5
       levels, index select 1 level, scrub compare 2 levels, write conditions
       3 levels, setup 55
     - 810 ps
     - 851 ps
     - 114 ps
   * - M1
     - Register 110, tail-segment mask 1 level, 32-bit priority 5 levels,
       segment choice 2 levels, 20 um, setup 55
     - 555 ps
     - 583 ps
     - 382 ps
   * - M2
     - Register 110, one-hot compare 4 levels, byte and far reduction 2
       levels, pairing 1 level, 20 um, setup 55
     - 510 ps
     - 536 ps
     - 429 ps
   * - K
     - Training write register 110, write-data fanout 3 levels and 115 um to
       the farthest macro, hold delay 2 levels, SRAM setup 55 (e)
     - 563 ps
     - 588 ps (e)
     - 377 ps

The worst stage is L3 at 929 ps, 212 ps inside the 1141 ps budget at 850 MHz
and 36 ps inside the 965 ps at 1 GHz. The tag compare of L2 (XOR, a 3-level
reduction, valid and priority, and the select buffer) is 7 levels deep and runs
beside the 8-level slot arithmetic, so it is not the longer branch. L3 stays
within its budget because the slot arithmetic is done in L2 and the rotation
and index checks of L3 run beside the data. The training request is formed over
M2 and M3, with the writer set and its distances registered between them, so
neither half is longer than M1. The ring side has 6 ns for any path and carries
no budget of interest.

These are estimates and not measurements. The figures that sign-off holds are
set at RTL freeze from the synthesis run and then from placement, and are
recorded with the runs.

At 1 GHz, release 1.2's routed database missed by 124.1 ps in L3's forwarded
data and delivered-slot record, 118.8 ps in M1 and 108.7 ps in S1's slot
registers. Its routed repair had put back to LVT every SLVT cell with more than
40 ps to spare at 850 MHz, and with the SLVT cells of those paths restored L3
and S1 still missed, since their cells were also sized for 850 MHz
(``census_1_2``). Implemented at 1 GHz from the same netlist, every one of
those classes met at global route with +22.5 to +93.7 ps, and in the routed
block of ``pass_12`` with +42.0 ps (``u_merge*.fwd_data`` and
``u_verify*.rq_same``) to +102.5 ps, with 1.49% SLVT. No stage is over its
budget by structure, so the RTL is release 1.2's.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

A slot's clock gate samples its enable at the rising edge of its clock pin.
The tree balances a slot's registers with the ungated ones, so it reaches
the gate earlier by the gate's delay and the subtree behind it, three levels
of ``BUFx12`` over the 150 to 170 um (half-perimeter) that a slot's byte lanes
cover. On the routed database of release 1.0 (run ``pass_7``) at SS, the gates
lead the mean clock arrival of their registers by 142 to 159 ps. The enable
check takes the gate's clock with the early derate and the launching
register's clock with the late one, which adds about 22 ps. On the worst
check (slot 7, launched by the store capture register ``cap_sqidx[11]``) the
launching register was clocked 11 ps after the slot's mean, so the gate's
clock led the launch by 181 ps and the check closed with 38 ps at sign-off.
Splitting each gate among its registers halved the lead but moved the
distance onto the enable net (run ``trial_8``).

Each gate therefore takes its enable straight from a register
(``slot_write``). The write decode runs one cycle ahead, in S0, on the store,
flush and head pins and on each slot's state after the coming edge, and
applies the rules of *Interface and behaviour*, section Forwarding buffer, to
the stores as they are presented. The valid bit that survives the flush and
head scrub (``kept``) is registered with the enable, because the next decode
needs it, and the flush and head are no longer captured. The scrub rebuilds a
slot's index from the slot number, its quotient and its wrap bit, since a slot
holds only indices congruent to its number. Nothing then reads the low five
index bits of a slot, and synthesis removes them. The change adds 64 flops and
removes 175. The enable check sees only the register's clock to output and its
wire, and the decode is timed from the ``st*`` pins within their port budget.

Hold
~~~~

The SRAM inputs need 55 ps (e) of hold plus 8 ps of uncertainty. At FF a flop's
clock to output is 43 to 53 ps, so most macro inputs need one or two delay
buffers. There are 74 inputs per macro (address 8, write data 64, ``we_in``
and ``ce_in``), 592 in all, and their buffers are placed just above the macro
row. Ports have a minimum external delay of 0, so the input capture registers
are checked for hold at FF with their own input buffer.

Memories
--------

The predictor uses eight ``fakeram_256x64`` macros, one per way per pipe, with
128 Kbit in all. Way w of pipe p is ``u_lookup<p>/u_way<w>``, and its word at
address i is the entry of set i, way w, in the layout of *Interface and
behaviour*, section Predictor table. The bank map gives the old layout beside
the new one.

The macro is 16.72 x 42.0 um, single ported, with every signal pin on one side
on M4 and obstructions on M1 to M4. Read data is at the bottom of the pin side
(up to y = 18.2 um), write data above it, and address, ``we_in``, ``ce_in`` and
``clk`` at the top (y = 38.2 to 41.7 um). ``ce_in`` is asserted only for a
valid lookup or a training write, which limits the macro's power to real
accesses. A training write asserts ``ce_in`` and ``we_in`` on the same set and
way of both pipes, and the lookups of both pipes in that cycle are blocked.

The kit's behavioural model ORs a write into the old word, which breaks every
overwrite that clears bits and leaves the initialization sweep unable to clear
an unknown word. The project therefore keeps its own model of the macro, which
overwrites the word and, like the kit's, returns the old word in a write cycle.
It is named as the macro's model in the sign-off configuration and is the only
model used in simulation.

The shape-list script builds the list of allowed macro shapes from the kit's
fakeram LEF files at build time and removes 256x256. The build fails when the
netlist instantiates any shape that is not on the list.

Clocks and resets
-----------------

``core_clk`` (850 MHz, or 1 GHz in the faster grade) enters at the north centre
and drives every datapath, table and counter register and the SRAM clocks.
``ring_clk`` (100 MHz, asynchronous) enters at the south centre and drives only
the ring side of the ring node. Clock gating uses ``stlf_clock_gate``, whose
test enable is ``scan_en``, so every register is clocked in shift mode. Each
SRAM clock pin is a leaf of the ``core_clk`` tree with a buffer of its own, at
the level of the registers' leaf buffers, since one pin loads its net with 25
fF. No leaf net's sinks spread over more than 30 um (half-perimeter), which
keeps the clock-pin slew under its limit. Registers on port paths must arrive
within the sign-off skew window around the mean clock arrival, because every
port budget counts from that mean.

Three signals cross between the clocks: ``req`` from the ring side, ``ack`` and
the core-ready flag from the core side. Each goes through its own
``stlf_sync``. The request fields and the response register are held stable
while the handshake is open, so they are sampled only after their own control
has passed two synchronizer stages. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period (1.176 ns at
850 MHz, 1.000 ns at 1 GHz) with ``set_false_path -hold``. The held data is
first sampled at least two ``core_clk`` periods after it is launched, so one
period is a safe bound.

Both resets are synchronous and active low, each sampled by its own clock, and
there is no reset synchronizer in the block. ``core_rst_n`` is timed as an
input with the load issue's share (531 ps at 850 MHz, 451 ps at 1 GHz) and must
reach every reset register within the 610 ps or 514 ps that remain. The
farthest register is about 200 um from the south-centre pin. With 200 um of
buffered wire (300 ps), a fanout tree of 4 levels (180 ps) and the setup, the
estimate is 559 ps with derate, over the 1 GHz budget. The pin feeds one
register, ``core_reset_n``, ahead of the reset tree, so its port path had
+312.8 ps at SS at 1 GHz in run ``pass_12``. ``ring_rst_n`` has the ring
budget. What each reset does is specified in *Interface and behaviour*, section
Resets.

Modes are ``func`` and ``shift``. In ``func`` ``scan_en`` is held at 0 by case
analysis. In ``shift`` both clocks run at 100 MHz and every port has 4 ns of
the 10 ns period, at both grades; the crossings keep the bound of one
functional core period.

Scan
----

Every flop is a scan flop. ASAP7 scan flops (``SDFH``) have only an inverting
output, so every chain inverts at each flop. There are about 6,500 flops in 17
chains: chains 0 to 15 on ``core_clk`` and chain 16 on ``ring_clk``. No chain
mixes clocks, so no lockup latch is needed between domains. The 16 core chains
hold about 400 flops each, a shift of 4 us per load at 100 MHz. Chains are
stitched in placement order, and ``scan_in`` and ``scan_out`` of every chain
are at the south centre. Chain lengths are set at RTL freeze from the
scan-inserted netlist.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle, wider than tall, at 54% utilization.
Utilization counts cells, taps and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 33,000 cells
     - 50,000 cells
   * - Scan flops, 6,500 x 0.3645 um² (``SDFHx1``)
     - 2,369 um²
     - 2,369 um²
   * - Other cells at about 0.10 um² each
     - 2,650 um²
     - 4,350 um²
   * - Taps and end caps (about 3,700 of 0.029 um²)
     - 108 um²
     - 108 um²
   * - Macros, 8 x 16.72 x 42.0 um
     - 5,618 um²
     - 5,618 um²
   * - Core area at 54%
     - 19,898 um²
     - 23,047 um²
   * - Core, 2:1
     - 199.5 x 99.7 um
     - 214.7 x 107.3 um

The macro row sets a floor of 200 um on the core width (see below). The core
is the larger of the 54% outline and that floor. The floor binds when the
placed cell area is below 0.54 x 200 x 100 - 5,618 - 108 = 5,074 um². The
33,000-cell estimate lies just below it, before repair and hold buffers, so
the outline is set at RTL freeze from the synthesized, scan-inserted area. The
floorplan check holds the width and the utilization from then on.

**Outline at RTL freeze.** The synthesis of run ``trial_2`` gave 6,476.5 um² of
standard cells with every flop counted as its scan twin (5,998 flops), and the
macros take 5,617.9 um². At 54% the core needs (6,476.5 + 5,617.9) / 0.54 =
22,397 um². A 2:1 die with a 2.16 um margin on each side, and a core height of
a whole number of 0.27 um rows, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Box
     - Width
     - Height
     - Area
   * - Core
     - 213.84 um
     - 104.76 um
     - 22,402 um²
   * - Die
     - 218.16 um
     - 109.08 um
     - 23,797 um²

The core is wider than the 200 um floor, and the utilization is 54.0%. The
floorplan generator applies these figures as fixed numbers from the freeze
on, and reports the utilization of each new netlist against them.

Macro row
~~~~~~~~~

The eight macros stand in one row along the south edge, flush with the core
edge. Pipe 0's four ways fill the west half and pipe 1's the east half. Within
a pipe, ways 0 and 1 face each other across a 10 um channel, and so do ways 2
and 3. Way 0 and way 2 are mirrored (``MY``, pins east) and ways 1 and 3 are
not (``R0``, pins west). Ways 1 and 2 abut on their pin-less sides. Neither
orientation flips the macro vertically, so address and control pins stay at
the top, next to the lookup logic.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the row
     - Width
   * - Eight macros, 8 x 16.72 um
     - 133.76 um
   * - Four channels, 4 x 10 um
     - 40.00 um
   * - Macro row
     - 173.76 um
   * - Centre gap for the south pins, at least
     - 16.00 um
   * - West and east ends, at least 2 x 5 um
     - 10.00 um
   * - Least core width
     - 199.76 um, so 200 um

A channel carries the 139 signal pins of each of its two macros, 278 nets
that leave it northwards. The channel's 10 um offers 277 M3 and 208 M5 tracks,
enough with the power straps taken out. Channels are placement blockages,
because rows that short get no taps. When the core is wider than 200 um, the
extra width goes to the centre gap and the ends stay at 5 um.

A pipe's four ways span 4 x 16.72 + 2 x 10 = 86.9 um. The lookup logic of
each pipe sits directly above its macros, with the index registers over the
middle of the span, so that no address or read-data wire is longer than about
65 um.

Placement regions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - Just above the row
     - Hold and repair buffers of the macro inputs, then each pipe's lookup
       above its own macros, and the training unit above the centre gap
   * - Band below the north edge
     - Forwarding buffer storage in the middle, pipe 0's read ports, rotators
       and merge to its west and pipe 1's to its east, each ordered by byte
       lane, with the L0 and output registers along the north edge
   * - West edge
     - Store capture registers
   * - East column
     - Match-vector capture, verify of both pipes and the verdict registers
   * - South centre
     - Ring node, synchronizers and the scan ends

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 14 14

   * - Edge
     - Ports
     - Pins, W = 32
     - Pins, W = 48
     - Layers
   * - North
     - Load issue, forwarded data, ``core_clk``
     - 287
     - 289
     - M5, M7
   * - West
     - Store data, flush, head
     - 175
     - 179
     - M4, M6
   * - East
     - Match vector, verdict
     - 578
     - 834
     - M4, M6
   * - South
     - Ring, ``ring_clk``, resets, scan
     - 143
     - 143
     - M5, M7

The LSQ group has, for each pipe, ``mvp_valid`` (1), ``mvp_lqid`` (7),
``mvp_match`` (8W), ``mvp_far`` (8), ``mvp_bytes`` (8), ``rvp_valid`` (1),
``rvp_lqid`` (7) and ``rvp_replay`` (1), that is 8W + 33, so 16W + 66 for both
pipes. Pins are
placed at two track pitches. On the 58 um of the east edge above the macro row
(at a 100 um core height), M4 holds 604 pins and M6 holds 453. The 1,057 places
take the 834 pins of W = 48, and the 5 um east end lets pins go lower if
needed. The macro row is kept off the east edge for this reason. The south pins
use the centre gap, in which M5 and M7 offer 166 and 125 places for 143 pins.
The pin order on every edge is given in *Integration notes*.

Routing layers
~~~~~~~~~~~~~~

Signals and clocks route on M1 to M7. M8 and M9 carry only power.

Power grid
----------

The grid is a single VDD and VSS domain.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use
   * - M1, M2
     - Rails along the cell rows, 0.54 um pitch
   * - M5, M6
     - Straps over the whole core, also over the macros, where M5 connects
       down to the macros' M4 supply stripes
   * - M7
     - Sparse straps that join M6 to M8 and leave most M7 tracks to signals
   * - M8, M9
     - Power-only straps, with the block's VDD and VSS pins on M9

The static drop is limited to 3% of the supply on each rail, that is 21 mV at
the typical 0.7 V. The cell power is taken from the sustained workload on the
final netlist, and each macro adds 1.2 mW, 9.6 mW or 13.7 mA for the eight. A
follow-pin rail reaches a strap within 2.7 um, so the rails take a small part
of the 21 mV and most of it is spent in the straps and vias from M5 up to M9.
Their widths and pitches are set in the power-grid script and held by the
sign-off drop check. The limit is the block's own share of the core's budget,
counted from its M9 pins.

Threshold voltages
------------------

SLVT cells are limited to 35% of the cell count, for the core's leakage
budget. LVT is unrestricted. The share is measured on the final netlist by the
project's own script, because sign-off does not measure it.
