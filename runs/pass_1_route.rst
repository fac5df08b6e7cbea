Pass 1: detailed route of the trial 3 global route
==================================================

The global-routed database of ``trial_3`` (pre-review RTL of commit
``d3745a4``, 58,330 cells with 7,170 hold buffers, no overflow, setup +23.4 ps)
was routed in detail with the stock router settings on 8 threads, as flow
variant ``trial4``. The run was stopped in its fourth iteration, because the
markers fell too slowly for the router to finish in the session, and no
database was written.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers at its end
     - Time (h:min)
   * - 0
     - 30,695
     - 0:46
   * - 1
     - 8,836
     - 1:05
   * - 2
     - 7,381
     - 1:07
   * - 3
     - stopped at 20%
     - -

After iteration 2, M2 still held most of them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7381.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    133      0     89      0     11      0      1      0
   EOL                  0    598      0    140      0    145      0     12      0      3      0      1
   Metal Spacing      111    147      0    685      0    146      0     18      0     11      0      1
   Recheck              4     92      0     69      0      8      0      0      0      0      0      0
   Short                0    466     17    235      4    214      2     15      0      3      0      0
   eolKeepOut           0   2787      0    443      0    692      0     63      0     12      0      3

**Crowding.** A census of the global-routed database in 5 um bins
(``make census``) gives a median cell utilization of 55%, and the column at the
east edge (x 210 to 215 um) reaches 97% to 99% in its five fullest bins. The
strip holds 3,149 buffers (hold buffers and the port buffers) and 466 scan
flops, because the ``mv*`` capture registers sit at their pins and each of
their inputs, and the scan paths between them, took hold buffers. This run
wrote no marker report, so where its markers lay is not known. Those of
``pass_2`` after the same number of iterations lie mostly elsewhere (see its
record).

Not run: fill, final report, GDS and the sign-off command, since the run wrote
no routed database.
