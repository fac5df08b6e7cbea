Pass 6: release 1.0 rebuilt, recorded and judged with the release bars
=======================================================================

``make finish`` on a fresh checkout of commit ``f5a0824``, whose ``build`` was
a link to an empty folder, rebuilt release 1.0's database from the committed
files as the start of ECO 1 (``runs/eco1_1.rst``). No input of a flow stage
has changed since release 1.0 (commit ``707e221``). The flow took 2 hours 5
minutes from the empty folder to the GDS (12:42 to 14:47), 1 hour 22 minutes
of it in the detailed route on 12 threads, with less else running on the
machine than during ``pass_5``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_5``
     - ``pass_6``
   * - Synthesis (sign-off count)
     - 53,714 cells
     - 53,714 cells
   * - Markers after each detailed-route iteration
     - 17,763, 2,547, 2,011, 65, 8, 6, 6, 0
     - 17,763, 2,547, 2,011, 65, 8, 6, 6, 0
   * - Detailed route on 12 threads, peak memory
     - 2 h 31 min, 25 GB
     - 1 h 22 min, 25.8 GB
   * - Routed repair: worst setup at SS before, after
     - -12.9, +17.5 ps
     - -12.9, +17.5 ps
   * - Routed repair: worst hold at FF before, after
     - 0.0, +5.2 ps
     - 0.0, +5.2 ps
   * - Cells swapped by the routed repair
     - 22
     - 22

The views that ``make views`` built from this database and the sign-off
parasitics equal the committed ``handoff/`` files byte for byte.

Recording run
-------------

``signoff run signoff/milarite_stlf.toml --record -j 3`` rewrote the rows of
``milarite_stlf`` in ``runs/signoff.csv``, which until then held the figures
of ``pass_3_signoff_2``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 1109 s
   PASS  faults       8 of 8 items passed, 239 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS milarite_stlf: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_3_signoff_2`` (old record)
     - ``pass_6``
   * - Setup slack (ns)
     - 0.039017
     - 0.017456
   * - Hold slack (ns)
     - 0.00523
     - 0.00516
   * - Power (mW)
     - 42.5047
     - 42.659
   * - Cell area (um²)
     - 7,325.81
     - 7,411.16
   * - Wire length (um)
     - 486,145
     - 491,195
