# Milarite-STLF

Milarite-STLF is the store-to-load forwarding predictor and byte-merge datapath
of a server core. For every load it predicts which of the 32 youngest stores
supply its bytes, forwards their data four cycles after the load issues, and
three cycles after the LSQ's match vector arrives it confirms the prediction or
sends the load to replay and trains the predictor. It is one flat block on the
ASAP7 kit at 850 MHz, with about 50,000 standard cells and eight
`fakeram_256x64` SRAMs (two copies of a 4-way, 256-set table, one macro per
way).

Release 1.2 is a new implementation of the same block. It carries the
`pipe_off` field that release 1.1 added as ECO 1 (CONTROL bits 3:2, *Interface
and behaviour*, section Pipe off) in its RTL, registers the counter events and
the slot clock gates' enables, and wins back the hold cells, area, leakage and
clock power that release 1.0's closure spent, with the same outline, macros,
pins, pin order, layers, port budgets and function.

![Routed layout of pass 9, release 1.2](runs/routed_pass_9.png)

*Routed layout of run `pass_9` (`make picture` on its final database): the
eight SRAMs in mirrored pairs on the south edge with routing channels
(hatched) between them, and the standard cells spread over the core at the
design's average density.*

## Status

**Release 1.2, commit `9a3c793`, is the signed-off release.** `make signoff`
on a fresh clone of that commit with an empty build folder (run `pass_10`)
gave `SIGNOFF PASS milarite_stlf: 31 passed`, the locked goals included, and
the project's own checks passed, 1 hour 42 minutes from the start.
`signoff run --release` on its build passed too (`pass_10_release`, 31
passed, record 22 of 22). `tb/pending` is empty. Later commits change only
documents and records. Release 1.1 (`b26b322`) was the signed-off release
before it.

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | `707e221` | The first implementation | `make signoff` from an empty build folder (run `pass_5`): SIGNOFF PASS, 31 passed, and `signoff run --release` passed (`pass_5_release`) |
| 1.1 | `b26b322` | ECO 1 (`pipe_off`) as a patch on release 1.0's routed database | `make signoff` from an empty build folder (run `pass_7`): SIGNOFF PASS for release 1.0 (31 passed) and for the ECO (32 passed, frozen 11 of 11), the project's own checks passed on both, 2 hours 19 minutes; `signoff run --release` passed on both (`pass_7_release`, `pass_7_release_eco1`) |
| 1.2 | `9a3c793` | ECO 1 in the RTL; counter events and slot-gate enables registered; scan chains by clock leaf; clock leaves sized down; hold, area, leakage and power recovery | `make signoff` from an empty build folder (run `pass_10`): SIGNOFF PASS, 31 passed, the project's own checks passed, 1 hour 42 minutes; `signoff run --release` passed (`pass_10_release`). Views and `runs/signoff.csv` come from `pass_9`, whose figures `pass_10` repeated exactly |

Every release rebuilds from its commit with `make signoff` on a
fresh clone whose `build` is an empty folder; their run records stay in
`runs/`. ECO 1's patch, its layout stage and its sign-off configuration
live at `b26b322` and left main when the RTL took the change.

What release 1.2 changed:

- ECO 1 is part of the RTL, model, testbench and documents. The testbench,
  its generator and its vectors are those of release 1.1 with ECO 1 applied,
  and `signoff/milarite_stlf.toml` runs its `pipe_off` and `core_wait` runs
  and its ten planted faults.
- Counter events are registered, one flop per pipe beside the unit that
  decodes them, and a counter read adds the pending event (*Specification*,
  section Pipeline). Release 1.1's worst setup path at SS (+17.1 ps) ran
  from `u_lookup1.l3_src_sel[34]` into the increment of a counter.
- Each slot clock gate takes its enable from a register: the write decode
  runs a cycle earlier on the store, flush and head pins (*Specification*,
  section Clock-gate enables). Release 1.1's second worst setup check at SS
  (+38.2 ps) was a gate's enable, whose clock led the launch by 181 ps.
- Scan chains are stitched again after the clock tree, by clock leaf, so that
  a link crosses leaves only where a chain must (*Integration notes*). Links
  across leaves fell from 4,203 to 937 of 5,930.
- Hold repair may use the RVT delay cells, and `make hold-cells` counts the
  hold cells by the endpoint class that they serve (`hold_census` for release
  1.1's 4,070). `make signoff-checks` holds the count to 2,300.
- Each clock leaf buffer takes the smallest size that keeps its sinks'
  estimated slew at SS within 45 ps (`pass_8` had 1,184 `BUFx12` on the tree,
  3.64 mW of its 42.90 mW).
- The routed repair makes its own threshold-voltage moves for setup up to
  +40 ps at SS, then puts SLVT cells whose setup slack allows it back to LVT,
  in rounds that are undone on any path they take below that margin.
- The sign-off configuration adds a goal of +30 ps of setup at SS, and the
  locked limits add `cell_area_um2` at most 7,300 and `power_mw` at most 42.5.
- The flow's cleanups: the clock-tree hook lost an unused variable and
  estimates once, and the routed repair's duplicate loops were merged.

Figures of release 1.2 (the sign-off runs of `pass_9` and `pass_10`, which gave
the same figures) beside release 1.1's (the ECO sign-off of `pass_7`):

| Target | Limit | Release 1.1 (`pass_7`) | Release 1.2 (`pass_9`) |
|---|---|---|---|
| Load PC to forwarded data | 4 cycles at most | 4 cycles, cycle-exact, every bench run | the same |
| Match vector to verdict | 4 cycles at most | 3 cycles, cycle-exact, every bench run | the same |
| Lookups with a prediction, loads per cycle | at least 87.5%, 2.0 | 87.5%, 2.0 (bench `workload`) | the same |
| Setup at SS, TT and FF, both modes, extracted, 5% OCV | 0 ps; goal +30 ps at SS in func | +17.1 ps (func at SS) | +51.9 ps (func at SS) |
| Hold at SS, TT and FF, both modes | 0 ps | +5.3 ps at FF | +1.1 ps at FF |
| Clock latency, skew, port skew (SS) | port registers within 58.8 ps of the mean arrival | 300.5, 38.8, 22.5 ps | 297.8, 54.5, 33.3 ps |
| Clock-pin slew at TT | 60 ps | 29.0 ps | 31.3 ps |
| Power at TT, `workload` run | goal 42.5 mW | 42.66 mW (SRAMs 29.10 mW, estimates; clock network 3.68 mW) | 42.10 mW (SRAMs 29.11 mW, estimates; clock network 2.92 mW) |
| Leakage at TT | - | 1.15 mW | 1.10 mW (standard cells 0.083 mW before the routed repair, 0.053 after) |
| Cell area | goal 7,300 um² | 7,414.1 um² | 7,003.8 um² |
| Hold cells in the final netlist | 2,300 (the project's own) | 4,070 | 1,060 |
| Synthesis cells, placed cells | 100,000 | 53,750, 58,952 | 53,599, 55,905 |
| Static IR drop | 3% per rail | 0.71% | 0.71% |
| Routing, DRC, LVS | clean | clean | clean |
| SLVT share | at most 35% | 6.19% of the final netlist's cells | 0.07% of the final netlist's cells |
| Markers after the first detailed-route iteration, route time on 12 threads | - | 17,763 (release 1.0), 51 min | 17,187, 51 min (`pass_10`) |
| Wire length | - | 491,804 um | 494,854 um |
| Outline | 2:1 at 54% utilization at freeze | 218.16 x 109.08 um, 58.4% placed | 218.16 x 109.08 um, 56.6% placed |
| Line and branch coverage, mutants, planted faults | 90%, 26 of 30 and 14 of 20, each caught | 100%, 100%, 29 of 30 and 20 of 20, 10 of 10 | 100%, 100%, 29 of 30 and 20 of 20, 10 of 10 |
| Scan shift, 17 chains | every chain | 0 mismatches | 0 mismatches |

`pass_10` took 1 hour 42 minutes from the empty folder to the end of the own
checks, 51 minutes of it in the detailed route (7 iterations on 12 threads).

CI on a clean clone with an empty HOME passed all six steps at `d1e9f0e` in
8 minutes 2 seconds.

Known weaknesses (none of them fails a check):

- Hold at FF is +1.1 ps in release 1.2 (a `scan_in` capture timed in func
  mode, then the `st0_data` captures at +2.7 ps), against 5.3 ps in release
  1.1. The routed repair only swaps threshold voltages, aims at 5 ps and
  stops after four rounds.
- The mutant check's one survivor at release 1.2 (`!next_first_younger` stuck
  at 1 in slot 24's write decode) is a gap of the locked testbench:
  `store_order` puts the younger store of a one-cycle pair on pipe 0 only in
  odd slots (finding F2 in *Design review*). The testbench is locked for
  this release, so no test was added.
- OpenROAD's `repair_timing` stopped with signal 11 in the global router's
  callback when its threshold-voltage move ran on a routed database
  (`pass_9`), so the routed repair makes its own moves.
- In `func.sdc` the 1,176 ps limit between the clocks overrides the
  multicycle on `scan_en` into the `ring_clk` flops, whose hold check is off;
  the scan-enable report and the scan-shift assertion hold them to the
  `core_clk` rule, which is looser than what the flow checks. The scan-shift
  testbench has no delays, so its hold side catches only a change on an edge.
- The `core_wait` run reaches the core side's wait for the ring request to
  fall after a reset only with the ring clock at 5 MHz, below the port
  table's 100 MHz (finding E3 in *Design review*).
- No bench run reaches a counter's wrap (finding F3). The pin-to-enable
  estimate of the slot gates, which first counted no fanout (F1), now gives
  767 ps against the 671 ps that the port leaves, while the routed path
  meets with +52.4 ps in `pass_8`.
- Where both pipes run the same loads, a pipe that is off keeps the shared
  ways at confidence 0 through training rule 1, and the other pipe forwards
  fewer of those loads until they stop sharing them (finding E1, seen in the
  reference model only; *Interface and behaviour*, section Pipe off).
- The router, reading a routed database in a new session, judges the tapered
  pin wires of a net with a non-default rule at the rule's spacing
  (`eco1_2`).
- One set of RC rules serves the slow and the fast corner in this kit, so the
  SS and FF parasitics are the same file. Figures through the SRAMs rest on
  their typical-only view and are estimates.
- The four-state run in Icarus takes the else branch of an `if` on an unknown
  condition, so a lost reset behind such an `if` can pass it. The mutant
  check's lost-reset mutants cover that case in the testbench.
- The locked limits give `cells = 100000`, while the requirements plan about
  50,000 cells; release 1.2 has 53,599 after synthesis, so nothing fails
  under either.
- OpenROAD's worst slack lags the paths after many threshold-voltage swaps
  in one session (-574 ps against -12.9 ps on release 1.0's routed database),
  so the routed repair computes delays again before it reads any slack.

## Building

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and
Python 3. `make model` also needs rumur from Debian's packages.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run --only lock,design,bench,coverage,mutants` |
| `make sim`, `make vectors` | The testbench runs in Verilator; regenerate the vectors from the model |
| `make model` | The Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | The flow, each stage saved under `build/flow` |
| `make ci-place`, `make early`, `make floorplan-check` | CI's checks of the placed design |
| `make shape-check`, `make vt-check` | Withdrawn SRAM shapes and the SLVT share |
| `make scan-shift`, `make xcheck` | Scan shift through every chain of the netlist; four-state run of the RTL |
| `make eco`, `make finish` | Routed repair by threshold-voltage swaps; fill, final report and GDS |
| `make views`, `make handoff`, `make signoff` | Hand-off views and their committed copies; the whole sign-off from a clean checkout (hours, outside CI) |
| `make signoff-checks` | The project's own checks on the final database, which `make signoff` runs after the command whatever its verdict |
| `make hold-cells` | Hold cells of a database by the endpoint class they serve, timed at FF |
| `make scan-enable-report`, `make macro-places` | The scan-enable tree against its multicycle; placed macros for the bank map |
| `make leakage` | Leakage at TT and the threshold-voltage mix of a database (`LEAKAGE_ODB`) |
| `make route-first-iteration`, `make route-markers` | The router's first iteration again alone, since it writes no report for it; its markers by type, layer and region |
| `make worst-paths` | The five worst setup paths at SS and hold paths at FF of each mode, from a routed database and the sign-off parasitics |
| `bash .ci/run` | Everything that CI runs |

Stages are keyed by the content of their inputs, so a fresh checkout rebuilds
only what changed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, vector generator, vectors, the SRAM's own model |
| `model/` | Reference model in Python, Murphi protocol models |
| `flow/` | Constraints by mode, ORFS configuration, Tcl hooks, floorplan generator |
| `scripts/` | Shape list, SLVT share, floorplan check, layout picture |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, bank map, review, integration notes, verification |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that the project's own checks must reject |
| `handoff/` | Committed hand-off views, generated by `make views` (release 1.2's, from `pass_9`; LEF and pin order byte-equal to release 1.0's) |
| `tests/faults/` | Planted faults of the high review findings, which the sign-off fault check must catch |
