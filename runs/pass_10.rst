Pass 10: release 1.2, the whole sign-off from an empty build folder
===================================================================

``make signoff`` on a fresh clone of commit ``9a3c793``, whose ``build`` was a
link to an empty folder, so that every stage ran from the committed files,
with the Liberty views, ``runs/signoff.csv`` and the empty ``tb/pending`` that
``pass_9`` gave. Flow stages ran at their pinned thread counts (8, the
detailed route 12), the sign-off run at 14 threads, and nothing else ran on
the machine during the detailed route.

The run started at 19:51:06 and wrote the GDS at 21:07:49 (1 hour 17
minutes), 51 minutes of it in the detailed route (peak memory 25.0 GB). The
verdict came at 21:19:32, and ``make signoff`` exited 0 at 21:33:18, 1 hour
42 minutes after the start.

Every stage gave what it gave in ``pass_9``: the same markers after each
detailed-route iteration (17,187, 2,550, 1,978, 42, 5, 5, 0), the same
routed repair (30 swaps by its rules, 4,498 SLVT cells back to LVT, setup
+44.0 ps at SS and hold +4.1 ps at FF), and a final netlist and DEF byte for
byte those of ``pass_9``.

Verdict
-------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  power        4 of 4 items passed, 243 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       10 of 10 items passed, 70 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

Power 42.10 mW at TT, setup +51.9 ps at SS in func mode, hold +1.1 ps at FF,
cell area 7,003.8 um², as recorded from ``pass_9``.

Own checks inside ``make signoff``
----------------------------------

.. code-block:: text

   SCAN PASS at 64146000 ps
   SCAN_EN SS PASS
   SCAN_EN FF PASS
   XCHECK PASS
   PASS: SLVT share 13.62% of 53599 cells, limit 35%
   FAIL: SLVT share 66.67% of 3 cells, limit 35%        (the kept bad netlist, which must fail)
   floorplan check passed: .../6_final.odb
   HOLD PASS: 1060 cells, maximum 2300

Hold cells of the final netlist by the endpoints they serve (``make
hold-cells`` inside the own checks, timed at FF on the sign-off FF.spef),
beside release 1.1's from ``hold_census``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - SRAM address, write data, write enable
     - 2, 69, 4
     - 5, 77, 3
   * - Input capture, ``ld*``, ``st*``, ``mv*``
     - 243, 293, 1,015
     - 125, 157, 569
   * - Input capture, ``ring_*``, ``core_rst_n``, ``scan_in``
     - 25, 1, 24
     - 24, 1, 11
   * - Scan links in shift mode
     - 2,383
     - 83
   * - Other
     - 11
     - 5
   * - Total
     - 4,070
     - 1,060

Release run
-----------

``signoff run signoff/milarite_stlf.toml --release -j 14 --out
build/signoff-release`` on the same checkout and build (``pass_10_release``),
started 21:37 and ended 21:48:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna, levels

Of its 107 figures, 106 equal those of the sign-off run inside ``make
signoff``; the other is the RTL simulation's time (3.14 s against 2.09 s).

Release 1.2 is signed off at commit ``9a3c793``. The later commits change
documents and records only.
