Trial 2: placement at both corners
==================================

The RTL with the registered core reset, synthesized and placed with the
committed flow (commit ``56dafff``). Placement ran at the slow (WC) and fast
(BC) corners in one session, with ideal clocks, 5% derates, 10% on the SRAMs
(typical view only) and 35 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 50,307 including 8 SRAMs, 5,998 flops, SLVT 14.9%
   * - Placed standard cells
     - 49,791 (plus 1,684 taps and end caps), 3,618 buffers, 32 clock gates
   * - Placed Vt mix
     - SLVT 4,714 (9.5%), LVT 45,045, RVT 32 (the clock gates)
   * - Cell area
     - 6,482.9 um², utilization 54.2%
   * - Core and die
     - 213.84 x 104.76 um core, 218.16 x 109.08 um die (2:1)
   * - Macro row
     - ends 5.02 um, centre gap 30.04 um, channels 10 um
   * - Scan
     - 16 core_clk chains of 368 or 369 flops, one ring_clk chain of 98
   * - Setup, slow corner
     - WNS +144.8 ps, TNS 0
   * - Hold, fast corner, before the tree
     - -9.6 ps, on scan-in paths only

Worst setup endpoints at the slow corner:

.. code-block:: text

   Endpoint                                     Required  Actual   Slack
   u_ring_node.counter[47]$_SDFF_PP0_/D          1104.53  959.74  144.79
   u_ring_node.counter[42]$_SDFF_PP0_/D          1113.20  963.20  150.00
   u_lookup0.l3_src_rot[6]$_DFF_P_/D             1090.58  937.45  153.13

The first is the forwarded-load event of L3 into the FORWARDED counter's
increment (20 stages). The second kind is the SRAM read of L2 (239.8 ps with
the derate) through the tag compare and way select. At the ports, ``rv1_lqid``
has 221 ps and ``mv0_valid`` 240 ps to spare.

**Clock tree trial.** One run went on through the clock tree and its repair.
Hold repair added 7,170 buffers (4.2% of the area), most of them on input
ports (minimum delay 0 against the mean clock arrival) and on scan-in paths.
Setup then had +1.3 ps, at the enable of a clock gate, because the tree put
the 32 gates on their own branch near the root; hold had -4.4 ps on a scan-in
path. These figures use estimated parasitics and are the starting point of the
routing work, not a result.

Not run: global and detailed routing, extraction, the sign-off timing, power
and IR drop.
