Trial 6: one site of padding on every cell
==========================================

From the floorplan of ``pass_2``, with ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``
and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` set to 1 on the command line
(variant ``padtest``), to spread the strip at the east edge where the
match-vector capture registers and their hold cells crowd, and to give the
detailed router room between the pins of neighbouring cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_2``
     - Padding of one site
   * - Setup WNS, placed (ps)
     - +140.6
     - +98.1
   * - Delay cells for hold after the tree
     - 4,247
     - 4,217
   * - Setup WNS at global route (ps)
     - +26.3
     - +20.3
   * - Median cell utilization of the 5 um bins
     - 56%
     - 49%
   * - Fullest bins of the east column
     - 95% to 100%
     - 80% to 84%
   * - Bins over 90%
     - 8
     - 0
   * - M2 demand at global route (tracks)
     - 161,855
     - 181,514
   * - Wire length at global route (um)
     - 561,092
     - 593,008
   * - Overflow
     - 0
     - 0

The bins were counted on the global-routed databases by ``make census``.

**Detailed route.** The first iteration, on 4 threads, left 21,304 markers
against 24,271 without padding, 12% fewer, with M2 end-of-line keep-out still
the largest group (8,112 against 8,958):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21304.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    199      0    140      0     43      0      3      0
   EOL                  0   1366      0    145      0    148      0      7      0      3      0      0
   Metal Spacing      254    428      0    941      0    502      0     71      0     40      0      0
   Recheck             11   2787      0   1645      0    645      0    159      0     57      0      5
   Short                0   1175     31    295     13    414     19    100     10     90     11      0
   eolKeepOut           0   8112      0    567      0    802      0     48      0     18      0      0

Padding alone is a weak lever on these markers. The route was stopped in
its second iteration.
