RTL freeze: CI on a clean clone
===============================

``bash .ci/run`` on a clean clone of commit ``07a7302``, with an empty HOME,
took 18 min 44 s and passed all six steps.

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        14 of 14 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 223 s
   === place passed in 794 s
   PASS  placement    2 of 2 items passed, 12 s
   PASS  constrained  19 of 19 items passed, 94 s
   PASS  exceptions   3 of 3 items passed, 94 s
   PASS  sdc          21 of 21 items passed, 96 s
   6 passed, 0 failed

The frozen RTL differs from that of ``trial_2`` only in two loops that were
rewritten for Icarus. Yosys proved both modules equivalent to their earlier
text, yet synthesis maps them a little differently: 50,716 cells against
50,307, 6,511.8 um² of scan-inserted cell area against 6,476.5. With the
outline fixed at the freeze, utilization is 54.15%. The SLVT share is 14.85%.
The one mutant that survives is the equivalent one on slot 19's index bit.

Timing was not reported by this run, which stops at global placement.
