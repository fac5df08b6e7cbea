Pass 11: release 1.3's first implementation at 1 GHz
====================================================

The first run of the flow at 1 GHz, in the working build folder at commits
``3d644d5`` and ``67512a2`` (the constraints with the period as a variable, the
flow at ``CORE_PERIOD_PS`` 1000, the second sign-off configuration), with the
routed repair run again at ``835c556``. It decided three changes, which
``pass_12`` carries.

Census of release 1.2 at 1 GHz
------------------------------

``make setup-census`` on release 1.2's routed database (``pass_10``) with the
SS parasitics of its sign-off run, timed with the 1 GHz constraints, finds the
600 failing endpoints that the sign-off slack check counts. Levels and wire
are those of each class's worst path from its startpoint (wire as the sum of
the Manhattan distances between the cells on it). The last three columns come
from making every data cell of the class's failing paths SLVT, four rounds at
most, and timing again; the cells then go back.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Levels (logic)
     - Wire (um)
     - SLVT swaps
     - Worst after (ps)
     - SLVT share after
   * - ``u_merge*.fwd_data``
     - 128
     - -124.1
     - 13 (11)
     - 202
     - 511
     - -27.2
     - 0.99%
   * - ``u_verify*.candidate``
     - 25
     - -118.8
     - 19 (16)
     - 112
     - 307
     - 0
     - 0.62%
   * - ``u_merge*.l4_deliv_slot``
     - 80
     - -111.9
     - 13 (11)
     - 215
     - 321
     - -3.3
     - 0.65%
   * - ``u_fwd_buf.g_slot[*].data``
     - 269
     - -108.7
     - 19 (12)
     - 208
     - 639
     - -73.6
     - 1.21%
   * - ``forwarded_pending``, ``u_verify*.rq_same``
     - 4
     - -82.5
     - 15 to 23
     - 88 to 230
     - 130
     - 0
     - 0.22%
   * - ``u_fwd_buf.g_slot[*].mask``, ``.offset``
     - 54
     - -69.2
     - 18 to 19
     - 135 to 155
     - 203
     - 0
     - 0.34%
   * - ``u_fwd_buf.slot_write``
     - 32
     - -47.1
     - 14 (10)
     - 32
     - 181
     - 0
     - 0.40%
   * - ``u_train.*``, ``u_lookup*.l3_entry``, ``u_fwd_buf.kept``
     - 8
     - -21.2
     - 12 to 26
     - 70 to 472
     - 105
     - 0
     - 0.11%
   * - All at once
     - 600
     - -124.1
     -
     -
     - 2,044
     - -73.6 (20 left)
     - 3.73%

Release 1.2 had 0.07% SLVT, because its routed repair put back to LVT every
SLVT cell with more than 40 ps of setup slack at 850 MHz, and 176 ps more cycle
left nearly all of them that much. Its netlist was also sized at 850 MHz. The
slot data of S1 and the forwarded data of L3 do not close by threshold voltage
alone on that database, which points at sizing and buffering rather than at
the RTL.

The 1 GHz implementation
------------------------

Synthesis maps for area and is not given the period (``SYNTH_ARGS = -noabc``),
so its netlist equals release 1.2's but for the source paths in its
attributes: 53,599 cells, 13.62% SLVT. The repair after the tree and after
global route then works at 1 GHz. At global route the census finds one failing
endpoint, and every class that failed in release 1.2 meets:

.. code-block:: text

   CENSUS 5_1_grt.odb, global route estimate, core_clk period 1000.000000 ps
   CENSUS cells 56730, SLVT 4575 (8.06%), failing endpoints 1
   CENSUS u_verify*.m0_match,1,-4.0,1,0,16.8,mv0_match[97],1,0.0,0,8.07

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 routed (ps)
     - 1 GHz global route (ps)
   * - ``u_merge*.fwd_data``
     - -124.1
     - +41.0
   * - ``u_verify*.candidate``
     - -118.8
     - +66.6
   * - ``u_merge*.l4_deliv_slot``
     - -111.9
     - +36.9
   * - ``u_fwd_buf.g_slot[*].data``
     - -108.7
     - +22.5
   * - ``forwarded_pending``
     - -82.5
     - +63.1
   * - ``u_verify*.rq_same``
     - -81.6
     - +52.9
   * - ``u_fwd_buf.g_slot[*].mask``
     - -69.2
     - +33.8
   * - ``u_fwd_buf.g_slot[*].offset``
     - -61.5
     - +62.4
   * - ``u_fwd_buf.slot_write``
     - -47.1
     - +25.8
   * - ``u_train.tbl_we``, ``tbl_way_we``, ``ev_train_write``
     - -21.2, -12.2, -7.9
     - +85.7, +76.1, +61.0
   * - ``u_lookup*.l3_entry``, ``u_fwd_buf.kept``
     - -5.8, -1.0
     - +93.1, +89.0

No class is over its stage budget by structure at 1 GHz, so the RTL stays as
it is. The detailed route took 66 minutes on 12 threads, with 17,888, 2,776,
2,180, 66, 8, 8 and 0 markers after its seven iterations.

Routed repair held by hold cells
--------------------------------

The routed database read -28.5 ps at SS and -6.2 ps at FF. The routed repair
ended at +6.4 ps at SS, on the match-vector captures:

.. code-block:: text

   651.0  967.9 v input external delay
     3.9  971.8 v mv0_match[97] (in)
   119.2 1091.0 v hold9130/Y (HB4xp67_ASAP7_75t_R)
    30.4 1121.4 v input420/Y (BUFx2_ASAP7_75t_SL)
   106.8 1228.2 v hold9131/Y (HB4xp67_ASAP7_75t_R)
         1228.3   data arrival time
            6.4   slack (MET)

Two RVT hold cells take 226 ps of the 314 ps that the port leaves at SS, and
the repair skipped hold cells. Commit ``835c556`` lets a hold cell on a setup
path take the next faster threshold voltage while everything behind it keeps
the 5 ps hold margin at FF, and tries that after each round's path walk. (A
first version timed the block inside the walk and stopped with signal 11 in
``sta::Path::vertex``, since new delays invalidate the paths.) Run again on the
same routed database, 22 hold cells moved and the repair ended at +39.1 ps at
SS and +2.2 ps at FF, with 4,286 SLVT cells back to LVT.

Verdicts
--------

Both sign-off runs on this build failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 117 s
           fail slew/func/SS: 1 pins over; worst scan_out_2_buffer/A 0.3259 ns (at most 0.32)
   FAIL  power        3 of 4 items passed, 224 s
           fail period/core_clk: the workload test=workload runs core_clk at 1.176 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload
   SIGNOFF FAIL milarite_stlf_1ghz (not signed off): 26 passed; failed: power, ir, electrical, rebuilt, record; not applicable: frozen, antenna, levels

The 850 MHz run failed electrical, rebuilt (the 1 GHz views are not yet
committed) and record (setup +106.0 ps against release 1.2's +51.9 ps).
Setup at SS was +39.1 ps at 1 GHz and +106.0 ps at 850 MHz, hold +2.2 ps at
FF, cell area 7,071.7 um², power 42.24 mW at 850 MHz.

- The slew: ``scan_out_2_buffer/A`` hangs on the net from
  ``u_fwd_buf.g_slot[14].offset[1]`` at (68.4, 58.9) um, which also drives six
  ``NOR2x1`` beside it, to the port buffer at (109.2, 3.2) um. It read
  375.8 ps at SS with an LVT driver after routing and passed the repair at
  global route. The routed repair made the driver SLVT (325.9 ps), and a swap
  can do no more. Commit ``7f1dfad`` makes the repair after global route
  buffer every net within 20% of the slew limit (``GRT_SLEW_MARGIN``), and the
  global-route stage key now covers its hook.
- The power check runs the workload at the period of the func mode, and the
  bench runs the period its vectors carry. Commit ``7b03475`` adds
  ``workload_1ghz``, the workload run made by the testbench's generator at
  1000 ps (``scripts/grade_vectors.py``), as the 1 GHz configuration's power
  workload. ``signoff run --only power`` on this build then passed with
  47.72 mW.

Own checks
----------

Inside this build's ``make signoff`` the scan shift through all 17 chains, the
scan-enable report at SS and FF (latest arrival 800.2 ps at SS against the
five-cycle budget of 5,000 ps), the four-state run, the shape check and the
SLVT share of the synthesized netlist passed. The SLVT share of the final
netlist, the floorplan check and the hold-cell count did not run: the first of
them starts the flow's stages again, and with ``7f1dfad`` committed in the
same checkout meanwhile, its global route and detailed route started over
beside ``pass_12``'s detailed route. That second router was stopped after 43
minutes, since the two together left 1 GB of the machine's memory.
