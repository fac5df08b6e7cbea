Pass 3: pin-access masters barred, placement at the average density
===================================================================

Two thirds of the M2 markers that ``pass_2`` left after two detailed-route
iterations sat on AO221x1 cells, and AO32x1 came next (``make marker-cells``,
see its record). Both have five short input pins on neighbouring M1 tracks,
each reaching only the three M2 tracks in the middle of the row, so the router
cannot give every pin a via without breaking M2's end-of-line keep-out. AO221x2
has the same pins, which is why ``trial_7`` gained little. ``scripts/pin_runs.py``
lists every master of the kit with five or more such pins (AND5, AO221, AO32,
AO33, AO331, AO332, AO333, OA33, OA331, OA332, OA333 and OR5), and all of them
are now barred in synthesis and repair.

The placer's target density was the platform's 0.60, which packed the
forwarding buffer's half of the core to 60% while the north-east stayed
empty. It is now the lower bound plus a twentieth of the rest (0.554 against a
lower bound of 0.520). The scan ports also get a buffer each when the chains
are stitched, and the router runs at a pinned 12 threads.

The run was built with ``make route`` from commit ``6e5fcf7`` (variant
``base``); the later commits of the session leave the keys of its stages
unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``pass_2``
     - ``pass_3``
   * - Synthesis
     - 50,810 cells, 11,593 um² with the macros
     - 53,722 cells, 11,744 um² with the macros
   * - Setup WNS at SS after placement (ideal clocks)
     - +140.6 ps
     - +56.8 ps
   * - Hold cells after the tree
     - 4,247
     - 3,826
   * - Setup WNS at global route
     - +26.3 ps
     - +25.9 ps
   * - Median utilization of the 5 um bins at global route
     - 0.56
     - 0.52
   * - M2 demand at global route (tracks)
     - 161,855
     - 173,098
   * - Overflow
     - 0
     - 0
   * - Markers after detailed-route iteration 0
     - 24,271
     - 17,191
   * - M2 end-of-line keep-out after iteration 0
     - 8,958
     - 4,479
   * - Markers after iteration 1
     - 5,160
     - 2,697
   * - M2 end-of-line keep-out after iteration 1
     - 2,043
     - 609

Global route and its repair:

.. code-block:: text

   M2              342949        173098           50.47%             0 /  0 /  0
   M3              522554        248131           47.48%             0 /  0 /  0
   M4              480438        204975           42.66%             0 /  0 /  0
   M5              521328        100903           19.35%             0 /  0 /  0
   M6              387013         98920           25.56%             0 /  0 /  0
   M7              391184          8979            2.30%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 288 hold buffers.
   worst slack max 25.90

The pin-access step found an access point for every pin
(``#stdCellPinNoAp = 0``). The worst setup endpoint at global route is a slot
clock gate's enable (``u_fwd_buf.g_slot[7].u_gate.u_icg/ENA``, +16.6 ps
before the 20 ps repair margin).

The first two detailed-route iterations took 32 and 33 minutes on 12 threads
(the machine was shared with other work during the first):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2697.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     83      0     44      0     10      0      2      0
   EOL                  0    141      0     49      0     68      0      6      0      0      0      0
   Metal Spacing      124     42      0    460      0     95      0      5      0      2      0      1
   Recheck              8    129      0     84      0      7      0      0      0      0      0      0
   Short                0     66      1     75      2     79      1      4      0      0      0      0
   eolKeepOut           0    609      0    172      0    301      0     27      0      0      0      0

The route then converged, and was clean after its eighth iteration. The
fifth to eighth iterations work on one thread over the guide tiles and the
stubborn tiles, so a handful of markers still cost 10 to 15 minutes each:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Minutes
   * - 0
     - 17,191
     - 32
   * - 1
     - 2,697
     - 33
   * - 2
     - 1,823
     - 29
   * - 3
     - 120
     - 23
   * - 4
     - 17
     - 12
   * - 5 (guide tiles)
     - 1
     - 15
   * - 6 (guide tiles)
     - 1
     - 1
   * - 7 (stubborn tiles)
     - 0
     - 12

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Took 9933 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
   Elapsed time: 2:46:39[h:]min:sec. CPU time: user 82469.96 sys 961.71 (834%). Peak memory: 26038124KB.

The whole route stage, pin access included, took 2 hours 47 minutes and 26 GB
at its peak.

Holding M2 and M3 back further in global route (0.60 and 0.50 against 0.45 and
0.35, variant ``grt2`` from the same tree database) moved 27% of the M2
demand to M4 to M7 with no overflow and a WNS of +24.2 ps. It was judged at
global route only and has not been routed in detail.

Routed repair
-------------

The flow's own extraction of the clean route read setup -3.0 ps at SS, hold
-3.1 ps at FF and 13 pins over the 320 ps slew limit (worst 340.6 ps):

.. code-block:: text

   ECO before WC max worst slack -3.0, tns -4.4
   ECO before WC min worst slack -1.8, tns -1.8
   ECO before BC max worst slack 236.5, tns 0.0
   ECO before BC min worst slack -3.1, tns -5.8

The first routed repair inserted 9 buffers for slew and 25 for hold, placed
them with every other cell locked, removed the wires of the 65 nets they
touched and routed again incrementally. The router then took up every net
from its guide again, on top of the existing wires, and its first pass reached
942,472 markers, so the run was stopped. The repair now changes only the
threshold voltage of existing cells, which keeps their footprints, pins and
wires. The driver of each net over the slew limit becomes SLVT, setup repair
may only swap Vt, and hold is mended by making the last buffer or delay cell
after the launching register RVT, or the launching register itself where the
path has no buffer, until the fast corner has 5 ps in hand or four rounds have
passed. The script stops if any cell moved, changed width, appeared or went.

.. code-block:: text

   [INFO FLW-0911] ECO: u_lookup0.l3_src_sel\[42\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (slew at place8378/A).
   [INFO FLW-0911] ECO: hold12811 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (hold at u_lookup1.u_way0.u_macro/wd_in[39]).
   [INFO FLW-0911] ECO: u_lookup1.l1_pc\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold at u_lookup1.u_way0.u_macro/addr_in[5], no buffer on the path).
   [INFO FLW-0910] ECO: 32 cells swapped by hand, the rest by repair_timing.
   ECO after WC max worst slack 36.8, tns 0.0
   ECO after WC min worst slack 13.6, tns 0.0
   ECO after BC max worst slack 236.5, tns 0.0
   ECO after BC min worst slack 4.6, tns 0.0

Two flops went to SLVT for slew and 30 cells to RVT for hold, most of them on
the write data and address of one SRAM (``u_lookup1.u_way0``), whose pins need
50 ps of hold. Setup repair found nothing left once the two flops were SLVT.
A first version of the hold loop walked the path from the clock source and
slowed clock-tree buffers; the loop now starts at the endpoint and stops at
the launching register.

The first sign-off run on this database (``pass_3_signoff``) found 24,977
routing markers and 18,690 deck markers that the router had not left: corner
spacing on M2 to M5 and V1 enclosure by M2. Its note gave the cause: no wire
had a patch, because extraction drops the router's patches from the database
in memory, and the repair had written its database after extracting. The
repair now only decides the swaps and writes them to a list, and a second
session (``flow/scripts/eco_apply.tcl``) applies them to the routed database
as the router wrote it. The same run measured 68.5 ps of clock slew at TT on 7
of 6,038 clock pins, against a limit of 60 ps, so the driver of every leaf
net whose register clock pins see more than 80 ps at SS also becomes SLVT (one
leaf buffer, ``clkbuf_leaf_8_core_clk_regs``).
