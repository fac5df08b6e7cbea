ECO 1, run 1: CONTROL bits 3:2 on release 1.0's routed database
================================================================

``make eco1-finish`` on the build of ``pass_6`` (release 1.0 rebuilt from an
empty build folder at commit ``f5a0824``'s flow inputs), with the ECO stages of
commit ``f8c43d1``: the patched RTL synthesized with the frozen settings, the
layout patch on release 1.0's final database, the flow's routed repair, fill,
the final report and the GDS. The route was clean, but the sign-off
parasitics check found the clock port's net open (below), so the run was not
signed off; run ``eco1_2`` (``runs/eco1_2.rst``) repeated it with the fix.

Patch
-----

The patched RTL synthesizes to a netlist that differs from release 1.0's in
the cones of 4,478 of its 6,040 registers, because ABC maps the whole block
again. Copying the changed registers' cones from it would have replaced most
of the layout, so the patch was made by hand at the two places where the
function changes, and equivalence proves it against that netlist in the same
way:

- CONTROL bits 2 and 3: two scan flops beside bit 0, on bit 0's clock leaf and
  scan enable, put into chain 8 right after bit 0. Their write and read decode
  is built from register outputs only (held address, held write, held data,
  acknowledge, armed, the synchronized request, core-ready and the core
  reset), so the patch names no net of the synthesized logic. Each response
  bit 2 and 3 takes the new read term through an OR with its old next state,
  which is 0 on a CONTROL read.
- The prediction enable: each load of bit 0's output is traced to the first
  registers that it reaches. Four lead to pipe 0's lookup registers, four to
  pipe 1's and two to the ring node; the pipe loads move to a per-pipe enable
  (bit 0 and not the pipe's ``pipe_off`` bit), in the polarity that they saw.

.. code-block:: text

   [INFO FLW-0921] ECO: _82911_/B now on the pipe 0 enable.
   [INFO FLW-0921] ECO: _78623_/B now on the pipe 1 enable.
   [INFO FLW-0922] ECO: u_ring_node.control\[2\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L at 116856 34290.
   [INFO FLW-0922] ECO: eco1_pipe1_predict NOR2x1_ASAP7_75t_L at 137862 49410.
   [INFO FLW-0923] ECO: 26 cells added, 48 nets touched, 22 wires removed.
   [INFO GRT-0009] rerouting 48 nets.
   [INFO FLW-0924] ECO: 48 nets without wires before the detailed route.

Of the 26 cells, 20 sit within 3 um of CONTROL bit 0 and three beside each
pipe's loads (``runs/routed_eco1_1.png``, drawn by ``make picture`` with
``PICTURE_MARK`` on the new cells). Every other cell was locked during the detailed placement, and
the fillers were taken out before it and put back after the route.

Route
-----

The detailed route ran in a fresh session on 12 threads. It read every
existing wire and routed only the 48 nets without one in its first three
iterations; from the fourth it could also move neighbours near a marker.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time
   * - 0
     - 284
     - 12 min 47 s
   * - 1
     - 170
     - 13 min 20 s
   * - 2
     - 158
     - 6 min 23 s
   * - 3
     - 12
     - 6 min 52 s
   * - 4
     - 0
     - 1 min 46 s

The router took 41 minutes in all (pin access 2 min 33 s, peak memory
26.1 GB), and the whole layout stage 44 minutes 40 seconds. The total wire
length went from 491,195 to 491,768 um. The sign-off command's frozen check
counts 230 nets whose wires changed: the 48 touched nets and 182 neighbours
that the router moved from iteration 3 on. The antenna check found nothing.

Routed repair
-------------

The flow's routed repair (threshold-voltage swaps only) found nothing to do on
the ECO's own extraction; buffers were not needed.

.. code-block:: text

   ECO before WC max worst slack 17.0, tns 0.0
   ECO before BC min worst slack 5.3, tns 0.0
   [INFO FLW-0910] ECO: 0 cells changed threshold voltage: 0 swaps by the rules above, 0 cells by repair_timing.

Why the first routed repair rerouted every net
-----------------------------------------------

The routed repair of ``pass_3`` inserted 34 buffers and its first route pass
reached 942,472 markers; its log was not kept. Its script
(``flow/scripts/eco.tcl`` before commit ``7c4c124``) was run again on the
routed database of ``pass_6`` up to the first iteration of the detailed route
(2 threads), once as it was and once with its opening extraction
(``extract_parasitics`` and ``read_spef``) replaced by the placement estimate.
In both, the global route left only the changed nets without wires (56 and
33), so the router was asked to route those alone:

.. code-block:: text

   as it was, extraction first:
   [INFO FLW-0924] CAUSE: 56 nets without wires before the detailed route.
       Completing 20% with 0 violations.
       Completing 30% with 955479 violations.

   the same without the extraction:
   [INFO FLW-0924] CAUSE: 33 nets without wires before the detailed route.
       Completing 20% with 0 violations.
       Completing 30% with 60 violations.

Both runs were stopped there. The cause is the extraction in the same
session before the route: extraction rewrites the database's wires in memory
(it also drops the router's patches, which is why the routed repair's swaps
are applied to the database as the router wrote it), and the router then
reads wires that no longer match what it wrote. The ECO's layout stage
extracts nothing before its route, and its global route does not remove
wires on congestion (``-allow_congestion``).

The open clock port
-------------------

The sign-off extraction of this database found one net without complete
parasitics:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 296 s
           fail SS: 1 of 60044 loaded nets have no or partial parasitics (unrouted or open?): core_clk

In the DEF, ``core_clk`` still joins its two root buffers, but the wire up to
its M5 pin on the north edge (x = 109.07 um) is gone: the router took the net
up as a neighbour in a later iteration and routed it again without the pin,
and reported no marker for it. The flow's own final report and the rebuilt
Liberty did not show it as an error; the Liberty's ``core_clk`` pin
capacitance fell from 15.28 to 2.32 fF. The layout stage now removes the
guides of every port net that the patch did not touch, so that the router can
never take one up; the touched nets keep theirs.
