Directed run alloc_count
========================

The allocation count's override ends only when it takes a way in a set with no
empty way and no way below ``THRESHOLD.protect``. The twelve sign-off runs
never leave the count at three through an allocation that finds a victim, so
an ``overridden`` that returned the count to zero at such an allocation passed
all of them. The directed run ``alloc_count`` brings the count to three three
times and then makes one allocation that evicts a way below the threshold,
takes an empty way at protect 0, or finds every way of its set written since
its lookup (*Verification*, section Directed runs).

``make test`` at ``7f42b73``, the last lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   alloc_count    2743 core cycles   323 ring cycles
       count at three after 3 attempts, an allocation below the threshold in a full set, then the new load 12 times: 10 of 12 kept, ALLOC_DROPPED +0
       count at three after 3 attempts, protect 0, an allocation into an empty way, then the new load 12 times: 10 of 12 kept, ALLOC_DROPPED +0
       count at three after 3 attempts, a request with every way of its set written since its lookup, then the new load 12 times: 10 of 12 kept, ALLOC_DROPPED +0
   alloc_count  BENCH PASS

``signoff run signoff/milarite_stlf.toml --only faults`` on the same tree:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 124 s
   t3_override_ends_on_any_victim: the command exited with 2 and printed 'alloc_count  BENCH FAIL'

Copies of the RTL with ``overridden`` changed, each run with ``make directed``
and ``make sim`` (the twelve sign-off runs):

.. list-table::
   :header-rows: 1

   * - ``overridden``
     - ``alloc_count``
     - Sign-off runs
   * - ``starved & ~|empty | protected_only & victim_found``
     - fails, core cycle 909 (first part)
     - 12 pass
   * - ``starved & protected_only & victim_found``
     - fails, core cycle 1690 (second part)
     - 12 pass
   * - ``starved & ~|empty & protected_only``
     - fails, core cycle 2525 (third part)
     - 12 pass
   * - ``starved & ~|empty & victim_found``
     - fails, core cycle 909 (first part)
     - 12 pass
   * - ``~|empty & protected_only & victim_found``
     - passes
     - 12 pass

The last copy changes no output, by this reasoning (no proof was run). Below a
count of three only ways below the threshold are exposed, so an allocation with
no empty way and no way below the threshold finds no victim, and the changed
term is false as before.

The directed run is not part of the sign-off bench, coverage or mutant checks,
whose twelve runs are those of the fixed testbench. The sign-off fault check
runs it through ``make directed``.
