Function sign-off
=================

``make test`` runs ``signoff run --only lock,design,bench,mutants``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_lookup_pct=87.5 bench_loads_per_cycle=2 bench_cycles=3265

The first mutant run left four survivors, all in the forwarding buffer.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Cause
     - Answer
   * - ``cap_sqidx[5]`` stuck at 1 in the idx/W compare
     - No stimulus sent an older store's data after a younger store's for the
       same slot with the same wrap bit
     - Same-wrap pairs W apart in every slot, older data 1 to 3 cycles late,
       on both pipes, read back by loads (``store_order``)
   * - ``|(qb & ~qa)`` stuck at 0
     - As above
     - As above
   * - ``target[12]`` stuck at 0 in the pair check
     - No stimulus flushed the younger store of a same-cycle pair with the
       younger one on pipe 0
     - That case in every slot, with a load naming the flushed store in the
       flush cycle (``flush``)
   * - ``g_slot[19].sqidx[1]`` stuck at 1
     - Slot 19 only holds idx 19 or 51, whose bit 1 is set
     - Equivalent; no test can catch it

.. list-table::
   :header-rows: 1

   * - Mutant check
     - All modules
     - Control logic
   * - Before
     - 28 of 30
     - 18 of 20
   * - After
     - 29 of 30
     - 20 of 20

Coverage and gate-level simulation were run once on a scratch copy of the
configuration: coverage passed with nothing uncovered, and every run passed on
the synthesized netlist from three random starts and from all ones. They are
not part of ``make test`` until RTL freeze, and the final netlist does not
exist yet.
