Pass 7: releases 1.0 and 1.1, the whole sign-off from an empty build folder
===========================================================================

``make signoff`` on a fresh clone of commit ``b26b322``, whose ``build`` was a
link to an empty folder: release 1.0's flow to its GDS, ECO 1's patched
sources and their synthesis, ECO 1's layout patch, routed repair, fill and
GDS on release 1.0's final database, the sign-off parasitics and views of
both, then the two sign-off runs side by side (7 threads each), each followed
by the project's own checks (``make signoff-checks``,
``make signoff-checks-eco1``). Flow stages ran at their pinned thread counts
(8, the detailed routes 12).

First attempt, ``pass_7a``
--------------------------

The same command on a fresh clone of commit ``d12abc9`` (started 18:52)
built release 1.0 to its GDS in 1 hour 45 minutes and ECO 1's layout to its
GDS in 33 minutes more, with the same markers per iteration as below. Its
ECO sign-off run then stopped at its first checks:

.. code-block:: text

   error run: files.synth: there is no file build/flow/results/asap7/milarite_stlf/eco1/1_2_yosys.v
   error run: the design's files: there is no file build/eco1/src/rtl/stlf_pkg.sv
   error run: the design's bench: there is no file build/eco1/src/tb/stlf_tb.sv

The recipe of ``make signoff`` depended on ``finish`` and ``eco1-finish``
only. ECO 1's layout is a hand patch on the routed database and needs neither
the patched sources nor their synthesis, but its sign-off reads both, and in
the build folders of ``eco1_1`` to ``eco1_3`` they had been made by hand
before. The run was stopped, and commit ``b26b322`` adds ``eco1-synth``
(which builds ``eco1-source``) to the target's prerequisites; no stage key
changed. On ``pass_7a``'s build folder, ``make eco1-synth`` and then
``signoff run signoff/milarite_stlf_eco1.toml -j 6`` gave ``SIGNOFF PASS
milarite_stlf_eco1: 32 passed; not applicable: antenna, levels`` and ``make
signoff-checks-eco1`` passed, before ``pass_7`` reached its sign-off.

Flow
----

``pass_7`` started at 21:17:06. Every stage gave what it gave in ``pass_6``
and ``eco1_3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_6`` and ``eco1_3``
     - ``pass_7``
   * - Synthesis of release 1.0, of ECO 1's sources (sign-off count)
     - 53,714 and 53,750 cells
     - 53,714 and 53,750 cells
   * - Release 1.0's markers after each detailed-route iteration
     - 17,763, 2,547, 2,011, 65, 8, 6, 6, 0
     - 17,763, 2,547, 2,011, 65, 8, 6, 6, 0
   * - Release 1.0's detailed route on 12 threads, peak memory
     - 1 h 22 min, 25.8 GB
     - 51 min, 25.2 GB
   * - Release 1.0's routed repair: worst setup at SS before, after; swaps
     - -12.9, +17.5 ps; 22
     - -12.9, +17.5 ps; 22
   * - ECO 1's patch
     - 26 cells added, 48 nets touched, 1,183 port nets held
     - 26 cells added, 48 nets touched, 1,183 port nets held
   * - ECO 1's markers after each detailed-route iteration
     - 280, 157, 161, 21, 2, 2, 0
     - 280, 157, 161, 21, 2, 2, 0
   * - ECO 1's layout stage (router)
     - 44 min (41 min)
     - 27 min (25 min)
   * - ECO 1's routed repair: worst setup at SS, hold at FF; swaps
     - +17.1, +5.3 ps; 0
     - +17.1, +5.3 ps; 0

Release 1.0's GDS was written at 22:31:57 (1 hour 15 minutes after the
start), ECO 1's synthesis at 22:32:51, its patched database at 22:59:36 and
its GDS at 23:04:48, 1 hour 48 minutes after the start. The final netlists
and DEFs of both are byte for byte those of ``pass_6`` and ``eco1_3``, and the
views that ``make views`` and ``make eco1-views`` built from them and the
sign-off parasitics equal the committed ``handoff/`` and ``handoff/eco1/``
files byte for byte (LEF, both Liberty views, pin order, both SDC files).
The machine carried less other load than during ``pass_6`` and ``eco1_3``,
which is why the routers took less time for the same work.

Sign-off runs inside ``make signoff``
-------------------------------------

Both started at 23:09:52, after the parasitics and the views:

.. code-block:: text

   signoff run signoff/milarite_stlf.toml -j 7
   PASS  faults       8 of 8 items passed, 116 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/milarite_stlf_eco1.toml -j 7
   PASS  frozen       11 of 11 items passed, 182 s
         note: clock_tree: frozen.except allows 2 changes
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 132 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf_eco1: 32 passed; not applicable: antenna, levels

The verdicts came at 23:23:35 and 23:24:19. Of release 1.0's 98 figures, 97
equal those of ``pass_6``'s recording run, and of ECO 1's 112 figures, 111
equal those of ``eco1_3``'s; in both the other is the RTL simulation's time
(0.71 s against 1.36 s, 0.88 s against 1.65 s). Among ECO 1's: setup +17.1
ps (func at SS) and +505.4 ps (shift at SS), hold +5.3 ps at FF, clock
latency 300.5 ps, skew 38.8 ps, port skew 22.5 ps at SS, clock-pin slew
29.0 ps at TT, power 42.66 mW at TT, static drop 0.71%, 58,952 placed cells,
cell area 7,414.1 um², wire length 491,804 um, 0 router, rule and judged
deck markers; frozen: 26 cells added, none moved, removed or resized, 238
nets rerouted. Release 1.0's are those of ``pass_6``: setup +17.5 ps, hold
+5.2 ps, 58,926 placed cells, 491,195 um.

The command's notes are those of ``pass_5`` and ``eco1_3``; ECO 1's deck run
leaves 32,008 markers in the 14 rules that stock blocks break too unjudged
(release 1.0: 31,970).

Own checks inside ``make signoff``
----------------------------------

Both passed (23:35:43 and 23:36:28), and ``make signoff`` exited 0 at
23:36:28, 2 hours 19 minutes after the start.

.. code-block:: text

   release 1.0                                    ECO 1
   SCAN PASS at 64146000 ps                       SCAN PASS at 64146000 ps (chain 8: 371 flops, 0 mismatches)
   SCAN_EN SS  all   6070  1123.8  +4539.2        SCAN_EN SS  all   6072  1123.9  +4539.1
   XCHECK PASS                                    XCHECK PASS
   SLACK WC setup 17.5 ps, hold 10.5 ps           SLACK WC setup 17.1 ps, hold 10.7 ps
   SLACK BC setup 232.2 ps, hold 5.2 ps           SLACK BC setup 232.0 ps, hold 5.3 ps
   PASS: SLVT share 12.02% of 53714 cells         PASS: SLVT share 12.91% of 53750 cells (synthesis), 6.19% of 58952 (database)
   floorplan check passed                         floorplan check passed

Release runs
------------

``signoff run --release`` on the build of ``pass_7``, for each configuration
with its own ``--out`` and 6 threads, started at 23:24:25 when both verdicts
were in (beside the own checks) and ended at 23:41:21:

.. code-block:: text

   signoff run signoff/milarite_stlf.toml --release -j 6 --out build/signoff-release
   PASS  faults       8 of 8 items passed, 130 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/milarite_stlf_eco1.toml --release -j 6 --out build/signoff-release-eco1
   PASS  frozen       11 of 11 items passed, 166 s
   PASS  faults       10 of 10 items passed, 129 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf_eco1: 32 passed; not applicable: antenna, levels

These are ``pass_7_release`` and ``pass_7_release_eco1``.
