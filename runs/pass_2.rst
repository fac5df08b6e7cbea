Pass 2: the reviewed RTL through the flow
=========================================

The RTL after the second design review (commit ``6475ede``) was built from
synthesis with ``make finish``, with the delay cells for hold repair and M2
and M3 held back in global route (``trial_5``). The outline is the frozen
one. Each stage is saved in ``build/flow`` (variant ``base``). Detailed
routing of this variant was stopped, and a copy of its global route
(variant ``pass2q``) was routed with the iteration limit set so that a
database would be written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS
     - Hold (ps)
     - Cells, area
   * - Synthesis
     - -
     - -
     - -
     - 50,810 cells, 11,593 um² with the macros
   * - Placement
     - +140.6
     - 0
     - -
     - 54% of the core with the macros
   * - Clock tree and repair
     - +21.0
     - 0
     - +10.0 (4,247 delay cells)
     - 55%
   * - Global route and repair
     - +26.3
     - 0
     - +10.0 (246 more buffers)
     - 55,810 cells, 57%

Global route had no overflow. Usage by layer after repair:

.. code-block:: text

   M2              342907        161855           47.20%             0 /  0 /  0
   M3              522554        233343           44.65%             0 /  0 /  0
   M4              480438        193516           40.28%             0 /  0 /  0
   M5              521328        100225           19.22%             0 /  0 /  0
   M6              387013         89979           23.25%             0 /  0 /  0
   M7              391184          8971            2.29%             0 /  0 /  0

**Detailed route.** The first iteration took 49 minutes on 8 threads and left
24,271 markers, against 30,695 in ``pass_1`` on the pre-review netlist with
hold buffers and the stock layer use:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24271.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    253      0    180      0     57      0     18      0
   EOL                  0      0   1402      0    223      0    211      0     22      0      4      0     11
   Metal Spacing      227      0    532      0   1105      0    628      0    113      0     27      0     12
   Recheck             12      0   3076      0   1835      0    568      0    136      0     57      0      9
   Short                0      1   1337     33    307     19    512     35    137     14    110      9      1
   eolKeepOut           0      0   8958      0    775      0   1107      0    144      0     21      0     33

The second iteration left 5,160 markers after 54 minutes, against 8,836 in
``pass_1``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5160.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      1      0      0      0      1      0      0      0      0      0
   CutSpcTbl            0      0      0      0    100      0     65      0      7      0      5
   EOL                  0    439      0     73      0     82      0      7      0      1      0
   Metal Spacing      132    102      0    543      0    124      0     18      0      1      0
   Recheck              3    140      0     80      0     11      0      1      0      0      0
   Short                0    271      8    130      1    104      2     10      0      1      0
   eolKeepOut           0   2043      0    252      0    360      0     39      0      3      0

The ``base`` route was stopped there, since at about an hour an iteration it
could not finish within the session. The copy ``pass2q`` runs the same first
two iterations on 7 threads and then writes its database with the markers
left, so that fill, the final report, the GDS and the sign-off command can
run on it.

**Where the markers are.** The marker report of ``pass2q`` after its second
iteration (``scripts/route_markers.py``):

.. code-block:: text

   MARKERS 5160
   KIND Lef58EolKeepOut          M2   2043
   KIND Metal Spacing            M3   543
   KIND Lef58SpacingEndOfLine    M2   439
   KIND Lef58EolKeepOut          M4   360
   KIND Short                    M2   271
   BIN x 60-65 y 70-75 61
   BIN x 50-55 y 70-75 60
   BIN x 90-95 y 75-80 60
   BIN x 65-70 y 70-75 57
   BIN x 75-80 y 70-75 56
   BINS with markers 408, half of the markers in the 81 fullest
   EAST x >= 205 um: 263 (5.1%)

.. image:: routed_pass_2.png

The crowded strip at the east edge holds only 5% of them. They spread over
408 bins, and the fullest lie in a band at y 70 to 80 um, x 40 to 95 um. There
the forwarding buffer's storage and read multiplexers (AO22, AO21 and NOR2
cells) stand at 65% cell utilization beside 127 BUFx12 clock buffers of the
slot clock gates' branches. The markers follow the dense logic in general.
The placer packed the western half to its target density of 60% and left
areas in the north-east empty, so the next run lowers utilization everywhere
(``trial_6``) rather than at one edge.

**Fill, final report and GDS.** ``pass2q`` wrote its routed database with the
markers left, and the flow then placed fillers, filled metal, extracted the
parasitics and merged the GDS (commit ``6a95965``, which adds the RVT fillers
that filler placement needed beside the clock gates). The flow's final report
on its own extraction:

.. code-block:: text

   FINAL WC max worst slack 48.1, tns 0.0
   FINAL WC min worst slack 8.3, tns 0.0
   FINAL BC max worst slack 218.3, tns 0.0
   FINAL BC min worst slack -4.4, tns -7.4

**Which cells.** ``make marker-cells FLOW_VARIANT=pass2q`` counts the M2
markers by the master of the cell under them. Two thirds lie on AO221x1
cells, which make 4.3% of the cells:

.. code-block:: text

   MARKERS M2 2996
   MASTER AO221x1      markers  2032 cells   2402 ( 4.3% of cells),  84.6 markers per 100 cells
   MASTER SDFHx1       markers   198 cells   6038 (10.8% of cells),   3.3 markers per 100 cells
   MASTER AO32x1       markers   181 cells    536 ( 1.0% of cells),  33.8 markers per 100 cells
   MASTER AO22x1       markers   172 cells   4314 ( 7.7% of cells),   4.0 markers per 100 cells
   MASTER AO21x1       markers   145 cells   5720 (10.2% of cells),   2.5 markers per 100 cells

The router cannot reach the pins of AO221x1 without breaking M2's end-of-line
keep-out, and the forwarding buffer's read multiplexers map to it, which is
why the markers gather there. Barring AO221x1 (and AO32x1) from synthesis and
repair is the next change; ``trial_7`` tries AO221x2 in its place.
