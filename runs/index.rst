Runs
====

Each row is one run of the flow or of the sign-off command. WNS, TNS and hold
are at the stage reached, at the slow corner for setup and the fast corner for
hold, from the flow's own timer with estimated parasitics unless the row says
otherwise. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - ``trial_1``
     - before ``8f2fa94``, uncommitted
     - detailed placement
     - 51,007
     - -55.5
     - not kept
     - not kept
     - -
     - -
     - 6,480 (estimate from synthesis)
     - ``trial_1_reset_path.rst``
   * - ``trial_2``
     - ``56dafff``
     - detailed placement
     - 50,307
     - +144.8
     - 0
     - -9.6
     - -
     - -
     - 6,482.9
     - ``trial_2_placement.rst``
   * - ``trial_2_cts``
     - ``56dafff``
     - clock tree, timing repair
     - 50,307 + 7,170 hold buffers
     - +1.3
     - 0
     - -4.4
     - -
     - -
     - +4.2%
     - ``trial_2_placement.rst``
   * - ``trial_3``
     - ``4e16797``
     - global route; detailed route stopped in its second pass
     - 58,093 + 237
     - +23.4
     - 0
     - +10.0
     - 0
     - 30,695 after the first pass
     - 7,230.6
     - ``trial_3_route.rst``
   * - ``trial_5``
     - ``d0dd122``
     - global route, from the ``trial_2`` placement
     - 55,163
     - +20.6
     - 0
     - +10.0
     - 0
     - -
     - 57% with the macros
     - ``trial_5_hold_cells.rst``
   * - ``pass_1``
     - ``e8ab023`` (RTL of ``d3745a4``)
     - detailed route of ``trial_3``, stopped in its fourth iteration
     - 58,330
     - +23.4 (global route)
     - 0
     - +10.0
     - 0
     - 7,381 after three iterations
     - 7,230.6
     - ``pass_1_route.rst``
   * - ``pass_2``
     - ``6475ede``, ``6a95965``
     - GDS after two detailed-route iterations (variant ``pass2q``)
     - 55,810
     - +48.1 (flow's final report)
     - 0
     - -4.4 at FF
     - 0
     - 5,160 router markers
     - 57% with the macros
     - ``pass_2.rst``
   * - ``pass_2_signoff``
     - ``6a95965``
     - full sign-off run on the ``pass_2`` GDS, both modes
     - 50,802 synthesized
     - +71.0
     - 0
     - -4.4 at FF, 2 endpoints
     - -
     - 202 deck markers, 284 shorts
     - 7,186.2
     - ``pass_2_signoff.rst``
   * - ``trial_6``
     - ``6faa660``, one site of padding
     - first detailed-route iteration
     - -
     - +20.3
     - 0
     - +10.0
     - 0
     - 21,304 after the first iteration
     - 57% with the macros
     - ``trial_6_padding.rst``
   * - ``trial_7``
     - ``fddbbc9``, AO221x2 swapped in
     - first detailed-route iteration
     - -
     - +25.8
     - 0
     - +10.0
     - 0
     - 23,448 after the first iteration
     - -
     - ``trial_7_ao221.rst``
   * - ``pass_3``
     - ``6e5fcf7``
     - detailed route, clean after 8 iterations
     - 53,722 synthesized, 60,270 at global route
     - +25.9
     - 0
     - +10.0
     - 0
     - 0 (17,191 after the first iteration, 2,697 after the second)
     - 7,374.9 at global route
     - ``pass_3.rst``
   * - ``pass_3_signoff``
     - ``7c4c124``
     - sign-off, both modes, SS, TT and FF
     - 58,586 placed
     - +36.8 (extracted)
     - 0
     - +5.2 at FF
     - -
     - 24,977 rule and 18,690 deck markers (patches lost in the routed repair)
     - 7,325.8
     - ``pass_3_signoff.rst``
   * - ``pass_3_signoff_2``
     - ``c296ebc``
     - sign-off, both modes, SS, TT and FF
     - 58,586 placed
     - +39.0 (extracted)
     - 0
     - +5.2 at FF
     - -
     - 0 (clock slew 64.2 ps on 7 pins open)
     - 7,325.8
     - ``pass_3_signoff.rst``
   * - ``pass_3_signoff_3``
     - ``231cc2d``
     - sign-off, both modes: SIGNOFF OPEN, clock slew pending
     - 58,586 placed
     - +39.0 (extracted)
     - 0
     - +5.2 at FF
     - -
     - 0
     - 7,325.8
     - ``pass_3_signoff.rst``
   * - ``pass_4``
     - ``349c3f2``, ``make signoff`` from an empty build folder
     - sign-off, both modes: SIGNOFF FAIL on the committed Liberty and two stale pending rows only
     - 58,926 placed
     - +17.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0 (clock slew 29.0 ps)
     - 7,411.2
     - ``pass_4.rst``
   * - ``pass_4_release``
     - ``9f505fd``, ``signoff run --release`` on the build of ``pass_4``
     - sign-off with the release bars
     - 58,926 placed
     - +17.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 7,411.2
     - ``pass_4.rst``
   * - ``pass_5``
     - ``707e221`` (release 1.0), ``make signoff`` from an empty build folder
     - sign-off, both modes: SIGNOFF PASS; own checks passed
     - 58,926 placed
     - +17.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0 (clock slew 29.0 ps)
     - 7,411.2
     - ``pass_5.rst``
   * - ``pass_5_release``
     - ``707e221``, ``signoff run --release`` on the build of ``pass_5``
     - sign-off with the release bars: SIGNOFF PASS
     - 58,926 placed
     - +17.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 7,411.2
     - ``pass_5.rst``
   * - ``pass_6``
     - ``f5a0824`` (release 1.0's flow inputs), ``make finish`` from an empty build folder, then ``signoff run --record``
     - sign-off, both modes: SIGNOFF PASS; own checks passed
     - 58,926 placed
     - +17.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 7,411.2
     - ``pass_6.rst``
   * - ``pass_6_release``
     - ``f5a0824``, ``signoff run --release`` on the build of ``pass_6``
     - sign-off with the release bars: SIGNOFF PASS, record 19 of 19
     - 58,926 placed
     - +17.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 7,411.2
     - ``pass_6.rst``
   * - ``eco1_cause``
     - ``7c4c124``'s parent (routed repair with buffers), on ``pass_6``'s routed database, with and without its extraction
     - first detailed-route iteration, stopped at 30%
     - -
     - -
     - -
     - -
     - -
     - 955,479 with extraction, 60 without
     - -
     - ``eco1_1.rst``
   * - ``eco1_1``
     - ``f8c43d1``, ECO 1 on ``pass_6``'s final database
     - sign-off parasitics: FAIL (``core_clk`` open at its pin)
     - 58,952 placed
     - +17.0 (flow's extraction)
     - 0
     - +5.3 at FF
     - 0
     - 0 after 5 iterations
     - -
     - ``eco1_1.rst``
   * - ``eco1_2``
     - ``172b76a``, port nets held
     - detailed route, iteration 6, stopped (out of memory)
     - 58,952 placed
     - -
     - -
     - -
     - 0
     - 4 (clock port pins)
     - -
     - ``eco1_2.rst``
   * - ``eco1_3``
     - ``76d620b``, port nets held and routed without their rule, then ``signoff run --record``
     - sign-off, both modes: SIGNOFF PASS; own checks passed
     - 58,952 placed
     - +17.1 (flow's extraction)
     - 0
     - +5.3 at FF
     - 0
     - 0 after 7 iterations
     - 7,414.1
     - ``eco1_3.rst``
   * - ``eco1_3_release``
     - ``cf8aff3``, ``signoff run --release`` on the build of ``eco1_3``
     - sign-off with the release bars: SIGNOFF PASS, record 22 of 22
     - 58,952 placed
     - +17.1 (extracted)
     - 0
     - +5.3 at FF
     - 0
     - 0
     - 7,414.1
     - ``eco1_3.rst``
   * - ``pass_7a``
     - ``d12abc9``, ``make signoff`` from an empty build folder
     - ECO 1's sign-off found no patched sources or synthesis (the target did not build them); stopped
     - 58,952 placed
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``pass_7.rst``
   * - ``pass_7``
     - ``b26b322``, ``make signoff`` from an empty build folder: release 1.0 and ECO 1
     - sign-off of both configurations: SIGNOFF PASS, SIGNOFF PASS; own checks passed on both
     - 58,926 and 58,952 placed
     - +17.5 and +17.1 (extracted)
     - 0
     - +5.2 and +5.3 at FF
     - 0
     - 0
     - 7,411.2 and 7,414.1
     - ``pass_7.rst``
   * - ``pass_7_release``
     - ``b26b322``, ``signoff run --release`` on the build of ``pass_7``, release 1.0
     - sign-off with the release bars: SIGNOFF PASS, record 19 of 19
     - 58,926 placed
     - +17.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 7,411.2
     - ``pass_7.rst``
   * - ``pass_7_release_eco1``
     - ``b26b322``, ``signoff run --release`` on the build of ``pass_7``, ECO 1
     - sign-off with the release bars: SIGNOFF PASS, frozen 11 of 11, record 22 of 22
     - 58,952 placed
     - +17.1 (extracted)
     - 0
     - +5.3 at FF
     - 0
     - 0
     - 7,414.1
     - ``pass_7.rst``
   * - ``grt2``
     - ``6e5fcf7``, M2 and M3 held back 0.60 and 0.50
     - global route
     - -
     - +24.2
     - 0
     - -
     - 0
     - -
     - -
     - ``pass_3.rst``
   * - ``trial_8``
     - ``6e5fcf7``, slot gates split
     - clock tree and repair
     - 128 gates
     - +36.8
     - 0
     - +10.0
     - -
     - -
     - -
     - ``trial_8_gate_clones.rst``
   * - ``trial_9``
     - ``349c3f2`` (second try; the first try was uncommitted), on ``pass_3``'s placement
     - clock tree and repair
     - 386 clock buffers added
     - +28.8
     - 0
     - +3.3
     - -
     - -
     - -
     - ``trial_9_leaf_split.rst``
   * - ``freeze_ci``
     - ``07a7302``
     - global placement (CI on a clean clone)
     - 50,716
     - -
     - -
     - -
     - -
     - -
     - 6,511.8 (synthesis, scan flops counted)
     - ``freeze_ci.rst``
   * - ``function``
     - ``a7d0880``
     - sign-off: lock, design, bench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``function_signoff.rst``
   * - ``alloc_count``
     - ``7f42b73``
     - ``make test`` with the directed run, and the sign-off fault check: 14 of 14 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``alloc_count.rst``
   * - ``hold_census``
     - ``3558e83``, ``make hold-cells`` on release 1.1's final database of ``pass_7``
     - hold cells by endpoint class
     - 58,952 placed
     - -
     - -
     - +5.3 at FF
     - -
     - -
     - 7,414.1
     - ``hold_census.rst``
   * - ``pass_8``
     - ``8c3b62c``, ``make signoff`` on a fresh clone with an empty build folder
     - sign-off: SIGNOFF FAIL on ``power_mw`` (42.90 mW) and two stale pending rows; ``rebuilt`` and ``record`` open; own checks passed
     - 55,917 placed
     - +48.1 (extracted)
     - 0
     - +3.8 at FF
     - 0
     - 0 after 7 iterations
     - 7,088.8
     - ``pass_8.rst``
   * - ``pass_9``
     - ``0f61cc5`` (clock leaves sized down), routed repair at ``3eeb4de``; ``make signoff`` on ``pass_8``'s copied flow folder, then ``make handoff`` and ``signoff run --record``
     - sign-off: three stale pending rows, ``rebuilt`` and ``record`` open, all else passed; own checks passed; with the renewed views and empty pending list SIGNOFF PASS (30 passed)
     - 55,905 placed
     - +51.9 (extracted)
     - 0
     - +1.1 at FF
     - 0
     - 0 after 7 iterations
     - 7,003.8
     - ``pass_9.rst``
   * - ``pass_10``
     - ``9a3c793``, ``make signoff`` on a fresh clone with an empty build folder
     - sign-off: SIGNOFF PASS, 31 passed; own checks passed; 1 hour 42 minutes
     - 55,905 placed
     - +51.9 (extracted)
     - 0
     - +1.1 at FF
     - 0
     - 0 after 7 iterations
     - 7,003.8
     - ``pass_10.rst``
   * - ``pass_10_release``
     - ``9a3c793``, ``signoff run --release`` on the build of ``pass_10``
     - sign-off with the release bars: SIGNOFF PASS, 31 passed, record 22 of 22
     - 55,905 placed
     - +51.9 (extracted)
     - 0
     - +1.1 at FF
     - 0
     - 0
     - 7,003.8
     - ``pass_10.rst``
   * - ``census_1_2``
     - ``67512a2``, ``make setup-census`` on release 1.2's routed database of ``pass_10`` with its SS parasitics, timed at 1 GHz
     - census: 600 failing endpoints in 14 classes, worst -124.1
     - 55,905 placed
     - -124.1 at 1 GHz (extracted)
     - not kept
     - -
     - -
     - -
     - 7,003.8
     - ``pass_11.rst``
   * - ``pass_11``
     - ``3d644d5`` and ``67512a2``, eco again at ``835c556``, in the working build folder
     - sign-off of both grades: SIGNOFF FAIL at both (slew at one port buffer, 1 GHz workload, views and record)
     - 56,730 placed
     - +39.1 at 1 GHz, +106.0 at 850 MHz (extracted)
     - 0
     - +2.2 at FF
     - 0
     - 0 after 7 iterations
     - 7,071.7
     - ``pass_11.rst``
   * - ``pass_12``
     - ``7b03475``, ``make signoff`` on a fresh clone with an empty build folder
     - sign-off of both grades: SIGNOFF FAIL at both on rebuilt and record alone (views and figures of release 1.2 committed); own checks passed; 2 hours 35 minutes
     - 56,778 placed
     - +37.7 at 1 GHz, +98.7 at 850 MHz (extracted)
     - 0
     - +2.7 at FF
     - 0
     - 0 after 7 iterations
     - 7,079.7
     - ``pass_12.rst``
   * - ``pass_12_record``
     - ``3d73e57``, ``signoff run --record`` on the build of ``pass_12``, each grade
     - sign-off: SIGNOFF PASS at both grades, 30 passed each, record written
     - 56,778 placed
     - +37.7 at 1 GHz, +98.7 at 850 MHz (extracted)
     - 0
     - +2.7 at FF
     - 0
     - 0
     - 7,079.7
     - ``pass_12.rst``
   * - ``pass_12_release``
     - ``3b8d28f``, ``signoff run --release`` of each grade on the build of ``pass_12``
     - sign-off with the release bars: SIGNOFF PASS at both grades, 31 passed each, record 22 of 22
     - 56,778 placed
     - +37.7 at 1 GHz, +98.7 at 850 MHz (extracted)
     - 0
     - +2.7 at FF
     - 0
     - 0
     - 7,079.7
     - ``pass_12.rst``
   * - ``pass_13``
     - ``0d9c391``, ``make signoff`` on a fresh clone with an empty build folder
     - sign-off of both grades: SIGNOFF PASS at both, 31 passed each; own checks passed; 4 hours 27 minutes
     - 56,778 placed
     - +37.7 at 1 GHz, +98.7 at 850 MHz (extracted)
     - 0
     - +2.7 at FF
     - 0
     - 0 after 7 iterations
     - 7,079.7
     - ``pass_13.rst``
   * - ``pass_13_release``
     - ``0d9c391``, ``signoff run --release`` of each grade on the build of ``pass_13``
     - sign-off with the release bars: SIGNOFF PASS at both grades, 31 passed each, record 22 of 22
     - 56,778 placed
     - +37.7 at 1 GHz, +98.7 at 850 MHz (extracted)
     - 0
     - +2.7 at FF
     - 0
     - 0
     - 7,079.7
     - ``pass_13.rst``
   * - ``pass_14``
     - ``7ef1ce3``, ``make finish`` on a fresh clone with an empty build folder; views and ``signoff run --record`` of both grades on its build at ``6b0989f``
     - sign-off of both grades: SIGNOFF PASS at both, 30 passed each, record written; 1 hour 44 minutes to GDS
     - 54,208 synthesized
     - +40.4 at 1 GHz, +112.5 at 850 MHz (extracted)
     - 0
     - +3.5 at FF
     - 0
     - 0 after 8 iterations
     - 7,109.1
     - ``pass_14.rst``
   * - ``pass_15``
     - ``f70c025``, ``make signoff`` on a fresh clone, on flow stages built from an empty build folder at ``6b0989f`` (same flow inputs, same path)
     - sign-off of both grades: SIGNOFF PASS at both, 31 passed each; own checks passed; 43 minutes
     - 56,700 placed
     - +40.4 at 1 GHz, +112.5 at 850 MHz (extracted)
     - 0
     - +3.5 at FF
     - 0
     - 0 after 8 iterations
     - 7,109.1
     - ``pass_15.rst``
   * - ``pass_15_release``
     - ``f70c025``, ``signoff run --release`` of each grade on the build of ``pass_15``
     - sign-off with the release bars: SIGNOFF PASS at both grades, 31 passed each, record 22 of 22
     - 56,700 placed
     - +40.4 at 1 GHz, +112.5 at 850 MHz (extracted)
     - 0
     - +3.5 at FF
     - 0
     - 0
     - 7,109.1
     - ``pass_15.rst``
   * - ``pass_16``
     - ``7f42b73``, ``make signoff`` on a fresh clone with an empty build folder
     - sign-off of both grades: SIGNOFF PASS at both, 30 passed each (lock not applicable in the clone); own checks passed; 2 hours 51 minutes
     - 56,700 placed
     - +40.4 at 1 GHz, +112.5 at 850 MHz (extracted)
     - 0
     - +3.5 at FF
     - 0
     - 0 after 8 iterations
     - 7,109.1
     - ``pass_16.rst``
   * - ``pass_16_release``
     - ``7f42b73``, ``signoff run --release`` of each grade on the build of ``pass_16``
     - sign-off with the release bars: SIGNOFF PASS at both grades, 31 passed each, lock passed, record 22 of 22
     - 56,700 placed
     - +40.4 at 1 GHz, +112.5 at 850 MHz (extracted)
     - 0
     - +3.5 at FF
     - 0
     - 0
     - 7,109.1
     - ``pass_16.rst``
