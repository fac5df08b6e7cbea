Pass 8: release 1.2's first build, the whole sign-off from an empty build folder
===============================================================================

``make signoff`` on a fresh clone of commit ``8c3b62c``, whose ``build`` was a
link to an empty folder: synthesis, floorplan, placement, the clock tree with
the scan chains stitched again by leaf, global and detailed route (12 pinned
threads), the routed repair with its SLVT recovery, fill, the final report and
the GDS, then the sign-off parasitics, the views, the sign-off run (14
threads) and the project's own checks. The other flow stages ran at 8 pinned
threads.

The run started at 15:19:28 and wrote the GDS at 16:43:48 (1 hour 24
minutes), 57 minutes of it in the detailed route. The verdict came at
16:55:29 and the own checks ended at 17:08, 1 hour 49 minutes after the
start.

Verdict
-------

.. code-block:: text

   FAIL  goals        7 of 10 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row milarite_stlf:goals:cell_area_um2: remove the row
           fail pending/setup_slack_func_SS_ns: nothing fails under the pending row milarite_stlf:goals:setup_slack_func_SS_ns: remove the row
           fail power_mw: 42.903 (at most 42.5) [open: ...]
   SIGNOFF FAIL milarite_stlf (not signed off): 28 passed; failed: goals; open: rebuilt, record; not applicable: frozen, antenna, levels

Every other check passed, among them DRC, LVS, routing, IR drop, the clock
checks, the electrical checks, the faults (10 of 10) and the slack in both
modes at SS, TT and FF. ``rebuilt`` and ``record`` stayed open as
``tb/pending`` expects, since the committed Liberty views and
``runs/signoff.csv`` are release 1.0's. The cell-area and setup goals pass,
so their pending rows fail as stale. The own checks passed (scan shift
through 17 chains, scan-enable report, four-state run, clock report, shape,
SLVT share, floorplan check, and 1,072 hold cells against the maximum of
2,300).

The hand-off LEF and pin order that ``make views`` wrote are byte for byte
the committed ones of release 1.0. The two Liberty views differ, as they
must after a new implementation.

Before and after
----------------

Release 1.1's figures are those of its ECO sign-off in ``pass_7``, and its
hold cells are counted in ``hold_census``. Leakage and the SLVT share of the
databases are from ``make leakage`` (OpenROAD at TT, no activity), the rest
from the sign-off command unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``pass_8``
   * - Synthesis cells (sign-off count)
     - 53,750
     - 53,599
   * - Hold cells in the final netlist
     - 4,070
     - 1,072
   * - on SRAM inputs
     - 75
     - 71
   * - on input captures (``ld*``, ``st*``, ``mv*``)
     - 243, 293, 1,015
     - 125, 157, 584
   * - on ``ring_*``, ``core_rst_n``, ``scan_in``
     - 25, 1, 24
     - 27, 1, 12
   * - on scan links
     - 2,383
     - 89
   * - other
     - 11
     - 6
   * - Placed cells, cell area
     - 58,952, 7,414.1 um²
     - 55,917, 7,088.8 um²
   * - SLVT share of the final netlist
     - 6.19%
     - 0.05% (29 cells), 8.09% before the recovery
   * - Leakage at TT (sign-off)
     - 1.15 mW
     - 1.10 mW
   * - Leakage at TT, standard cells, before and after the repair stage
     - not measured
     - 0.085 and 0.055 mW (SRAMs 1.031 mW in both)
   * - Power at TT, ``workload`` run
     - 42.66 mW (clock network 3.68 mW)
     - 42.90 mW (clock network 3.72 mW)
   * - Setup at SS, func mode
     - +17.1 ps
     - +48.1 ps
   * - Hold at FF
     - +5.3 ps
     - +3.8 ps
   * - Clock skew, port skew at SS, clock-pin slew at TT
     - 38.8, 22.5, 29.0 ps
     - 52.1, 33.4, 24.8 ps
   * - Markers after the first detailed-route iteration
     - 17,763 (release 1.0's layout)
     - 17,356
   * - Detailed route on 12 threads: iterations, time
     - 8, 51 min (``pass_7``)
     - 7, 57 min
   * - Wire length
     - 491,804 um
     - 495,240 um

The leakage column of the sign-off run includes the eight SRAMs (1.03 mW from
their typical-only view), so the 36% that the recovery took from the
standard cells is 3% of the whole.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree
     - 566 leaf nets, 395 split off beyond 30 um; scan chains by leaf: 937 of
       5,930 links cross leaves (4,203 before); 1,033 hold cells
   * - Global route
     - no overflow; 39 hold cells; setup at SS +21.1 ps after repair (worst
       endpoint ``u_fwd_buf.slot_write[21]``)
   * - Detailed route
     - markers after each iteration 17,356, 2,609, 2,021, 36, 5, 5, 0; peak
       memory 24.7 GB
   * - Routed repair
     - setup at SS +33.0 ps before, +43.1 ps after; hold at FF +1.8 ps before,
       +5.2 ps after; 19 swaps by the clock-slew and hold rules; 4,502 of
       4,526 SLVT logic cells back to LVT in five rounds, 13 undone

.. code-block:: text

   ECO: recovery above 300 ps: 2434 cells to LVT, 1 undone, setup 45.3 ps.
   ECO: recovery above 150 ps: 1841 cells to LVT, 1 undone, setup 45.3 ps.
   ECO: recovery above 100 ps: 154 cells to LVT, 0 undone, setup 45.3 ps.
   ECO: recovery above 70 ps: 49 cells to LVT, 0 undone, setup 45.3 ps.
   ECO: recovery above 40 ps: 37 cells to LVT, 11 undone, setup 43.1 ps.
   ECO: 4502 of 4526 SLVT logic cells went back to LVT.

First detailed-route iteration
------------------------------

The router writes no marker report for its first iteration, so
``make route-first-iteration`` ran it again alone on this run's global-routed
database, with the flow's arguments and 12 threads; it gave the same 17,356
markers. ``make route-markers`` places them by layer and by region of the
floorplan (die coordinates):

.. code-block:: text

   LAYER M2   9370      LAYER M3   3802      LAYER M4   2742      LAYER M5   443
   LAYER M1    228      LAYER M6    180      vias V1 to V6  587
   REGION east            965 (5.6%) M2 653, M3 212, M4 90      x 205 to 218 um
   REGION west            412 (2.4%) M2 293, M3 91, M4 17       x 0 to 15 um
   REGION sram_row        835 (4.8%) M2 547, M3 204, M4 43      y 0 to 45 um
   REGION north          4449 (25.6%) M2 2604, M3 953, M4 615   y 85 to 109 um
   REGION middle        10695 (61.6%) M2 5273, M3 2342, M4 1977

The commonest are M2 end-of-line keep-outs (4,515) and rechecks (2,539). The
east strip of ``mv*`` captures, which release 1.0's hold buffers had filled
to 97 to 99% in its fullest bins (``pass_1_route``), now holds 5.6% of the
markers. Half of all markers lie in 140 of the 602 bins of 5 um that hold
any, and the fullest bins (101 to 114 markers each) lie at x 35 to 100 um and
y 70 to 85 um, in the west half of the middle region. No per-region
figure exists for release 1.0's first iteration.

Power
-----

Power rose by 0.24 mW over release 1.1 although 3,000 hold cells left and the
standard cells' leakage fell by a third. The sign-off run's instance table
(``power/instances.tsv``) gives where it goes at TT:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - ``fakeram_256x64``, from Liberty
     - 8
     - 19.51
   * - Scan flops ``SDFHx1``
     - 5,930
     - 4.92
   * - ``BUFx12`` of the clock tree
     - 1,184
     - 3.64 (internal 1.96)
   * - Logic
     - about 40,000
     - 3.12
   * - Buffers and inverters of repair and ports
     - 10,323
     - 1.96
   * - Hold cells
     - 1,072
     - 0.05

The 3,000 hold cells that left had taken about 0.15 mW. The tree's BUFx12
leaves each drive five to a dozen sinks, and their internal power alone is
nearly 2 mW. A ``BUFx6f`` switches about half the energy of a ``BUFx12``
(0.52 against 1.17 fJ a rising edge at TT in the kit's Liberty), and the
routed clock-pin slew of 24.8 ps leaves room under the 60 ps limit. The next
run sizes each leaf buffer down (``pass_9``).

Worst paths
-----------

``make worst-paths`` on the final database with the sign-off parasitics. At
SS in func mode:

.. code-block:: text

   +48.1  u_merge1.l4_sqtail[2]  ->  u_verify1.candidate[111]
   +52.4  st1_sqidx[1] (input)   ->  u_fwd_buf.slot_write[8]
   +52.7  st1_sqidx[1] (input)   ->  u_fwd_buf.slot_write[13]
   +52.8  st1_sqidx[1] (input)   ->  u_fwd_buf.slot_write[24]
   +53.2  st1_sqidx[1] (input)   ->  u_fwd_buf.slot_write[28]

The path from the store pins to the slot write enables, which the design
review (F1) estimated at 767 ps with derate against 671 ps, meets with
+52.4 ps. Its largest stage is the hold cell that the shared input
``st1_sqidx[1]`` carries for its capture register (90.3 ps at SS). At FF the
worst hold paths are the ``mv0_match`` and ``st0_data`` captures (+3.8 ps),
whose registers are clocked 28 to 38 ps after the mean.

Open
----

- ``power_mw`` over its goal by 0.40 mW.
- Hold at FF is +3.8 ps, 1.5 ps less than release 1.1's.
- ``rebuilt`` and ``record`` until the views and ``runs/signoff.csv`` are
  renewed from the release's build.
