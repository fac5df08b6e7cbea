Hold census: release 1.1's hold cells by endpoint class
=======================================================

``make hold-cells`` (``scripts/hold_cells.tcl``, commit ``3558e83``) on release
1.1's final database from run ``pass_7`` (``eco1/6_final.odb``), timed at FF
on that run's sign-off ``FF.spef`` with ``func.sdc`` and ``scan_en`` free, as
in the flow's repair. Release 1.0's final database gives the same classes and
counts, with slacks within 0.3 ps. The script took 34 s.

Every hold cell is named ``hold<n>`` by the repair. The 4,070 of release 1.1
are 3,786 HB4xp67 from the repair after the clock tree and 284 BUFx2 from the
repair at global route, as the two logs say. A cell is counted once, under the
first class that it reaches in the order of the table.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Slack without the cells, median (ps)
   * - SRAM write data, address, write enable
     - 69, 2, 4
     - 504, 16, 8
     - +21.5 (write data)
   * - Input capture, ``ld*``, ``st*``, ``mv*``
     - 243, 293, 1,015
     - 124, 174, 560
     - -26.9, -27.4, -20.2
   * - Input capture, ``ring_*``, ``core_rst_n``, ``scan_in``
     - 25, 1, 24
     - 118, 1, 16
     - n/a, -11.2, -19.2
   * - Scan links in shift mode
     - 2,383
     - 2,369
     - +3.2
   * - Other, register to register
     - 11
     - 11
     - +3.9
   * - Total
     - 4,070
     -
     -

The slack without the cells is the slack less the delay of the hold cells on
the chain into the pin, an estimate that ignores the change of load and wire.

**Scan links.** Of 6,023 links, 1,801 join two registers on one clock leaf,
and none of them has a hold cell (slack at least +13.9 ps). All 2,392 cells on
scan links sit on the other 4,222, which join registers on different leaves.
Below the point where two clock paths part, the early and late derates split
them, so a link needs a cell more often the higher its leaves meet in the
tree: 1,896 of the held links join two registers below different slot clock
gates, which meet only near the root. The chains had been stitched after
global placement, before the tree existed, by position alone.

**Input ports.** An input's minimum delay of 0 counts from the mean clock
arrival, and the capture register's clock carries the late derate from the
root. The offset is 24 to 29 ps, of which tree skew is 2 to 6 ps. One LVT
delay cell gives about 30 ps at FF, which does not clear the repair's 10 ps
margin for most of these endpoints, so most took two.

**SRAM inputs.** The write-data and address buses are shared by all eight
macros, so 75 cells serve 528 macro pins.

Fixes that followed, each judged at the clock tree and at global route:

- The chains are stitched again after the tree, by clock leaf
  (``flow/scripts/scan_order.tcl``, commit ``d531ed1``). On release 1.1's
  placement the links across leaves fell from 4,222 to 920, and the cells on
  scan links from 2,283 to 90 after the tree.
- Hold repair may use the RVT delay cell, about 6 ps slower at FF (commit
  ``3558e83``), so that one cell serves an input miss of 20 to 27 ps.

Not done: the input capture registers were not clocked ahead of the mean,
which the port-skew window of 58.8 ps would allow by about one tree level.
