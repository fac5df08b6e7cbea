ECO 1, run 3: port nets held and routed without their rule
==========================================================

The layout stage of ``eco1_2`` again on release 1.0's final database (commit
``76d620b``): the 1,183 untouched port nets held without guides, the two of
them with a non-default rule (``core_clk``, ``ring_clk``) routed without it
and given it back after the route, and the router bounded at 16 iterations.
The patch, its placement and the global route were those of ``eco1_1``.

.. code-block:: text

   [INFO FLW-0923] ECO: 26 cells added, 48 nets touched, 22 wires removed.
   [INFO GRT-0009] rerouting 48 nets.
   [INFO FLW-0924] ECO: 48 nets without wires before the detailed route.
   [INFO FLW-0927] ECO: 1183 port nets held as routed, 2 of them with a rule.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time
   * - 0
     - 280
     - 10 min 52 s
   * - 1
     - 157
     - 10 min 53 s
   * - 2
     - 161
     - 6 min 1 s
   * - 3
     - 21
     - 6 min 46 s
   * - 4
     - 2
     - 2 min 35 s
   * - 5
     - 2
     - 1 min 6 s
   * - 6
     - 0
     - 2 min 47 s

The router took 41 minutes on 12 threads (peak 25.9 GB) and the stage 44
minutes. No marker fell on the clock ports this time. The two markers of
iterations 4 and 5 lay between a signal net and the slot clock trunk
``clknet_0_u_fwd_buf.g_slot[1].slot_clk`` on M2, and the stubborn-tiles
iteration cleared them by moving the signal net. The total wire length is
491,803 um (491,195 in release 1.0), and the antenna check found nothing.

The flow's routed repair found nothing to swap on the ECO's own extraction:

.. code-block:: text

   ECO before WC max worst slack 17.1, tns 0.0
   ECO before BC min worst slack 5.3, tns 0.0
   [INFO FLW-0910] ECO: 0 cells changed threshold voltage: 0 swaps by the rules above, 0 cells by repair_timing.

The sign-off command's frozen check on the final database (``--only
frozen,goals``) passed every kept item, with the two new flops on CONTROL bit
0's clock leaf as the only allowed change, and the ECO's goals held:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 122 s
           note: clock_tree: frozen.except allows 2 changes
           pass cells_added: 26 (at most 40)
           pass cells_moved: 0 (at most 0)
   figures: cells_added=26 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=238

Sign-off
--------

``signoff run signoff/milarite_stlf_eco1.toml --record -j 7`` on this
database, after ``make eco1-views`` and ``make eco1-handoff`` from its
sign-off parasitics, wrote the rows of ``milarite_stlf_eco1`` in
``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  frozen       11 of 11 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  clocks       16 of 16 items passed, 829 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 215 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS milarite_stlf_eco1: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``pass_6``)
     - ECO 1 (``eco1_3``)
   * - Setup slack, worst mode and corner
     - +17.5 ps
     - +17.1 ps
   * - Hold slack, worst mode and corner
     - +5.2 ps
     - +5.3 ps
   * - Clock latency, skew, port skew (SS)
     - 300.0, 38.8, 22.6 ps
     - 300.5, 38.8, 22.5 ps
   * - Clock-pin slew at TT
     - 29.0 ps
     - 29.0 ps
   * - Power at TT, ``workload`` run
     - 42.66 mW
     - 42.66 mW
   * - Static IR drop
     - 0.71%
     - 0.71%
   * - Cell area
     - 7,411.2 um²
     - 7,414.1 um²
   * - Wire length
     - 491,195 um
     - 491,804 um
   * - DRC markers judged
     - 0
     - 0
   * - Cells added, removed, moved; nets rerouted
     - -
     - 26, 0, 0; 238

``signoff run signoff/milarite_stlf_eco1.toml --release -j 12 --out
build/signoff-release-eco1`` on the same database, after the recording run:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 146 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf_eco1: 32 passed; not applicable: antenna, levels

The project's own checks (``make signoff-checks-eco1``) passed on the ECO's
netlist and database: the scan shift through all 17 chains (chain 8 with 371
flops) with no mismatch in 2,304 bits of any chain and no scan-enable
violation in 12,810 clock edges; the scan-enable tree (latest arrival
1,123.9 ps at SS, margin +4,539.1 ps, 6,072 pins); the four-state run of the
patched RTL; the clock report; the shape check on the resynthesized and the
final netlist; the SLVT share (12.91% of the resynthesized netlist, 6.19% of
the final one); and the floorplan check.

Worst paths
-----------

``make worst-paths FLOW_VARIANT=eco1`` on the ECO's final database with its
sign-off parasitics, one corner and mode to a session (generated by
``scripts/worst_paths.tcl``). The worst setup path is release 1.0's, 0.4 ps
slower, and no path through the patch is among the five of any table. In
shift mode the worst path (a held address bit to response bit 0, under the
1,176 ps bound between the clocks) has 505.4 ps against 557.8 ps in release
1.0, because the held address flops now also drive the patch's decode.

.. list-table:: Worst setup paths, func mode at SS, 6_final.odb with parasitics from SS.spef
   :header-rows: 1

   * - Slack (ps)
     - Check
     - Startpoint
     - Endpoint
     - Largest stages (ps)
     - Clock (ps)
   * - 17.1
     - setup core_clk
     - ``u_lookup1.l3_src_sel[34]$_DFF_P_``
     - ``u_ring_node.counter[45]$_SDFF_PP0_``
     - ``u_lookup1.l3_src_sel[34]$_DFF_P_`` SDFHx1_ASAP7_75t_L 135.5, ``_52596_`` AOI22x1_ASAP7_75t_L 83.6, ``_52673_`` OR3x1_ASAP7_75t_L 80.2
     - skew -36.4 (launch 335.6, capture 275.1, CRPR 24.1)
   * - 22.9
     - setup core_clk
     - ``u_lookup1.l3_src_sel[34]$_DFF_P_``
     - ``u_ring_node.counter[46]$_SDFF_PP0_``
     - ``u_lookup1.l3_src_sel[34]$_DFF_P_`` SDFHx1_ASAP7_75t_L 135.5, ``_52596_`` AOI22x1_ASAP7_75t_L 83.6, ``_52673_`` OR3x1_ASAP7_75t_L 80.2
     - skew -36.3 (launch 335.6, capture 275.2, CRPR 24.1)
   * - 36.5
     - setup core_clk
     - ``u_lookup1.l3_src_sel[34]$_DFF_P_``
     - ``u_ring_node.counter[38]$_SDFF_PP0_``
     - ``u_lookup1.l3_src_sel[34]$_DFF_P_`` SDFHx1_ASAP7_75t_L 135.5, ``_52596_`` AOI22x1_ASAP7_75t_L 83.6, ``_52673_`` OR3x1_ASAP7_75t_L 80.2
     - skew -36.0 (launch 335.6, capture 275.5, CRPR 24.1)
   * - 38.2
     - setup core_clk
     - ``u_fwd_buf.cap_sqidx[11]$_DFF_P_``
     - ``u_fwd_buf.g_slot[7].u_gate.u_icg``
     - clock skew -180.8, ``_72680_`` AO21x2_ASAP7_75t_SL 99.1, ``_70468_`` INVx1_ASAP7_75t_SL 74.9
     - skew -180.8 (launch 328.9, capture 148.1, CRPR 0.0)
   * - 38.9
     - setup core_clk
     - ``u_lookup1.l3_src_sel[34]$_DFF_P_``
     - ``u_ring_node.counter[37]$_SDFF_PP0_``
     - ``u_lookup1.l3_src_sel[34]$_DFF_P_`` SDFHx1_ASAP7_75t_L 135.5, ``_52596_`` AOI22x1_ASAP7_75t_L 83.6, ``_52673_`` OR3x1_ASAP7_75t_L 80.2
     - skew -36.1 (launch 335.6, capture 275.4, CRPR 24.1)

.. list-table:: Worst hold paths, func mode at FF, 6_final.odb with parasitics from FF.spef
   :header-rows: 1

   * - Slack (ps)
     - Check
     - Startpoint
     - Endpoint
     - Largest stages (ps)
     - Clock (ps)
   * - 5.3
     - hold core_clk
     - ``u_train.tbl_wdata[50]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``hold10257`` HB4xp67_ASAP7_75t_L 36.9, clock skew -36.8, ``u_train.tbl_wdata[50]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 33.8
     - skew -36.8 (launch 154.1, capture 198.6, CRPR -7.7)
   * - 5.7
     - hold core_clk
     - ``u_train.tbl_wdata[36]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - clock skew -39.0, ``u_train.tbl_wdata[36]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 33.9, ``hold10175`` HB4xp67_ASAP7_75t_L 33.6
     - skew -39.0 (launch 151.9, capture 198.6, CRPR -7.7)
   * - 5.8
     - hold core_clk
     - ``u_train.tbl_wdata[30]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``hold10200`` HB4xp67_ASAP7_75t_L 37.5, clock skew -34.6, ``u_train.tbl_wdata[30]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 33.3
     - skew -34.6 (launch 156.3, capture 198.6, CRPR -7.7)
   * - 5.9
     - hold core_clk
     - ``u_train.tbl_wdata[54]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``hold10358`` HB4xp67_ASAP7_75t_L 35.4, clock skew -32.7, ``u_train.tbl_wdata[54]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 30.2
     - skew -32.7 (launch 158.2, capture 198.6, CRPR -7.7)
   * - 6.0
     - hold core_clk
     - ``u_train.tbl_wdata[57]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``hold10399`` HB4xp67_ASAP7_75t_L 35.1, ``u_train.tbl_wdata[57]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 30.9, clock skew -30.5
     - skew -30.5 (launch 160.4, capture 198.6, CRPR -7.7)

.. list-table:: Worst setup paths, shift mode at SS, 6_final.odb with parasitics from SS.spef
   :header-rows: 1

   * - Slack (ps)
     - Check
     - Startpoint
     - Endpoint
     - Largest stages (ps)
     - Clock (ps)
   * - 505.4
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[4]$_DFFE_PP_``
     - ``u_ring_node.response_data[0]$_DFFE_PP_``
     - ``u_ring_node.held_addr[4]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L 122.1, ``_86239_`` AND3x1_ASAP7_75t_L 101.4, ``place6589`` BUFx2_ASAP7_75t_L 86.1
     - latency ignored
   * - 507.0
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[4]$_DFFE_PP_``
     - ``u_ring_node.response_data[2]$_DFFE_PP_``
     - ``u_ring_node.held_addr[4]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L 122.1, ``_86239_`` AND3x1_ASAP7_75t_L 101.4, ``place6589`` BUFx2_ASAP7_75t_L 86.1
     - latency ignored
   * - 515.1
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[4]$_DFFE_PP_``
     - ``u_ring_node.response_data[14]$_DFFE_PP_``
     - ``u_ring_node.held_addr[4]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L 122.1, ``_86239_`` AND3x1_ASAP7_75t_L 101.4, ``place6589`` BUFx2_ASAP7_75t_L 86.1
     - latency ignored
   * - 515.5
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[4]$_DFFE_PP_``
     - ``u_ring_node.response_data[17]$_DFFE_PP_``
     - ``u_ring_node.held_addr[4]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L 122.1, ``_86239_`` AND3x1_ASAP7_75t_L 101.4, ``place6589`` BUFx2_ASAP7_75t_L 86.1
     - latency ignored
   * - 517.0
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[4]$_DFFE_PP_``
     - ``u_ring_node.response_data[9]$_DFFE_PP_``
     - ``u_ring_node.held_addr[4]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L 122.1, ``_86239_`` AND3x1_ASAP7_75t_L 101.4, ``place6589`` BUFx2_ASAP7_75t_L 86.1
     - latency ignored

.. list-table:: Worst hold paths, shift mode at FF, 6_final.odb with parasitics from FF.spef
   :header-rows: 1

   * - Slack (ps)
     - Check
     - Startpoint
     - Endpoint
     - Largest stages (ps)
     - Clock (ps)
   * - 5.3
     - hold core_clk
     - ``u_train.tbl_wdata[50]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``hold10257`` HB4xp67_ASAP7_75t_L 36.9, clock skew -36.8, ``u_train.tbl_wdata[50]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 33.8
     - skew -36.8 (launch 154.1, capture 198.6, CRPR -7.7)
   * - 5.7
     - hold core_clk
     - ``u_train.tbl_wdata[36]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - clock skew -39.0, ``u_train.tbl_wdata[36]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 33.9, ``hold10175`` HB4xp67_ASAP7_75t_L 33.6
     - skew -39.0 (launch 151.9, capture 198.6, CRPR -7.7)
   * - 5.8
     - hold core_clk
     - ``u_train.tbl_wdata[30]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``hold10200`` HB4xp67_ASAP7_75t_L 37.5, clock skew -34.6, ``u_train.tbl_wdata[30]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 33.3
     - skew -34.6 (launch 156.3, capture 198.6, CRPR -7.7)
   * - 5.9
     - hold core_clk
     - ``u_train.tbl_wdata[54]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``hold10358`` HB4xp67_ASAP7_75t_L 35.4, clock skew -32.7, ``u_train.tbl_wdata[54]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 30.2
     - skew -32.7 (launch 158.2, capture 198.6, CRPR -7.7)
   * - 6.0
     - hold core_clk
     - ``u_train.tbl_wdata[57]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``hold10399`` HB4xp67_ASAP7_75t_L 35.1, ``u_train.tbl_wdata[57]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 30.9, clock skew -30.5
     - skew -30.5 (launch 160.4, capture 198.6, CRPR -7.7)

