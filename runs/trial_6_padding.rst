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
