Pass 5: release 1.0, the whole sign-off from an empty build folder
==================================================================

``make signoff`` on a fresh clone of commit ``707e221``, whose ``build`` was a
link to an empty folder, so that every stage ran from the committed files:
synthesis, floorplan, placement, the clock tree, global and detailed route
(12 pinned threads), the routed repair, fill, the final report and the GDS,
then the sign-off parasitics, the views built from them, the sign-off run and
the project's own checks (``make signoff-checks``). The other flow stages ran
at 8 pinned threads. No input of a flow stage changed since ``pass_4``
(commit ``349c3f2``); the commits between them add the hand-off Liberty of
``pass_4``, empty ``signoff/pending``, run the project's own checks inside
``make signoff``, and change CI and documents.

The flow took 3 hours 36 minutes from the empty folder to the GDS (started
01:21, final database 04:49, GDS written 04:57), 2 hours 37 minutes of it in
the detailed route. The sign-off command's verdict came at 05:33, 4 hours 12
minutes after the start.

Flow
----

Every stage gave what it gave in ``pass_4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_4``
     - ``pass_5``
   * - Synthesis (sign-off count)
     - 53,714 cells
     - 53,714 cells
   * - Hold buffers after the tree, at global route
     - 3,786, 284
     - 3,786, 284
   * - Markers after each detailed-route iteration
     - 17,763, 2,547, 2,011, 65, 8, 6, 6, 0
     - 17,763, 2,547, 2,011, 65, 8, 6, 6, 0
   * - Detailed route on 12 threads, peak memory
     - 2 h 30 min, 25 GB
     - 2 h 31 min (router), 25 GB
   * - Routed repair: worst setup at SS before, after
     - -12.9, +17.5 ps
     - -12.9, +17.5 ps
   * - Routed repair: worst hold at FF before, after
     - 0.0, +5.2 ps
     - 0.0, +5.2 ps
   * - Cells swapped by the routed repair
     - 22
     - 22

The final netlist (``6_final.v``) and DEF of this run are byte for byte those
of ``pass_4``. The two GDS files have the same size and the same records
except the date stamps (one library and 123 structure headers), and the
flow's SPEF differs only in its date line. The hand-off LEF and both Liberty
views that ``make views`` rebuilt are byte for byte the committed ones.

Sign-off run inside ``make signoff``
------------------------------------

.. code-block:: text

   signoff run signoff/milarite_stlf.toml -j 8
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 275 s
   PASS  routing      6 of 6 items passed, 1100 s
   PASS  clocks       16 of 16 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 1451 s
   PASS  faults       8 of 8 items passed, 153 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

Of its 98 figures, 97 equal those of ``pass_4`` and ``pass_4_release``; the
other is the RTL simulation's time (1.79 s against 1.91 s). Among them: setup
+17.5 ps (func at SS) and +557.8 ps (shift at SS), hold +5.2 ps at FF, clock
latency 300.0 ps, skew 38.8 ps, port skew 22.6 ps at SS, clock-pin slew
29.0 ps at TT, power 42.66 mW at TT (SRAMs 29.10 mW, clock network 3.68 mW),
static drop 0.71% (4.97 mV), 58,926 placed cells, cell area 7,411.2 um²,
wire length 491,195 um, 0 router, rule and judged deck markers.

The command's notes, as printed: the design has 49,403 of the 100,000 cells
that the limits plan; equivalence and the RTL match compare only with
``scan_en = 0`` and leave the scan outputs out; 80 of 19,033 compare points
of the RTL match rest on 20,000 random cycles; paths through the SRAMs are
estimates on their typical-only view, and so are power and IR drop; one set
of RC rules serves the slow and the fast corner; the deck ran on 49 of the
die's 242 windows, and 31,970 markers in 14 rules that stock blocks break too
are not judged; LVS traced metal and vias to the cells' pins with the SRAMs
as black boxes and extracted no device; power leaves out glitches; one mutant
survives (the stuck-at on ``g_slot[19].sqidx[1]``) within the bar.

Own checks inside ``make signoff``
----------------------------------

``make signoff-checks`` ran after the verdict, as the recipe has it, and
passed; ``make signoff`` exited 0 at 06:13, 4 hours 52 minutes after the
start.

.. code-block:: text

   SCAN_EN changes 2, capture edges 1, clock edges checked 12810, violations 0 ok
   SCAN PASS at 64146000 ps                       (make scan-shift: 17 chains, 369 to 370 and 122 flops, 0 mismatches)
   SCAN_EN SS  all   6070  1123.8  44.4  259.5  +4539.2  u_fwd_buf.cap_data[9]$_DFF_P_/SE
   SCAN_EN FF  all   6070   681.6  24.7  235.0  +5053.9  u_fwd_buf.cap_data[9]$_DFF_P_/SE
   XCHECK PASS
   CLOCK core_clk  WC     flop         5916    304.7    321.2    344.2     81.4
   CLOCK core_clk  WC     sram            8    322.1    338.6    349.5     66.3
   CLOCK core_clk  WC     gate           32    169.5    171.1    172.5     25.1
   CLOCK core_clk  WC     port_flops   1071 mean 300.0, ports -10.5 to +22.6
   SLACK WC     setup 17.5 ps, tns 0.0 ps, hold 10.5 ps, tns 0.0 ps
   SLACK BC     setup 232.2 ps, tns 0.0 ps, hold 5.2 ps, tns 0.0 ps
   PASS: SLVT share 12.02% of 53714 cells, limit 35%
   floorplan check passed: .../6_final.odb

The shape and SLVT checks also ran on their bad cases
(``tests/cases/withdrawn_shape.v``, ``tests/cases/slvt_heavy.v``) and failed
them, as they must. Each of these lines that the record of ``pass_4``
carries is the same there.

Release judgement
-----------------

``signoff run signoff/milarite_stlf.toml --release -j 7 --out
build/signoff-release`` on the same checkout and build (run
``pass_5_release``), started when the verdict above came and run beside the
own checks:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 437 s
   PASS  clocks       16 of 16 items passed, 1544 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

It took 33 minutes. Its report marks the run as a release run. Of its 98
figures, 97 equal those of the run inside ``make signoff``; the other is the
RTL simulation's time (1.81 s against 1.79 s).

The layout picture of ``pass_4`` (``routed_pass_4.png``) stands for this run
too, since the final DEF is the same file.
