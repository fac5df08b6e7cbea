Pass 14: release 1.4, the layout of the mended training rules
==============================================================

``make finish`` on a fresh clone of commit ``7ef1ce3``, whose ``build`` was a
link to an empty folder, so that every stage ran from the committed files.
The commit carries the mended training rules in ``stlf_train`` and
``stlf_verify`` (*Design review*, T1 to T3). The flow, its settings, the
outline, macros, pins and supply grid are release 1.3's. Flow stages ran at
their pinned thread counts (8, the detailed route 12). On the same build the
sign-off parasitics, ``make views`` and ``make handoff`` followed, and then
``signoff run --record`` of each grade at 8 threads, after the checkout had
been moved to ``6b0989f``, whose only change to a flow input is an RTL
comment that keeps its line count. The views and ``runs/signoff.csv`` of
release 1.4 come from this run (``42d8787``).

The run started at 21:55:00 and wrote the GDS at 23:39 (1 hour 44 minutes).
Synthesis gave 54,208 cells (53,599 in release 1.3), and the floorplan read
55% utilization. The detailed route took 1 hour 10 minutes (22:13 to 23:23,
peak memory 25.7 GB), with 17,973, 2,606, 1,972, 52, 5, 2, 2 and 0 markers
after its eight iterations (release 1.3: 18,226, 2,973, 2,325, 64, 5, 5, 0).
Global route had no overflow (M2 50.3%, M3 46.5%, M4 41.3% used).

Repairs
-------

The repair after the clock tree found 60 setup endpoints and 1,148 hold
endpoints under its margins and stopped at +9.35 ps of hold (RSZ-0064;
release 1.3: 1,220 endpoints, +5.42 ps). The repair after global route
buffered 17 nets for slew, repaired 94 setup endpoints and found 116 hold
endpoints, for which it inserted 117 hold buffers (release 1.3: 498 and
634). The routed repair reached +40.4 ps of setup at SS with 692 swaps by its
rules and put 3,124 of 3,967 SLVT logic cells back to LVT:

.. code-block:: text

   [INFO FLW-0914] ECO: 3124 of 3967 SLVT logic cells went back to LVT.
   ECO after WC max worst slack 40.4, tns 0.0
   ECO after BC min worst slack 5.1, tns 0.0
   [INFO FLW-0910] ECO: 3816 cells changed threshold voltage: 692 swaps by the rules above, 3124 by leakage recovery, 0 cells by repair_timing.

Verdicts of the recording runs
------------------------------

.. code-block:: text

   PASS  faults       13 of 13 items passed, 157 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=54200 ... cell_area_um2=7109.1 wire_length_um=4.8888e+05 power_mw=42.271 period_ns=1.176 setup_slack_ns=0.1125 hold_slack_ns=0.003531 ...
   SIGNOFF PASS milarite_stlf: 30 passed; not applicable: frozen, antenna, levels, record

   figures: ... cell_area_um2=7109.1 wire_length_um=4.8888e+05 power_mw=47.751 period_ns=1 setup_slack_ns=0.04041 hold_slack_ns=0.003531 ...
   SIGNOFF PASS milarite_stlf_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

The new Liberty views differ from release 1.3's. The LEF, the pin order and
the SDC of both grades are byte for byte release 1.3's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``pass_12``)
     - Release 1.4 (this run)
   * - Setup at SS, 850 MHz and 1 GHz
     - +98.7 ps, +37.7 ps
     - +112.5 ps, +40.4 ps
   * - Hold at FF
     - +2.7 ps
     - +3.5 ps
   * - Power at TT, workload, 850 MHz and 1 GHz
     - 42.24 mW, 47.72 mW
     - 42.27 mW, 47.75 mW
   * - SRAMs at 850 MHz (estimates)
     - 29.10 mW
     - 29.10 mW
   * - Cell area
     - 7,079.7 um²
     - 7,109.1 um²
   * - Synthesis cells
     - 53,599
     - 54,208 (54,200 as the sign-off command counts them)
   * - Wire length
     - 499,232 um
     - 488,883 um
   * - Port skew of ``core_clk`` at SS
     - 36.6 ps
     - 23.0 ps
   * - Clock-pin slew at TT
     - 30.6 ps
     - 33.7 ps
   * - Static IR drop, VDD and VSS
     - 0.71%
     - 0.71%, 0.62%

The SRAM figure is the sum of the eight macros in the power check's
instance table and the 1.2 mW that the limits add for each. Leakage and the
clock network's share were not broken out for this run.

``make worst-paths`` on this build with the sign-off parasitics, at the 1
GHz period of the flow's SDC, puts the worst setup path in L3's forwarded
data, as in release 1.3, and the worst hold path on a scan input in the
functional mode:

.. code-block:: text

   40.4  setup  u_lookup1.l3_src_sel[66]  ->  u_merge1.fwd_data[60]   skew -41.8
    3.5  hold   scan_in[1]                ->  u_fwd_buf.g_slot[28].offset[2]
    5.1  hold   u_lookup1.l1_pc[15]       ->  u_lookup1.u_way0.u_macro

No training path is among the five worst setup paths of either mode.

Training runs on release 1.3's RTL
----------------------------------

The testbench built with the RTL of ``0d9c391`` and the vectors of this
release fails each new run on its first occurrence that the mended rules
forward:

.. code-block:: text

   learn_hot:  BENCH FAIL   MISMATCH core cycle 298 fwd0_bytes expected f0 seen 0
   hot_replay: BENCH FAIL   MISMATCH core cycle 333 fwd1_bytes expected ff seen 0
   dead_set:   BENCH FAIL   MISMATCH core cycle 763 fwd0_bytes expected ff seen 0

The same benches built with each planted fault ``t1`` to ``t3`` on the
mended RTL fail their named run (and ``t1`` all three, ``t2`` also
``learn_hot``). These benches were built by hand outside the build folder and
are not part of the project.

Hold cells by stage
-------------------

``make hold-stages`` on this build:

.. list-table::
   :header-rows: 1

   * - Database
     - Release 1.3 (``pass_13``)
     - Release 1.4 (this run)
   * - ``4_cts.odb``
     - 1,156 ``HB4xp67_ASAP7_75t_R``
     - 1,059 ``HB4xp67_ASAP7_75t_R``
   * - ``5_1_grt.odb``
     - 1,788
     - 1,173: 1,046 ``HB4xp67_ASAP7_75t_R``, 117 ``BUFx2_ASAP7_75t_L``, 10 ``BUFx4_ASAP7_75t_SL``
   * - ``6_final.odb``
     - 1,788
     - 1,173: the same, the 10 ``BUFx4`` as LVT

The repair after global route found 116 endpoints under its margin against
498 in release 1.3, with the same flow and settings. Why the input captures
needed fewer hold buffers on this placement was not traced.

Not done in this run: the project's own checks (they ran in ``pass_15`` on
the same layout) and the placement of the first-iteration markers by
region.
