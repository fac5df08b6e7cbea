Trial 5: delay cells for hold, and M2 held back in global route
===============================================================

Two changes of commits ``e8ab023`` and ``d0dd122``, judged from the placed
database of ``trial_2`` at the clock tree and at global route, against
``trial_3`` on the same placement. Neither was taken through detailed
routing.

**Hold cells.** The platform bars its weak cells by the pattern ``*xp*``, which
also bars the kit's HB delay cells. Hold repair after the tree now gets them
back (``flow/scripts/delay_cells.tcl``). Most hold misses sit behind input
ports, whose minimum delay of 0 counts from the mean clock arrival, and on
scan-in paths, so each needs 30 to 50 ps at FF, which took two or three
buffers and now takes one delay cell (all 4,092 are HB4xp67):

.. code-block:: text

   [INFO RSZ-0046] Found 3673 endpoints with hold violations.
   ...
       final |       0 |    4092 |            0 |    +3.4% |  10.006 |   0.000 | u_fwd_buf.g_slot[24].sqidx[1]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4092 hold buffers.

Global route repair then added 131 buffers (148 in the second global route
below), which are not delay cells, because the stage sets the platform's
list again after the hook.

**M2 and M3 held back.** Trial 3 left most of its first-pass markers on M2.
Global route now holds back 0.45 of M2 and 0.35 of M3
(``flow/scripts/pre_global_route.tcl``). Trial 3 had overflowed with 0.5 and
0.4 at the east pin column, where 1,624 hold buffers of the ``mv*`` inputs
stood; with the delay cells this route had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial_3``
     - Delay cells
     - Delay cells, M2 and M3 held back
   * - Hold buffers after the tree
     - 7,170
     - 4,092
     - 4,092
   * - Cells after global route repair
     - 58,330
     - 55,146
     - 55,163
   * - Setup WNS at global route (ps)
     - +23.4
     - +23.4
     - +20.6
   * - M2 demand (tracks)
     - 209,215
     - 207,895
     - 160,328
   * - M3 demand (tracks)
     - 254,745
     - 247,890
     - 227,043
   * - Overflow
     - 0
     - 0
     - 0
   * - Wire length (um)
     - 566,967
     - 550,641
     - 556,674

Not run: detailed routing of either database, so the effect on the router's
markers and time is not measured.
