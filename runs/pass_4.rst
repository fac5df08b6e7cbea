Pass 4: the whole flow from an empty build folder, clock leaves split
=====================================================================

``make signoff`` on a fresh clone of commit ``349c3f2``, whose ``build`` was a
link to an empty folder, so that every stage ran from the committed files:
synthesis, floorplan, placement, the clock tree with the leaf split of
``trial_9``, global and detailed route (12 pinned threads), the routed
repair, fill, the final report and the GDS, then the sign-off parasitics, the
views built from them and the sign-off run. The other stages ran at 8 pinned
threads. The RTL and every setting before the clock tree are those of
``pass_3``, and synthesis, placement and the clock tree came out the same as
in ``trial_9`` (53,722 cells; 3,786 hold buffers after the tree).

The flow took 3 hours 14 minutes from the empty folder to the GDS (started
19:47, GDS written 23:01), 2 hours 30 minutes of it in the detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_3``
     - ``pass_4``
   * - Synthesis
     - 53,722 cells
     - 53,722 cells
   * - Clock buffers added by the leaf split
     - none
     - 386 (8 SRAM leaves, 378 split leaves)
   * - Hold buffers after the tree
     - 3,826
     - 3,786
   * - Setup WNS at SS at global route (after repair)
     - +25.9 ps
     - +30.2 ps
   * - Hold buffers at global route
     - 288
     - 284
   * - M2 demand at global route (tracks), overflow
     - 173,098, 0
     - 174,288, 0
   * - Markers after each detailed-route iteration
     - 17,191, 2,697, 1,823, 120, 17, 1, 1, 0
     - 17,763, 2,547, 2,011, 65, 8, 6, 6, 0
   * - Detailed route on 12 threads, peak memory
     - 2 h 47 min, 26 GB
     - 2 h 30 min, 25 GB
   * - Routed repair: worst setup at SS before, after
     - -3.0, +39.0 ps
     - -12.9, +17.5 ps
   * - Routed repair: worst hold at FF before, after
     - -3.1, +4.6 ps
     - 0.0, +5.2 ps
   * - Cells swapped by the routed repair
     - 33
     - 22 (2 for slew, 20 for hold)

The routed repair's setup miss before the swaps (-12.9 ps) was gone after
its two slew swaps alone: ``repair_timing`` then found no setup violation. One
of the two nets had a slew of 353 ps at SS against 320 ps. Its hold swaps are on the write-data and address inputs of one
SRAM (``u_lookup1.u_way0``), whose 50 ps hold time binds at FF, and on three
scan links between slots.

Sign-off run inside ``make signoff``
------------------------------------

``make signoff`` ran ``signoff run --only parasitics``, built the views from
those parasitics, and ran ``signoff run signoff/milarite_stlf.toml -j 8``.
From the empty folder to the verdict took 3 hours 48 minutes.

.. code-block:: text

   FAIL  rebuilt      4 of 6 items passed, 2 s
           fail handoff/milarite_stlf_ff.lib: 2683 entries differ from build/views/milarite_stlf_ff.lib: ...
           fail handoff/milarite_stlf_ss.lib: 2816 entries differ from build/views/milarite_stlf_ss.lib: ...
   FAIL  clocks       16 of 18 items passed, 1236 s
           fail pending/slew/func/TT: nothing fails under the pending row milarite_stlf:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row milarite_stlf:clocks:slew/shift/TT: remove the row
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL milarite_stlf (not signed off): 29 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels

Both failures are about committed files that the run renews. The committed
Liberty was built from ``pass_3``, whose clock tree differs (for example the
first ``cell_rise`` value under the ``core_clk`` pin at SS: 349.5 ps in the
committed view against 332.9 ps in the rebuilt one); the LEF, the pin order
and both SDC files were equal. The
clock-pin slew passed at 28.98 ps at TT with 0 of 6,038 pins over, so the two
pending rows had nothing left under them. Every other check passed, and every
figure lay within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_3_signoff_2``
     - ``pass_4``
   * - Clock-pin slew at TT, pins over 60 ps
     - 64.2 ps, 7 of 6,038
     - 29.0 ps, 0 of 6,038
   * - Setup at SS, func / shift
     - +39.0 / +557.0 ps
     - +17.5 / +557.8 ps
   * - Hold at FF
     - +5.2 ps
     - +5.2 ps
   * - Clock latency, skew, port skew at SS
     - 297.0, 53.8, 31.6 ps
     - 300.0, 38.8, 22.6 ps
   * - Power at TT (clock network)
     - 42.50 mW (3.53 mW)
     - 42.66 mW (3.68 mW)
   * - Static drop
     - 0.71% (4.97 mV)
     - 0.71% (4.97 mV)
   * - Placed cells, cell area
     - 58,586, 7,325.8 um²
     - 58,926, 7,411.2 um²
   * - Wire length
     - 486,145 um
     - 491,195 um
   * - Router, rule and judged deck markers
     - 0, 0, 0
     - 0, 0, 0

The rest of ``make signoff`` stops at a failed verdict, so its own checks were
run by hand on the same database, with the same targets and arguments as the
recipe (the scan-enable report on the parasitics of the ``--only parasitics``
run, which are the same extraction):

.. code-block:: text

   SCAN PASS at 64146000 ps                       (make scan-shift: 17 chains, 0 mismatches, scan_en 0 violations)
   SCAN_EN SS  all   6070  1123.8  44.4  259.5  +4539.2  u_fwd_buf.cap_data[9]$_DFF_P_/SE
   SCAN_EN FF  all   6070   681.6  24.7  235.0  +5053.9  u_fwd_buf.cap_data[9]$_DFF_P_/SE
   XCHECK PASS
   PASS: SLVT share 12.02% of 53714 cells, limit 35%
   floorplan check passed: .../6_final.odb

The flow's clock report on its own extraction puts the registers' arrival at
SS between 304.7 and 344.2 ps (mean 321.2 ps), the SRAMs' at 338.6 ps on
average and the slot gates' at 171.1 ps; the port registers stand -10.5 to
+22.6 ps from their mean of 300.0 ps.

Release judgement
-----------------

Commit ``9f505fd`` copies the Liberty files of this run into ``handoff/``
(``make handoff``) and empties ``signoff/pending``; no input of a flow stage
changes. ``signoff run signoff/milarite_stlf.toml -j 8 --release`` then ran on
a checkout of that commit with the build of this run (run ``pass_4_release``).
It took 31 minutes.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  clocks       16 of 16 items passed, 1341 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

Its report marks the run as a release run. Of its 98 figures, 97 equal those
of the run inside ``make signoff`` above; the other is the RTL simulation's
time (1.91 s against 1.97 s).
