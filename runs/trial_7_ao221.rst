Trial 7: AO221x2 in place of AO221x1
====================================

Two thirds of the M2 markers that ``pass_2`` left after two detailed-route
iterations sit on AO221x1 cells (see its record). This trial swaps all 2,402
AO221x1 cells of the ``pass_2`` clock-tree database for AO221x2 of the same
Vt (variant ``aoswap``, ``swapMaster``, then detailed placement: 4.9 um of
largest displacement), and runs global route and detailed route again with
the flow of commit ``fddbbc9``. Repair at global route put none of them back
(1,484 LVT and 918 SLVT AO221x2 cells afterwards).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass_2``
     - AO221x2
   * - Setup WNS at global route (ps)
     - +26.3
     - +25.8
   * - Markers after the first iteration
     - 24,271
     - 23,448
   * - M2 end-of-line keep-out after the first iteration
     - 8,958
     - 8,688

The first iteration hardly changes. In ``pass_2`` the AO221x1 markers were
what remained after the second iteration, so that is where the swap has to
show.
