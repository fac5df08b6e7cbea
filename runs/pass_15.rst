Pass 15: release 1.4, the sign-off from a clean checkout
========================================================

``make signoff`` on a fresh clone of commit ``f70c025``, which carries
release 1.4's views and ``runs/signoff.csv`` from ``pass_14``. The clone lay
at the path of an earlier clone of ``6b0989f``, in which ``make cts`` and
then ``make finish`` had built every flow stage into an empty build folder
(21:56 to 00:57, the detailed route beside the recording runs of
``pass_14`` and CI). The flow inputs of ``6b0989f`` and ``f70c025`` are the
same, so ``make -n finish`` in the fresh clone had nothing to do, and ``make
signoff`` ran the sign-off parasitics, ``make views``, the sign-off run of
each grade at 14 threads and the project's own checks. It started at 00:57:51
and ended at 01:40:48 (42 minutes 57 seconds), rc 0.

The stages of that build gave the layout of ``pass_14`` again: the same
markers after each routing iteration (17,973, 2,606, 1,972, 52, 5, 2, 2, 0),
the same routed repair (3,816 swaps, setup +40.4 ps at SS), and a
``6_final.def`` and a final report equal to ``pass_14``'s (the GDS files
differ in their time stamps only, which was not checked byte by byte).

Verdicts
--------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  power        4 of 4 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 383 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 82 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=7109.1 wire_length_um=4.8888e+05 power_mw=42.271 period_ns=1.176 setup_slack_ns=0.1125 hold_slack_ns=0.003531 ...
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        36 of 36 items passed, 132 s
   PASS  power        4 of 4 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 469 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 78 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=7109.1 wire_length_um=4.8888e+05 power_mw=47.751 period_ns=1 setup_slack_ns=0.04041 hold_slack_ns=0.003531 ...
   SIGNOFF PASS milarite_stlf_1ghz: 31 passed; not applicable: frozen, antenna, levels

Own checks inside ``make signoff``
----------------------------------

.. code-block:: text

   SCAN PASS at 64146000 ps
   SCAN_EN SS PASS
   SCAN_EN FF PASS
   XCHECK PASS
   FAIL: tests/cases/withdrawn_shape.v: u_table is fakeram7_256x256, shape 256x256 (withdrawn by the memory release)   (the kept bad case, which must fail)
   PASS: SLVT share 12.51% of 54200 cells, limit 35%
   FAIL: SLVT share 66.67% of 3 cells, limit 35%      (the kept bad netlist, which must fail)
   PASS: SLVT share 2.66% of 56700 cells, limit 35%   (the final netlist)
   FAIL: SLVT share 66.67% of 3 cells, limit 35%
   chains: core_clk 16 of 377 to 378 flops, ring_clk 1 of 122 to 122 flops
   floorplan check passed: .../6_final.odb
   CLOCK core_clk  WC     flop         6043    299.6    318.4    341.7     84.7
   CLOCK core_clk  WC     port_flops   1118 mean 297.1, ports -9.5 to +23.0
   HOLD class               cells buffers endpoints per_end    slack  without   offset
   HOLD input ld              126       1       125    1.01     14.0    -26.9     26.7
   HOLD input st              157       6       189    0.83     18.6    -27.2     31.1
   HOLD input mv              653      94       559    1.17     20.5    -23.9     25.7
   HOLD total                1173     127
   HOLD PASS: 1173 cells, maximum 2300

Release runs
------------

``signoff run signoff/milarite_stlf.toml --release -j 6`` and ``signoff run
signoff/milarite_stlf_1ghz.toml --release -j 6``, each with its own ``--out``,
on the same checkout and build (``pass_15_release``), started at 01:39:43
after the own checks and ended by 01:56:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf_1ghz: 31 passed; not applicable: frozen, antenna, levels

Release 1.4 is signed off at both grades at commit ``f70c025``. The later
commits change documents and records only.
