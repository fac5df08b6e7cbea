Pass 3 sign-off: the first run on a clean route
===============================================

``signoff run signoff/milarite_stlf.toml -j 8 --record`` on the GDS of
``pass_3`` (commit ``7c4c124`` with the views of the same session), both modes
at SS, TT and FF. It took 33 minutes.

.. code-block:: text

   SIGNOFF FAIL milarite_stlf (not signed off): 24 passed; failed: routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, levels

Slack, electrical and record failed only on their pending rows, under which
nothing failed any more: hold at FF is +5.2 ps, no pin is over the slew limit,
every scan port has its buffer, and the figures were written to
``runs/signoff.csv``. Setup at SS is +36.8 ps, the clock latency 297.0 ps, the
skew 62.4 ps, the port skew 39.9 ps, the power 42.50 mW (SRAMs 29.10 mW) and
the static drop 0.71% (4.96 mV). The mutants (29 of 30 and 20 of 20) and all
eight planted faults were caught, and the views built ahead of the run equal
the committed hand-off set.

.. code-block:: text

   fail rules/Corner_Spacing/M3: 4942 in .../routing/violations.txt: _00001_ and _28408_ at 186.687 75.732 um, ...
   fail rules/Corner_Spacing/M4: 1920 in .../routing/violations.txt: VDD and _04481_ at 207.915 76.977 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail rule/V1.M2.EN.2: 17082 of 'enclosure of V1 by M2 on one side : 5nm' at (64.45, 71.09) ...
   fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 108.876 12.465 um, ...
   fail slew/func/TT: 68.534 ps (at most 60), u_lookup0.l3_ways_valid[0]$_DFF_P_/CLK; 7 of 6038 pins over

The routing and deck markers came from the routed repair, which wrote its
database after extracting and so lost the router's patches (see
``pass_3.rst``). The clock slew is mended in the same stage. The six M2 wire
ends missing from the GDS are not explained yet. In the DEF, three of them
end a path that has just turned back down through a via.

Second run
----------

The same command on the database of the mended routed repair (commit
``c296ebc``, views rebuilt from this run's parasitics ahead of it). It took 27
minutes.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 829 s
   FAIL  drc          3 of 4 items passed, 1224 s
           fail pending/gds/wires: nothing fails under the pending row milarite_stlf:drc:gds/wires: remove the row
   FAIL  lvs          7 of 8 items passed, 463 s
           fail pending/gds/wires: nothing fails under the pending row milarite_stlf:lvs:gds/wires: remove the row
   FAIL  clocks       14 of 16 items passed, 1267 s
           fail slew/func/TT: 64.238 ps (at most 60), u_lookup0.l3_ways_valid[0]$_DFF_P_/CLK; 7 of 6038 pins over
   SIGNOFF FAIL milarite_stlf (not signed off): 27 passed; failed: drc, lvs, clocks; not applicable: frozen, antenna, levels, record

With the router's patches kept, the route, the deck and the trace of the GDS
are clean: the six M2 wire ends that the first run missed in the GDS were
patches too, and DRC and LVS failed only on their pending rows. The clock
slew went from 68.5 to 64.2 ps with the leaf buffer in SLVT, still over the
60 ps limit on the same leaf net, which has 8 sinks and needs to be split in
the tree. That item is the only one left, and stands in the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Router and rule markers
     - 24,977
     - 0
   * - Deck markers judged
     - 18,690
     - 0
   * - Setup at SS, func
     - +36.8 ps
     - +39.0 ps
   * - Hold at FF
     - +5.2 ps
     - +5.2 ps
   * - Clock skew, port skew
     - 62.4, 39.9 ps
     - 53.8, 31.6 ps
   * - Clock-pin slew at TT
     - 68.5 ps
     - 64.2 ps
   * - Power at TT
     - 42.50 mW
     - 42.50 mW
   * - Static drop
     - 0.71%
     - 0.71%

Its figures are in ``runs/signoff.csv`` (written with ``--record``).

Third run
---------

The same command, without ``--record``, after the two stale pending rows were
removed (commit ``231cc2d``, same database). It took 30 minutes.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 469 s
   PASS  routing      6 of 6 items passed, 964 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN milarite_stlf (not signed off): 30 passed; open: clocks; not applicable: frozen, antenna, levels

Every check passed but the clock check, whose two slew items are the pending
rows, and every figure lies within 2% of ``runs/signoff.csv``.
