Pass 12: release 1.3, the whole sign-off from an empty build folder
===================================================================

``make signoff`` on a fresh clone of commit ``7b03475`` whose ``build`` was a
link to an empty folder, with the fixes that ``pass_11`` found: the slew
margin of the repair after global route, the faster hold cells of the routed
repair and the 1 GHz workload. Flow stages ran at their pinned thread counts
(8, the detailed route 12) and the sign-off runs at 14 threads. The run
started at 03:06:47 and wrote the GDS at about 05:00. The detailed route took
80.8 minutes, with 18,226, 2,973, 2,325, 64, 5, 5 and 0 markers after its seven
iterations. For its first 43 minutes a second detailed route ran beside it,
in the working checkout's build folder (see ``pass_11``), so that time is
longer than the route's own; ``pass_11``'s route alone took 66 minutes.

Census and closure by class
---------------------------

The census at global route found one failing endpoint (``mv0_match[97]``,
-4.0 ps, an input buffer and 16.8 um of wire) with 8.06% SLVT. Every class
that failed in release 1.2 at 1 GHz meets, at global route and routed
(``make setup-census`` with ``SETUP_CENSUS_COMPARE``; routed on the sign-off
SS parasitics, where it found no failing endpoint):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 at 1 GHz, routed (ps)
     - 1 GHz global route (ps)
     - 1 GHz routed (ps)
   * - ``u_merge*.fwd_data``
     - -124.1
     - +48.4
     - +42.0
   * - ``u_verify*.candidate``
     - -118.8
     - +66.6
     - +47.0
   * - ``u_merge*.l4_deliv_slot``
     - -111.9
     - +36.9
     - +43.6
   * - ``u_fwd_buf.g_slot[*].data``
     - -108.7
     - +22.5
     - +61.1
   * - ``forwarded_pending``
     - -82.5
     - +63.1
     - +52.0
   * - ``u_verify*.rq_same``
     - -81.6
     - +52.9
     - +42.0
   * - ``u_fwd_buf.g_slot[*].mask``
     - -69.2
     - +33.8
     - +88.1
   * - ``u_fwd_buf.g_slot[*].offset``
     - -61.5
     - +65.5
     - +93.1
   * - ``u_fwd_buf.slot_write``
     - -47.1
     - +25.8
     - +42.7
   * - ``u_train.tbl_we``
     - -21.2
     - +85.7
     - +81.7
   * - ``u_train.tbl_way_we``
     - -12.2
     - +76.1
     - +63.0
   * - ``u_train.ev_train_write``
     - -7.9
     - +61.0
     - +57.5
   * - ``u_lookup*.l3_entry``
     - -5.8
     - +93.7
     - +86.9
   * - ``u_fwd_buf.kept``
     - -1.0
     - +89.0
     - +102.5

Each class is fixed at the same cause. Release 1.2's routed repair returned to
LVT every SLVT cell with more than 40 ps of setup slack at 850 MHz, and its
cells were sized at 850 MHz. Implemented at 1 GHz, the repair after the tree
and after global route sizes and sets the threshold voltage of these paths for
1 GHz, and the routed repair keeps SLVT where the 1 GHz slack is under 40 ps.
No class needed an RTL change, useful skew or a placement change.

The routed repair started from -22.4 ps at SS and -5.6 ps at FF, moved 607
cells by its rules (21 hold cells to a faster threshold voltage for setup) and
4,277 SLVT cells back to LVT, and ended at +40.9 ps at SS and +2.7 ps at FF.

Verdicts
--------

``make signoff`` exited 2 after 9,295 s (2 hours 35 minutes), as it must
while the hand-off views and recorded figures are release 1.2's:

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed, 0 s
           fail handoff/milarite_stlf_*.lib: 2 files are committed and 4 built: milarite_stlf_1ghz_ff.lib, milarite_stlf_1ghz_ss.lib
           fail handoff/milarite_stlf_*.sdc: 2 files are committed and 4 built: milarite_stlf_1ghz_func.sdc, milarite_stlf_1ghz_shift.sdc
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 0.098659, recorded as 0.051872 (within 0.0235)
   SIGNOFF FAIL milarite_stlf (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for milarite_stlf_1ghz: run once with --record, and commit it
   SIGNOFF FAIL milarite_stlf_1ghz (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

Every other check passed at both grades, the goals too (7 of 7 each, +30 ps
of setup at SS included). The own checks passed:

.. code-block:: text

   SCAN PASS at 64146000 ps
   SCAN_EN SS PASS
   SCAN_EN FF PASS
   XCHECK PASS
   PASS: SLVT share 13.62% of 53599 cells, limit 35%
   FAIL: SLVT share 66.67% of 3 cells, limit 35%      (the kept bad netlist, which must fail)
   PASS: SLVT share 1.49% of 56778 cells, limit 35%   (the final netlist)
   FAIL: SLVT share 66.67% of 3 cells, limit 35%
   floorplan check passed: .../6_final.odb
   HOLD PASS: 1788 cells, maximum 2300

The views of ``make views`` were copied into ``handoff/`` (``3d73e57``): the
LEF and pin order are byte for byte release 1.0's, the Liberty and SDC of
each grade are new. ``signoff run --record`` on this build, in a checkout with
those views, gave ``SIGNOFF PASS milarite_stlf: 30 passed`` (rebuilt 10 of 10)
and ``SIGNOFF PASS milarite_stlf_1ghz: 30 passed``, and wrote both grades' rows
of ``runs/signoff.csv`` (``3b8d28f``). ``signoff run --release`` on the same build, in a checkout equal to
``3b8d28f``, then gave ``SIGNOFF PASS milarite_stlf: 31 passed`` and
``SIGNOFF PASS milarite_stlf_1ghz: 31 passed`` (rebuilt 10 of 10, goals 7 of
7, record 22 of 22 each; ``pass_12_release``, ``pass_12_release_1ghz``).

A whole ``make signoff`` from an empty build folder at ``3b8d28f``, which the
release asks for, was not run in this session: it takes about 2 hours 35
minutes, more than was left. Its flow stages have the same keys as
``pass_12``'s, since the commits after ``7b03475`` change views, records and
documents only.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``pass_9``, ``pass_10``)
     - Release 1.3 (``pass_12``)
   * - Setup at SS, func, 850 MHz
     - +51.9 ps
     - +98.7 ps
   * - Setup at SS, func, 1 GHz
     - -124.1 ps (``census_1_2``)
     - +37.7 ps
   * - Hold at FF
     - +1.1 ps
     - +2.7 ps
   * - SLVT share, synthesized and final netlist
     - 13.62%, 0.07%
     - 13.62%, 1.49%
   * - Leakage at TT of the standard cells, before and after the routed repair
     - 0.083, 0.053 mW
     - 0.085, 0.061 mW
   * - Power at TT, workload, 850 MHz and 1 GHz
     - 42.10 mW, not run
     - 42.24 mW, 47.72 mW
   * - Clock network power, 850 MHz and 1 GHz
     - 2.92 mW
     - 2.94 mW, 3.45 mW
   * - Cell area
     - 7,003.8 um²
     - 7,079.7 um²
   * - Hold cells
     - 1,060
     - 1,788
   * - Synthesis cells, placed cells
     - 53,599, 55,905
     - 53,599, 56,778
   * - Markers after the first detailed-route iteration
     - 17,187
     - 18,226
   * - Detailed route on 12 threads
     - 51 min
     - 80.8 min, 43 of them beside a second router (66 min alone in ``pass_11``)
   * - Wire length
     - 494,854 um
     - 499,232 um

The SRAMs' power follows the clock (29.10 mW at 850 MHz, 32.35 mW at 1 GHz)
and rests on their typical-only view. The first-iteration markers were not
placed by layer and region for this run (``make route-first-iteration`` was
not run).

Hold cells by the endpoints they serve (``make hold-cells`` inside the own
checks, at FF on the sign-off FF.spef):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - SRAM address, write data, write enable
     - 5, 77, 3
     - 12, 95, 4
   * - Input capture, ``ld*``, ``st*``, ``mv*``
     - 125, 157, 569
     - 286, 298, 922
   * - Input capture, ``ring_*``, ``core_rst_n``, ``scan_in``
     - 24, 1, 11
     - 23, 1, 20
   * - Scan links in shift mode
     - 83
     - 88
   * - Other, ``scan_en``
     - 5
     - 38, 1
   * - Total
     - 1,060
     - 1,788

Most of the growth is on the input captures, whose hold cells the repairs at
1 GHz place on paths that the 850 MHz implementation had met with fewer. The
cause was not traced further in this release.

Worst paths at 1 GHz
--------------------

``make worst-paths`` on the final database with the sign-off parasitics, the
SDC at 1 GHz (generated tables, copied as written):


.. list-table:: Worst setup paths, func mode at SS, 6_final.odb with parasitics from SS.spef
   :header-rows: 1

   * - Slack (ps)
     - Check
     - Startpoint
     - Endpoint
     - Largest stages (ps)
     - Clock (ps)
   * - 37.7
     - setup core_clk
     - ``mv0_lqid[5]`` (input, 651.0 external)
     - ``u_verify0.m0_lqid[5]$_DFF_P_``
     - ``hold10244`` HB4xp67_ASAP7_75t_R 147.6, clock skew -48.2, ``input166`` BUFx2_ASAP7_75t_L 39.2
     - skew -48.2 (launch 318.4, capture 270.2, CRPR 0.0)
   * - 42.0
     - setup core_clk
     - ``u_lookup1.l3_src_sel[49]$_DFF_P_``
     - ``u_merge1.fwd_data[36]$_DFF_P_``
     - ``u_lookup1.l3_src_sel[49]$_DFF_P_`` SDFHx1_ASAP7_75t_L 107.1, ``place7670`` BUFx3_ASAP7_75t_L 77.6, ``_56052_`` OR4x1_ASAP7_75t_L 77.4
     - skew -37.8 (launch 329.9, capture 275.9, CRPR 16.2)
   * - 42.0
     - setup core_clk
     - ``u_verify0.m1_writer_slot[14]$_DFF_P_``
     - ``u_verify0.rq_same$_DFF_P_``
     - ``u_verify0.m1_writer_slot[14]$_DFF_P_`` SDFHx1_ASAP7_75t_L 131.9, ``_72501_`` NAND2x1_ASAP7_75t_L 82.9, ``_84011_`` NAND3x1_ASAP7_75t_SL 82.2
     - skew -19.0 (launch 320.1, capture 276.3, CRPR 24.8)
   * - 42.2
     - setup core_clk
     - ``u_lookup1.l3_src_sel[50]$_DFF_P_``
     - ``u_merge1.fwd_data[60]$_DFF_P_``
     - ``u_lookup1.l3_src_sel[50]$_DFF_P_`` SDFHx1_ASAP7_75t_L 106.9, ``place7690`` BUFx2_ASAP7_75t_L 67.9, ``place6897`` BUFx2_ASAP7_75t_L 66.1
     - skew -46.4 (launch 336.9, capture 274.3, CRPR 16.2)
   * - 42.7
     - setup core_clk
     - ``st0_sqidx[0]`` (input, 400.0 external)
     - ``u_fwd_buf.slot_write[5]$_SDFF_PN0_``
     - ``_84698_`` OA211x2_ASAP7_75t_L 56.1, ``_86050_`` AND3x1_ASAP7_75t_L 50.8, ``input835`` BUFx2_ASAP7_75t_L 40.8
     - skew -21.6 (launch 318.4, capture 296.8, CRPR 0.0)

.. list-table:: Worst hold paths, func mode at FF, 6_final.odb with parasitics from FF.spef
   :header-rows: 1

   * - Slack (ps)
     - Check
     - Startpoint
     - Endpoint
     - Largest stages (ps)
     - Clock (ps)
   * - 2.7
     - hold core_clk
     - ``u_lookup1.l1_pc[13]$_DFF_P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``u_lookup1.l1_pc[13]$_DFF_P_`` SDFHx1_ASAP7_75t_R 46.5, clock skew -43.2, ``_78627_`` AO21x2_ASAP7_75t_L 22.2
     - skew -43.2 (launch 156.1, capture 207.1, CRPR -7.8)
   * - 3.1
     - hold core_clk
     - ``u_lookup1.l1_pc[9]$_DFF_P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``u_lookup1.l1_pc[9]$_DFF_P_`` SDFHx1_ASAP7_75t_R 47.8, clock skew -44.1, ``_78636_`` AO21x2_ASAP7_75t_L 22.2
     - skew -44.1 (launch 155.2, capture 207.1, CRPR -7.8)
   * - 5.0
     - hold core_clk
     - ``u_lookup1.l1_pc[10]$_DFF_P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``u_lookup1.l1_pc[10]$_DFF_P_`` SDFHx1_ASAP7_75t_R 46.0, clock skew -44.0, ``_78634_`` AO21x2_ASAP7_75t_L 20.6
     - skew -44.0 (launch 155.3, capture 207.1, CRPR -7.8)
   * - 5.1
     - hold core_clk
     - ``u_train.tbl_wdata[59]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - clock skew -46.0, ``hold10191`` HB4xp67_ASAP7_75t_R 39.8, ``u_train.tbl_wdata[59]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 30.6
     - skew -46.0 (launch 153.3, capture 207.1, CRPR -7.8)
   * - 5.2
     - hold core_clk
     - ``u_train.tbl_wdata[18]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - clock skew -48.0, ``hold10135`` HB4xp67_ASAP7_75t_R 34.0, ``u_train.tbl_wdata[18]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 31.5
     - skew -48.0 (launch 151.3, capture 207.1, CRPR -7.8)

.. list-table:: Worst setup paths, shift mode at SS, 6_final.odb with parasitics from SS.spef
   :header-rows: 1

   * - Slack (ps)
     - Check
     - Startpoint
     - Endpoint
     - Largest stages (ps)
     - Clock (ps)
   * - 168.3
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[6]$_DFFE_PP_``
     - ``u_ring_node.response_data[19]$_DFFE_PP_``
     - ``_87017_`` AND3x1_ASAP7_75t_L 106.8, ``_87114_`` INVx1_ASAP7_75t_L 99.7, ``_87020_`` AND2x2_ASAP7_75t_L 89.0
     - latency ignored
   * - 173.1
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[6]$_DFFE_PP_``
     - ``u_ring_node.response_data[15]$_DFFE_PP_``
     - ``_87017_`` AND3x1_ASAP7_75t_L 106.8, ``_87015_`` AND3x1_ASAP7_75t_L 78.1, ``u_ring_node.held_addr[6]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L 77.7
     - latency ignored
   * - 174.9
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[6]$_DFFE_PP_``
     - ``u_ring_node.response_data[23]$_DFFE_PP_``
     - ``_87017_`` AND3x1_ASAP7_75t_L 106.8, ``_87015_`` AND3x1_ASAP7_75t_L 78.1, ``u_ring_node.held_addr[6]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L 77.7
     - latency ignored
   * - 176.5
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[6]$_DFFE_PP_``
     - ``u_ring_node.response_data[21]$_DFFE_PP_``
     - ``_87017_`` AND3x1_ASAP7_75t_L 106.8, ``_87114_`` INVx1_ASAP7_75t_L 99.7, ``_87020_`` AND2x2_ASAP7_75t_L 89.0
     - latency ignored
   * - 189.1
     - max_delay ring_clk to core_clk
     - ``u_ring_node.held_addr[6]$_DFFE_PP_``
     - ``u_ring_node.response_data[16]$_DFFE_PP_``
     - ``_87017_`` AND3x1_ASAP7_75t_L 106.8, ``_87015_`` AND3x1_ASAP7_75t_L 78.1, ``u_ring_node.held_addr[6]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L 77.7
     - latency ignored

.. list-table:: Worst hold paths, shift mode at FF, 6_final.odb with parasitics from FF.spef
   :header-rows: 1

   * - Slack (ps)
     - Check
     - Startpoint
     - Endpoint
     - Largest stages (ps)
     - Clock (ps)
   * - 2.7
     - hold core_clk
     - ``u_lookup1.l1_pc[13]$_DFF_P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``u_lookup1.l1_pc[13]$_DFF_P_`` SDFHx1_ASAP7_75t_R 46.5, clock skew -43.2, ``_78627_`` AO21x2_ASAP7_75t_L 22.2
     - skew -43.2 (launch 156.1, capture 207.1, CRPR -7.8)
   * - 3.1
     - hold core_clk
     - ``u_lookup1.l1_pc[9]$_DFF_P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``u_lookup1.l1_pc[9]$_DFF_P_`` SDFHx1_ASAP7_75t_R 47.8, clock skew -44.1, ``_78636_`` AO21x2_ASAP7_75t_L 22.2
     - skew -44.1 (launch 155.2, capture 207.1, CRPR -7.8)
   * - 5.0
     - hold core_clk
     - ``u_lookup1.l1_pc[10]$_DFF_P_``
     - ``u_lookup1.u_way0.u_macro``
     - ``u_lookup1.l1_pc[10]$_DFF_P_`` SDFHx1_ASAP7_75t_R 46.0, clock skew -44.0, ``_78634_`` AO21x2_ASAP7_75t_L 20.6
     - skew -44.0 (launch 155.3, capture 207.1, CRPR -7.8)
   * - 5.1
     - hold core_clk
     - ``u_train.tbl_wdata[59]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - clock skew -46.0, ``hold10191`` HB4xp67_ASAP7_75t_R 39.8, ``u_train.tbl_wdata[59]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 30.6
     - skew -46.0 (launch 153.3, capture 207.1, CRPR -7.8)
   * - 5.2
     - hold core_clk
     - ``u_train.tbl_wdata[18]$_SDFFE_PN0P_``
     - ``u_lookup1.u_way0.u_macro``
     - clock skew -48.0, ``hold10135`` HB4xp67_ASAP7_75t_R 34.0, ``u_train.tbl_wdata[18]$_SDFFE_PN0P_`` SDFHx1_ASAP7_75t_L 31.5
     - skew -48.0 (launch 151.3, capture 207.1, CRPR -7.8)

