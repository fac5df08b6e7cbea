Pass 16: release 1.4 with the directed run, the sign-off from a clean checkout
==============================================================================

``make signoff`` on a fresh clone of commit ``7f42b73`` with an empty build
folder. The RTL, flow inputs, views and ``runs/signoff.csv`` are those of
``f70c025``. The sign-off configuration adds the planted fault
``t3_override_ends_on_any_victim``, which the fault check plants and then
judges by ``make directed`` (``runs/alloc_count.rst``). The run started at
23:01 and ended at 01:51:51 (170 minutes 34 seconds), and the final test of
``make signoff`` on both verdicts and the own checks passed.

The flow gave ``pass_14``'s layout again in figures: the same markers after
each routing iteration (17,973, 2,606, 1,972, 52, 5, 2, 2, 0), and the same
cell area, wire length, setup, hold, power and hold cells. The DEF was not
compared with ``pass_14``'s, whose build is not on this machine. The detailed
route took 86 minutes on 12 threads (``pass_14``: 70), with ``make test`` and
the fault check running beside the flow's first stages.

Verdicts
--------

The clone had no locked files beside it, so the lock check was not
applicable in ``make signoff`` (30 passed at each grade). It ran in the
release runs below, and passed in ``make test`` at the same commit.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 100 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=7109.1 wire_length_um=4.8888e+05 power_mw=42.271 period_ns=1.176 setup_slack_ns=0.1125 hold_slack_ns=0.003531 ...
   SIGNOFF PASS milarite_stlf: 30 passed; not applicable: lock, frozen, antenna, levels

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 109 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=7109.1 wire_length_um=4.8888e+05 power_mw=47.751 period_ns=1 setup_slack_ns=0.04041 hold_slack_ns=0.003531 ...
   SIGNOFF PASS milarite_stlf_1ghz: 30 passed; not applicable: lock, frozen, antenna, levels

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
   CLOCK core_clk  WC     port_flops   1118 mean 297.1, ports -9.5 to +23.0
   HOLD PASS: 1173 cells, maximum 2300

Release runs
------------

``signoff run signoff/milarite_stlf.toml --release -j 6`` and ``signoff run
signoff/milarite_stlf_1ghz.toml --release -j 6``, each with its own
``--out``, on the same checkout and build with the locked files beside it
(``pass_16_release``), started at 01:51 during the own checks and ended by
02:19:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  faults       14 of 14 items passed, 327 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  faults       14 of 14 items passed, 344 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf_1ghz: 31 passed; not applicable: frozen, antenna, levels

Release 1.4 with the directed run is signed off at both grades at commit
``7f42b73``. The later commits change documents and records only.
