Trial 3: clock tree, global route and a first detailed route
============================================================

From the placed database of ``trial_2``, with the flow stages of commit
``4e16797`` (clock tree with the SRAM clock pins moved onto register
leaf nets, ``set_wire_rc -clock -layer M5``, the SDC read again after the
tree, and repair at both corners).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS
     - Hold SS / FF (ps)
     - Hold buffers
     - Cell area (um²)
     - Overflow or markers
   * - Placement (``trial_2``)
     - +144.8
     - 0
     - - / -9.6
     - -
     - 6,482.9
     - -
   * - Clock tree and repair
     - +35.7
     - 0
     - +15.8 / +9.2
     - 7,170
     - 7,213.3
     - -
   * - Global route and repair
     - +23.4
     - 0
     - +10.0
     - +237
     - 7,230.6 (57.6%)
     - 0 overflow
   * - Detailed route, first pass
     - -
     - -
     - -
     - -
     - -
     - 30,695 markers

Clock figures at global route from ``make clock-report`` (register clock
pins, latest arrival):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - core_clk insertion delay, min to max
     - 326 to 367 ps
     - 177 to 209 ps
   * - core_clk skew
     - 84 ps
     - 54 ps
   * - SRAM clock pins
     - 364 to 380 ps
     - 204 to 220 ps
   * - Clock gates
     - 190 ps
     - 100 ps
   * - Port registers against the mean arrival
     - -4 to +22 ps
     - -4 to +17 ps
   * - ring_clk skew
     - 15 ps
     - 9 ps

**Clock-gate enables.** The tree builder puts the 32 slot clock gates on a
branch of their own:

.. code-block:: text

   [INFO CTS-0011] Clock net "core_clk" for macros has 32 sinks.
   [INFO CTS-0011] Clock net "core_clk_regs" for registers has 3276 sinks.

The gates are clocked at 190 ps against 352 ps for the ungated registers, so
the enable check (``u_fwd_buf.cap_sqidx[5]`` to ``g_slot[23].u_icg/ENA``)
loses about 170 ps. Repair now aims 20 ps beyond zero (``SETUP_SLACK_MARGIN``),
and the path has +31.8 ps at global route.

**Hold buffers.** Of the 7,170, about 3,811 sit behind input ports (the
minimum input delay is 0 against the mean clock arrival), 3,129 on scan-in
paths between flops of differently clocked branches, and 66 on SRAM inputs.

**Detailed route.** The first pass took 45 minutes and left 30,695 markers,
almost all on M2 (end-of-line keep-out 11,466, shorts 2,812, end of line
2,151); global route had M2 at 43.7% and M7 at 1.4%. The run was stopped in
its second pass. One global route with M2 and M3 held back (0.5 and 0.4) cut
M2 demand by 30% but overflowed at the east pin column, where the ``mv*``
inputs enter (x 211.5 to 212.0 um, y 78 to 85 um):

.. code-block:: text

   Total          2576861        824993           32.02%             3 /  0 /  3
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Next: a milder M2 adjustment with the east edge relieved, judged at global
route; HB delay cells for hold, which would remove most of the hold buffers;
and scan stitching that keeps chains within one clock branch.

Not run: fill, final report, GDS, and every check of the sign-off command.
