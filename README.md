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
and behaviour*, section Pipe off) in its RTL, registers the counter events so
that no counter increment starts behind the lookup's select, and wins back the
hold cells, area and leakage that release 1.0's closure spent, with the same
outline, macros, pins, layers, port budgets and function.

![Routed layout of pass 4 and release 1.0](runs/routed_pass_4.png)

*Routed layout of run `pass_4` (`make picture` on its final database, whose
DEF is the same file as that of `pass_5`, release 1.0): the
eight SRAMs in mirrored pairs on the south edge with routing channels
(hatched) between them, and the standard cells spread over the core at the
design's average density.*

## Status

**Release 1.1, commit `b26b322`, is the signed-off release.** Release 1.2 is
not signed off yet. Its open items stand in `tb/pending`, each with its
release 1.1 figure and cause.

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | `707e221` | The first implementation | `make signoff` from an empty build folder (run `pass_5`): SIGNOFF PASS, 31 passed, and `signoff run --release` passed (`pass_5_release`) |
| 1.1 | `b26b322` | ECO 1 (`pipe_off`) as a patch on release 1.0's routed database | `make signoff` from an empty build folder (run `pass_7`): SIGNOFF PASS for release 1.0 (31 passed) and for the ECO (32 passed, frozen 11 of 11), the project's own checks passed on both, 2 hours 19 minutes; `signoff run --release` passed on both (`pass_7_release`, `pass_7_release_eco1`) |
| 1.2 | main | ECO 1 in the RTL; counter events and slot-gate enables registered; scan chains by clock leaf; hold, area and leakage recovery | not yet built to its end |

Both earlier releases rebuild from their commits with `make signoff` on a
fresh clone whose `build` is an empty folder; their run records stay in
`runs/`. ECO 1's patch, its layout stage and its sign-off configuration
live at `b26b322` and left main when the RTL took the change.

Release 1.2's changes so far:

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
  a link crosses leaves only where a chain must (*Integration notes*). On
  release 1.1's placement that took the hold cells at global route from
  4,070 to 1,692.
- Hold cells are counted by the endpoint class that they serve
  (`make hold-cells`). Release 1.1 has 4,070: 2,383 on scan links that cross
  clock leaves, 1,551 behind the `ld*`, `st*`, `mv*`, `ring_*` and `scan_in`
  inputs, 75 on SRAM inputs and 11 elsewhere. Hold repair may now use the RVT
  delay cells, and `make signoff-checks` holds the count to 2,300.
- The routed repair stage puts SLVT cells whose setup slack at SS exceeds
  40 ps back to LVT, in rounds that are undone on any path they take below
  that margin.
- The sign-off configuration adds a goal of +30 ps of setup at SS, and the
  locked limits add `cell_area_um2` at most 7,300 and `power_mw` at most 42.5.

Release 1.1's figures, from `pass_7`'s sign-off run of the ECO's database:

| Target | Limit | Release 1.1 (`pass_7`) |
|---|---|---|
| Load PC to forwarded data | 4 cycles at most | 4 cycles, cycle-exact, every bench run |
| Match vector to verdict | 4 cycles at most | 3 cycles, cycle-exact, every bench run |
| Lookups with a prediction, loads per cycle | at least 87.5%, 2.0 | 87.5%, 2.0 (bench `workload`) |
| Setup at SS, TT and FF, both modes, extracted, 5% OCV | 0 ps (goal +30 ps from release 1.2) | +17.1 ps (func at SS) |
| Hold at SS, TT and FF, both modes | 0 ps | +5.3 ps at FF |
| Clock latency, skew, port skew (SS) | port registers within 58.8 ps of the mean arrival | 300.5, 38.8, 22.5 ps |
| Clock-pin slew at TT | 60 ps | 29.0 ps |
| Power at TT, `workload` run | 42.5 mW from release 1.2 | 42.66 mW (SRAMs 29.10 mW, estimates; leakage 1.15 mW) |
| Cell area | 7,300 um² from release 1.2 | 7,414.1 um² (4,070 hold cells, 411 um²) |
| Static IR drop | 3% per rail | 0.71% |
| Routing, DRC, LVS | clean | clean |
| SLVT share | at most 35% | 6.2% of the final netlist's cells |
| Outline | 2:1 at 54% utilization at freeze | 218.16 x 109.08 um, 58.4% placed |
| Line and branch coverage, mutants, planted faults | 90%, 26 of 30 and 14 of 20, each caught | 100%, 100%, 29 of 30 and 20 of 20, 10 of 10 |
| Scan shift, 17 chains | every chain | 0 mismatches |

CI on a clean clone with an empty HOME passed all six steps at `d929563`
(the records of release 1.1) in 10 minutes 50 seconds.

Known weaknesses (none of them fails a check):

- Release 1.1's routed repair only swaps threshold voltages, and hold at FF
  is held by 5.3 ps.
- In `func.sdc` the 1,176 ps limit between the clocks overrides the
  multicycle on `scan_en` into the `ring_clk` flops, whose hold check is off;
  the scan-enable report and the scan-shift assertion hold them to the
  `core_clk` rule, which is looser than what the flow checks. The scan-shift
  testbench has no delays, so its hold side catches only a change on an edge.
- The `core_wait` run reaches the core side's wait for the ring request to
  fall after a reset only with the ring clock at 5 MHz, below the port
  table's 100 MHz (finding E3 in *Design review*).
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
  50,000 cells; release 1.1 has 53,750 after synthesis, so nothing fails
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
| `handoff/` | Committed hand-off views, generated by `make views` (release 1.0's until release 1.2's are built) |
| `tests/faults/` | Planted faults of the high review findings, which the sign-off fault check must catch |
