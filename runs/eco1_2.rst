ECO 1, run 2: port nets held, four markers that the router could not clear
==========================================================================

The layout stage of ``eco1_1`` again on release 1.0's final database, now with
every untouched port net (1,183) stripped of its route guides before the
detailed route, so that the router keeps its wires (commit ``172b76a``). The
patch, its placement and the global route were those of ``eco1_1``.

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``eco1_1``
     - ``eco1_2``
   * - 0
     - 284
     - 285
   * - 1
     - 170
     - 162
   * - 2
     - 158
     - 166
   * - 3
     - 12
     - 6
   * - 4
     - 0
     - 4
   * - 5
     - (done)
     - 4

The four markers left after iteration 3 lay on two held nets, each at the
input pin of its clock port's first buffer, against the VSS rail:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:core_clk net:VSS
           bbox = (68.3820, 75.6090) - (68.4180, 75.6270) on Layer M1
   violation type: Metal Spacing
           srcs: net:ring_clk net:VSS
           bbox = (109.3140, 7.5690) - (109.3500, 7.5870) on Layer M1

Those wires are release 1.0's, which passed the sign-off routing and DRC
checks (``pass_6_release``). Both nets carry the clock tree's non-default
rule, whose wires are tapered at the pins; the router, reading the routed
database in a new session, judged the taper at the rule's double spacing.
This also explains ``eco1_1``: there the same marker let the router take
``core_clk`` up and route it again, and it lost its pin.

The run was stopped by the kernel's out-of-memory killer in iteration 6,
because a second router session for the cause study (``runs/eco1_1.rst``)
ran beside it (26 GB here and 18 GB there on a 47 GB machine). No database was
written.

The layout stage now routes the held port nets without their non-default rule
and gives it back after the route, and bounds the router at 16 iterations
(``ECO1_ROUTE_ITERATIONS``), since a marker that it cannot clear would
otherwise take it to the stock 64. Run ``eco1_3`` uses both.
