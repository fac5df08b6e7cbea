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

The project's own checks (``make signoff-checks-eco1``) passed on the ECO's
netlist and database: the scan shift through all 17 chains (chain 8 with 371
flops) with no mismatch in 2,304 bits of any chain and no scan-enable
violation in 12,810 clock edges; the scan-enable tree (latest arrival
1,123.9 ps at SS, margin +4,539.1 ps, 6,072 pins); the four-state run of the
patched RTL; the clock report; the shape check on the resynthesized and the
final netlist; the SLVT share (12.91% of the resynthesized netlist, 6.19% of
the final one); and the floorplan check.
