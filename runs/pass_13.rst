Pass 13: release 1.3, the whole sign-off from an empty build folder
===================================================================

``make signoff`` on a fresh clone of commit ``0d9c391``, whose ``build`` was a
link to an empty folder, so that every stage ran from the committed files,
with release 1.3's hand-off views and ``runs/signoff.csv`` (``3d73e57``,
``3b8d28f``) and the empty ``tb/pending``. The commits after ``7b03475``
(``pass_12``) change views, records, documents, ``scripts/grade_vectors.py``
(whose regenerated vectors are byte-equal) and ``make hold-stages``, none of
them a flow stage's input, so this run builds the layout of ``pass_12``
again. Flow stages ran at their pinned thread counts (8, the detailed route
12) and the sign-off runs at 14 threads. Nothing else ran on the machine
until the project's own checks, beside which the two release runs below
started.

The run started at 07:56:03 and wrote the GDS at 11:00:32 (3 hours 4
minutes). The detailed route took 1 hour 56 minutes (08:31 to 10:31; CPU
time 17 hours 22 minutes, peak memory 25.4 GB), with 18,226, 2,973, 2,325,
64, 5, 5 and 0 markers after its seven iterations, the same as
``pass_12``'s. It ran alone and took longer than ``pass_11``'s route of the
same design alone (66 minutes) or ``pass_12``'s beside a second router (80.8
minutes); the first iteration alone took 20 minutes 47 seconds. The cause
of the difference was not traced; the stages before and after the route
took about 65 minutes against about 32 in ``pass_12``, and each sign-off run
about 20 minutes against about 10. The
verdicts came at 11:26:40 (850 MHz) and 11:46:37 (1 GHz), and ``make signoff``
exited 0 at 12:23:30, 4 hours 27 minutes after the start, inside the six
hours that the release allows.

Every stage gave what it gave in ``pass_12``: the repair after the clock tree
found 1,220 hold endpoints and stopped at +5.42 ps, the repair after global
route found 498 and inserted 634 hold buffers, and the routed repair moved
607 cells by its rules and 4,277 SLVT cells back to LVT (setup +40.9 ps at
SS). The sign-off figures equal ``pass_12``'s recorded ones.

Verdicts
--------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  power        4 of 4 items passed, 561 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 135 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels
   figures: ... cell_area_um2=7079.7 wire_length_um=4.9923e+05 power_mw=42.242 period_ns=1.176 setup_slack_ns=0.098659 hold_slack_ns=0.002688 ...

   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  slack        36 of 36 items passed, 219 s
   PASS  power        4 of 4 items passed, 439 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 132 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf_1ghz: 31 passed; not applicable: frozen, antenna, levels
   figures: ... cell_area_um2=7079.7 wire_length_um=4.9923e+05 power_mw=47.718 period_ns=1 setup_slack_ns=0.037659 hold_slack_ns=0.002688 ...

Own checks inside ``make signoff``
----------------------------------

.. code-block:: text

   SCAN PASS at 64146000 ps
   SCAN_EN SS PASS
   SCAN_EN FF PASS
   XCHECK PASS
   FAIL: tests/cases/withdrawn_shape.v: u_table is fakeram7_256x256, shape 256x256 (withdrawn by the memory release)   (the kept bad case, which must fail)
   PASS: SLVT share 13.62% of 53599 cells, limit 35%
   FAIL: SLVT share 66.67% of 3 cells, limit 35%      (the kept bad netlist, which must fail)
   PASS: SLVT share 1.49% of 56778 cells, limit 35%   (the final netlist)
   FAIL: SLVT share 66.67% of 3 cells, limit 35%
   chains: core_clk 16 of 364 to 365 flops, ring_clk 1 of 122 to 122 flops
   floorplan check passed: .../6_final.odb
   HOLD PASS: 1788 cells, maximum 2300

The scan shift ran through all 17 chains with 0 mismatches, and the
shape list of the synthesized netlist passed (14 allowed shapes, none
withdrawn in use).

Release runs
------------

``signoff run signoff/milarite_stlf.toml --release -j 5`` and ``signoff run
signoff/milarite_stlf_1ghz.toml --release -j 5``, each with its own
``--out``, on the same checkout and build (``pass_13_release``), started at
12:05 beside the own checks and ended at 12:36 and 12:35:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf_1ghz: 31 passed; not applicable: frozen, antenna, levels

Release 1.3 is signed off at both grades at commit ``0d9c391``. The later
commits change documents and records only.

Figures
-------

The figures of both grades equal ``pass_12``'s, so the before-and-after
table against release 1.2, the census and fix of each class, the five worst
setup and hold paths of each mode at 1 GHz, the hold cells by class and the
layout picture of ``pass_12.rst`` stand for this run too. The hold cells
and the SLVT shares were read again on this run's build (above and below);
leakage was not measured again.

Hold cells by stage
-------------------

``make hold-stages`` counts the hold cells by master in the database after
the clock tree's repair, after the global-route repair and in the final
database; release 1.2's column is the same command on the build of
``ad019cc``, whose layout is release 1.2's:

.. list-table::
   :header-rows: 1

   * - Database
     - Release 1.2
     - Release 1.3 (this run)
   * - ``4_cts.odb``
     - 1,024 ``HB4xp67_ASAP7_75t_R``
     - 1,156 ``HB4xp67_ASAP7_75t_R``
   * - ``5_1_grt.odb``
     - 1,060: the same and 36 ``BUFx2_ASAP7_75t_L``
     - 1,788: 1,123 ``HB4xp67_ASAP7_75t_R``, 634 ``BUFx2_ASAP7_75t_L``, 31 ``BUFx4_ASAP7_75t_SL``
   * - ``6_final.odb``
     - 1,060
     - 1,788: 1,102 ``HB4xp67_ASAP7_75t_R``, 21 ``HB4xp67_ASAP7_75t_L``, 616 ``BUFx2_ASAP7_75t_L``, 18 ``BUFx2_ASAP7_75t_R``, 31 ``BUFx4_ASAP7_75t_L``

The growth is made by the repairs of the 1 GHz implementation. After the
clock tree, ``repair_timing -setup_margin 20 -hold_margin 10`` found 1,220
endpoints under the hold margin (release 1.2: 1,135) and stopped at +5.42 ps
with ``RSZ-0064`` (release 1.2 reached +10.0 ps): its later iterations insert
nothing, since it inserts no cell that breaks setup, and the input captures'
setup at 1 GHz is thin. The repair after global route then found 498
endpoints under the margin (release 1.2: 36) and inserted 634 buffers of
about 11 ps each at FF, where an ``HB4xp67`` gives about 40 ps. The final
netlist's hold cells by class (``make hold-cells`` in the own checks, at FF
on the sign-off FF.spef; medians in ps):

.. code-block:: text

   HOLD class               cells buffers endpoints per_end    slack  without   offset
   HOLD input ld              286     115       126    2.27     27.7    -32.5     32.7
   HOLD input st              298     140       224    1.33     25.5    -31.3     33.3
   HOLD input mv              922     352       560    1.65     26.7    -22.7     25.1
   HOLD total                1788     665

The input captures keep a median hold slack of 25.5 to 27.7 ps at sign-off,
where release 1.2's kept 12 to 18 ps (``make hold-cells`` on the build of
``ad019cc``), so the repairs' estimate asked for more delay than the
extracted parasitics need. The same cells cost setup at 1 GHz: the worst
setup path (``mv0_lqid[5]``, +37.7 ps) carries an ``HB4xp67_ASAP7_75t_R`` of
147.6 ps at SS. A smaller hold margin after global route, or no hold repair
there, was not tried, since it changes a flow stage and needs a new run
from the clock tree on. The count stays within the 2,300 of
``hold_cells``.

First detailed-route iteration
------------------------------

``make route-first-iteration`` ran the router's first iteration again on
this run's global-routed database, with the flow's arguments and 12 threads
(12:40 to 13:04 after the release runs, the iteration 20 minutes 32
seconds, beside CI for its first 21 minutes), and
gave the same 18,226 markers. ``make route-markers`` places them by layer
and region (die coordinates), beside ``pass_8``'s, the release 1.2
development run with 17,356 markers that was last placed this way:

.. code-block:: text

   LAYER M2   9779      LAYER M3   3907      LAYER M4   2815      LAYER M5   549
   LAYER M1    223      LAYER M6    278      LAYER M7     32      vias V2 to V6  643
   REGION east            839 (4.6%) M2 483, M3 205, M4 138      pass_8:   965 (5.6%)
   REGION west            533 (2.9%) M2 356, M3 129, M4 26       pass_8:   412 (2.4%)
   REGION sram_row        802 (4.4%) M2 511, M3 171, M4 64       pass_8:   835 (4.8%)
   REGION north          5072 (27.8%) M2 3102, M3 1087, M4 564   pass_8:  4449 (25.6%)
   REGION middle        10980 (60.2%) M2 5327, M3 2315, M4 2023  pass_8: 10695 (61.6%)
   BINS with markers 615, half of the markers in the 143 fullest (pass_8: 602, 140)

The commonest remain M2 end-of-line keep-outs (4,449) and rechecks (3,002).
The east strip of ``mv*`` captures, whose class gained the most hold cells
(922 against 569), holds fewer markers than in ``pass_8`` (839 against 965);
where those hold cells were placed was not measured. Of the 870 more
markers in all, the north band has 623 more, the middle 285 more and the west
edge of ``st*`` captures 121 more, while the east strip has 126 and the SRAM
row 33 fewer. The fullest bins (100 to 113 markers) lie at x 35
to 100 um and y 55 to 80 um, in the middle region (``pass_8``: x 35 to 100
um, y 70 to 85 um).

Not run
-------

``make worst-paths`` and ``make setup-census`` were not run again, since the
sign-off figures equal ``pass_12``'s; their tables in ``pass_12.rst`` stand.
``make picture`` on this run's final database gave a picture byte for byte
equal to ``routed_pass_12.png``.
