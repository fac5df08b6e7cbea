Pass 9: release 1.2 with the clock leaves sized down
====================================================

``pass_8`` passed every check but the power goal (42.90 mW against 42.5 mW).
Its instance table put 3.64 mW in the 1,184 ``BUFx12`` of the clock tree, most
of them leaves driving five to a dozen sinks, while the routed clock-pin slew
was 24.8 ps against the 60 ps limit. Commit ``0f61cc5`` sizes each leaf buffer
down after the tree is built and split: the smallest of ``BUFx6f``, ``BUFx8``
and ``BUFx10`` whose sinks' estimated slew at SS stays within 45 ps
(``CTS_LEAF_SLEW``), else the ``BUFx12`` stays.

The run is ``make signoff`` in a build folder that held a copy of
``pass_8``'s flow folder. Synthesis, floorplan and placement ran again
(their stage keys name the checkout's path) and gave the same 53,599 cells;
the clock tree and every later stage ran on the new commit. The detailed
route (12 pinned threads) shared the machine for its first 9 minutes with
a second router, which stopped without writing its report.

Routed repair stopped
---------------------

At ``0f61cc5`` the routed repair stopped at its first setup move:

.. code-block:: text

   [INFO RSZ-0099] Repairing 2 out of 2 (100.00%) violating endpoints...
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

With the 40 ps margin of ``ECO_SETUP_MARGIN`` two endpoints were under it
(+37.8 ps), so ``repair_timing`` made its first move on a routed database;
in ``pass_8`` it had found none. The stage's own swaps go through the same
``swapMaster`` and had passed. Commit ``3eeb4de`` replaces the call by the
stage's own moves: the data cells of each path under the margin become SLVT,
a round at a time, with clock cells and hold cells left alone. Rerun on the
same routed database, 11 cells moved to SLVT for setup, and the stage ended at
+44.0 ps at SS and +4.1 ps at FF.

Verdict
-------

The sign-off run inside ``make signoff``, with ``tb/pending`` as committed:

.. code-block:: text

   FAIL  goals        8 of 11 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row milarite_stlf:goals:cell_area_um2: remove the row
           fail pending/power_mw: nothing fails under the pending row milarite_stlf:goals:power_mw: remove the row
           fail pending/setup_slack_func_SS_ns: nothing fails under the pending row milarite_stlf:goals:setup_slack_func_SS_ns: remove the row
   SIGNOFF FAIL milarite_stlf (not signed off): 28 passed; failed: goals; open: rebuilt, record; not applicable: frozen, antenna, levels

All three goals passed, so only their rows failed. The own checks passed:

.. code-block:: text

   SCAN PASS at 64146000 ps
   SCAN_EN SS  all         5979    1066.7      52.0     279.5   +4613.4  u_verify1.m1_writer_slot[11]$_DFF_P_/SE
   XCHECK PASS
   SLACK WC     setup 43.1 ps, tns 0.0 ps, hold 11.4 ps, tns 0.0 ps
   SLACK BC     setup 222.0 ps, tns 0.0 ps, hold 4.1 ps, tns 0.0 ps
   PASS: SLVT share 13.62% of 53599 cells, limit 35%
   floorplan check passed: .../6_final.odb
   HOLD PASS: 1060 cells, maximum 2300

``make handoff`` then renewed the two Liberty views from this run. The LEF,
the pin order and both SDC files that ``make views`` wrote are byte for byte
the committed ones of release 1.0. The pending rows were removed, and
``signoff run --record -j 14`` on the same build wrote release 1.2's 20
figures into ``runs/signoff.csv`` and gave:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS milarite_stlf: 30 passed; not applicable: frozen, antenna, levels, record

Release 1.1's rows of the ECO configuration left ``runs/signoff.csv`` with
that configuration; they stay at ``b26b322``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``pass_7``)
     - ``pass_8``
     - ``pass_9``
   * - Synthesis cells
     - 53,750
     - 53,599
     - 53,599
   * - Hold cells in the final netlist
     - 4,070
     - 1,072
     - 1,060 (1,024 after the tree, 36 at global route)
   * - Placed cells, cell area
     - 58,952, 7,414.1 um²
     - 55,917, 7,088.8 um²
     - 55,905, 7,003.8 um²
   * - SLVT share of the final netlist
     - 6.19%
     - 0.05%
     - 0.07% (40 cells), 8.10% before the routed repair
   * - Leakage at TT, sign-off (standard cells by ``make leakage``)
     - 1.15 mW
     - 1.10 mW (0.055 mW)
     - 1.10 mW (0.053 mW, 0.083 mW before the routed repair)
   * - Power at TT, ``workload`` run
     - 42.66 mW
     - 42.90 mW
     - 42.10 mW
   * - of it the clock network, the SRAMs
     - 3.68, 29.10 mW
     - 3.72, 29.11 mW
     - 2.92, 29.11 mW
   * - Setup at SS, func mode
     - +17.1 ps
     - +48.1 ps
     - +51.9 ps
   * - Hold at FF
     - +5.3 ps
     - +3.8 ps
     - +1.1 ps
   * - Clock latency, skew, port skew at SS
     - 300.5, 38.8, 22.5 ps
     - 302.1, 52.1, 33.4 ps
     - 297.8, 54.5, 33.3 ps
   * - Clock-pin slew at TT
     - 29.0 ps
     - 24.8 ps
     - 31.3 ps
   * - Markers after the first detailed-route iteration
     - 17,763 (release 1.0's layout)
     - 17,356
     - 17,187
   * - Detailed route: iterations, markers, time on 12 threads
     - 8, 51 min
     - 7 (17,356, 2,609, 2,021, 36, 5, 5, 0), 57 min
     - 7 (17,187, 2,550, 1,978, 42, 5, 5, 0), 55 min
   * - Wire length
     - 491,804 um
     - 495,240 um
     - 494,854 um
   * - Static IR drop, DRC, LVS
     - 0.71%, clean, clean
     - 0.71%, clean, clean
     - 0.71%, clean, clean

At the clock tree, 953 leaves took a ``BUFx6f`` and 8 a ``BUFx8``, and the
clock power estimated at SS fell from 5.02 to 3.86 mW. The mean arrival at
the flops fell by 4 to 8 ps, since the smaller leaves load the level above less,
and the port registers stayed within -11.8 to +21.8 ps of the mean.

Worst paths
-----------

``make worst-paths`` on the final database with the sign-off parasitics:

.. code-block:: text

   func, setup at SS
     +51.9  u_lookup1.l3_src_sel[6]  ->  u_merge1.fwd_data[35]
     +52.5  u_lookup1.l3_src_sel[6]  ->  u_merge1.fwd_data[34]
     +52.7  u_lookup1.l3_src_sel[6]  ->  u_merge1.fwd_data[36]
     +52.8  u_lookup1.l3_src_sel[6]  ->  u_merge1.fwd_data[39]
     +56.1  u_lookup1.l3_src_sel[6]  ->  u_merge1.fwd_data[11]
   func, hold at FF
     +1.1   scan_in[13] (input)      ->  u_lookup1.l3_entry[45] (SI)
     +2.7   st0_data[11] (input)     ->  u_fwd_buf.cap_data[11]
     +2.8   st0_data[50] (input)     ->  u_fwd_buf.cap_data[50]
     +3.0   scan_in[15] (input)      ->  u_train.tbl_wdata[42] (SI)
     +4.1   u_lookup1.l1_pc[4]       ->  u_lookup1.u_way0.u_macro
   shift, setup at SS
     +345.5 u_ring_node.held_addr[6] ->  u_ring_node.response_data[15], then [23], [19], [21], [16]
   shift, hold at FF
     +4.1   u_lookup1.l1_pc[4]       ->  u_lookup1.u_way0.u_macro, then l1_pc[2], tbl_wdata[40], [14], [0]

The counter increment and the slot-gate enables, release 1.1's two worst
setup paths, are no longer among them.

Weaknesses
----------

- Hold at FF is +1.1 ps, on a ``scan_in`` capture timed in func mode, and the
  input captures of ``st0_data`` follow at +2.7 ps. The routed repair aims at
  5 ps and stops after four rounds.
- The leaf sizes were judged on estimated slews only; the routed slew rose
  from 24.8 to 31.3 ps at TT.
