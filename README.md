# Milarite-STLF

Milarite-STLF is the store-to-load forwarding predictor and byte-merge datapath
of a server core. For every load it predicts which of the 32 youngest stores
supply its bytes, forwards their data four cycles after the load issues, and
three cycles after the LSQ's match vector arrives it confirms the prediction or
sends the load to replay and trains the predictor. It is one flat block on the
ASAP7 kit, with about 50,000 standard cells and eight `fakeram_256x64` SRAMs
(two copies of a 4-way, 256-set table, one macro per way). One layout serves
the core's two speed grades, `core_clk` at 850 MHz and at 1 GHz.

Release 1.4 mends the training rules, so that a load that recurs faster than
its requests are written, a load beside one that replays in every cycle and a
new load in a set of protected ways are learned (*Interface and behaviour*,
section Training; *Design review*, T1 to T6). It is implemented anew at 1 GHz
and signed off at both grades, with the outline, macros, pins, pin order,
layers, supply grid, pipeline depth and flow of release 1.3.

![Routed layout of pass 14, release 1.4](runs/routed_pass_14.png)

*Routed layout of run `pass_14` (`make picture` on its final database): the
eight SRAMs in mirrored pairs on the south edge with routing channels
(hatched) between them, and the standard cells spread over the core at the
design's average density.*

## Status

**Release 1.4 is signed off at 850 MHz and at 1 GHz at commit `7f42b73`
(run `pass_16`).** `make signoff` on a fresh clone of `7f42b73` with an
empty build folder gave `SIGNOFF PASS milarite_stlf: 30 passed` and
`SIGNOFF PASS milarite_stlf_1ghz: 30 passed`, with the lock check not
applicable in that clone, and the project's own checks passed (scan shift
through all 17 chains, scan-enable report, four-state run, shape check,
SLVT share of the synthesized and of the final netlist, floorplan check,
hold cells); it took 2 hours 51 minutes. `signoff run --release` on that
build, with the locked files beside the clone, then passed at both grades
(`pass_16_release`, 31 passed each, lock passed, record 22 of 22). The
layout repeats `pass_14`'s in every figure and routing marker count.

`7f42b73` is release 1.4 as first signed off at `f70c025` (runs `pass_14`
and `pass_15`), with the directed run `alloc_count` (`make directed`,
which `make test` runs after the sign-off checks) and the planted fault
`t3_override_ends_on_any_victim` added (`runs/alloc_count.rst`). Its RTL,
flow inputs, views and recorded figures are those of `f70c025`. The later
commits change documents and records only. `tb/pending` is empty.

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | `707e221` | The first implementation | `make signoff` from an empty build folder (run `pass_5`): SIGNOFF PASS, 31 passed, and `signoff run --release` passed (`pass_5_release`) |
| 1.1 | `b26b322` | ECO 1 (`pipe_off`) as a patch on release 1.0's routed database | `make signoff` from an empty build folder (run `pass_7`): SIGNOFF PASS for release 1.0 (31 passed) and for the ECO (32 passed, frozen 11 of 11), the project's own checks passed on both, 2 hours 19 minutes; `signoff run --release` passed on both (`pass_7_release`, `pass_7_release_eco1`) |
| 1.2 | `9a3c793` | ECO 1 in the RTL; counter events and slot-gate enables registered; scan chains by clock leaf; clock leaves sized down; hold, area, leakage and power recovery | `make signoff` from an empty build folder (run `pass_10`): SIGNOFF PASS, 31 passed, the project's own checks passed, 1 hour 42 minutes; `signoff run --release` passed (`pass_10_release`). Views and `runs/signoff.csv` come from `pass_9`, whose figures `pass_10` repeated exactly |
| 1.3 | `0d9c391` | The same RTL and layout rules implemented at 1 GHz and signed off at 850 MHz and 1 GHz; per-grade constraints from one SDC; hold cells on setup paths sped up by the routed repair; slew margin after global route; 1 GHz power workload | `make signoff` from an empty build folder (run `pass_13`): SIGNOFF PASS at both grades, 31 passed each, the project's own checks passed, 4 hours 27 minutes; `signoff run --release` passed at both (`pass_13_release`). Views and `runs/signoff.csv` come from `pass_12` (at `7b03475`), whose figures `pass_13` repeated exactly |
| 1.4 | `f70c025` | Training rules mended (rule 1 raises on its own pattern, one request per set and tag, no request for a right hit at confidence 3, the allocation count); three training runs and planted faults; implemented anew at 1 GHz with release 1.3's flow | `make signoff` on a fresh clone (run `pass_15`) on flow stages built from an empty build folder: SIGNOFF PASS at both grades, 31 passed each, the project's own checks passed, 43 minutes; `signoff run --release` passed at both (`pass_15_release`). Views and `runs/signoff.csv` come from `pass_14` (at `7ef1ce3`), whose layout `pass_15` repeated exactly |
| 1.4 | `7f42b73` | Release 1.4 with the directed run `alloc_count` and its planted fault | `make signoff` on a fresh clone with an empty build folder (run `pass_16`): SIGNOFF PASS at both grades, 30 passed each (lock not applicable in the clone), the project's own checks passed, 2 hours 51 minutes; `signoff run --release` passed at both (`pass_16_release`, 31 passed each) |

Every release rebuilds from its commit with `make signoff` on a
fresh clone whose `build` is an empty folder (release 1.4 in two steps, see
`runs/pass_15.rst`); their run records stay in `runs/`. ECO 1's patch, its layout stage and its sign-off configuration
live at `b26b322` and left main when the RTL took the change.

What release 1.4 changed:

- Training rule 1 raises a way whose pattern the newest write of the
  request's tag left at confidence c' to min(c' + 1, 3), since each record
  of writes also holds the entry written. The queue holds one request for a
  set and tag, and a hit whose pattern is right at confidence 3 makes no
  request. After three allocations without a victim since the last
  override, the next takes the eligible way with the lowest confidence
  (`rtl/stlf_train.sv`, `rtl/stlf_verify.sv`, the reference model and the
  pipeline protocol model).
- Three bench runs check what a load can now expect (*Interface and
  behaviour*, section Training, Learning): `learn_hot`, `hot_replay` and
  `dead_set`, each of which fails on release 1.3's RTL, and three planted
  faults, one for each rule, that the sign-off fault check catches.
  `ring_reset` runs as the second part of `ring_regs`, and `random_a` to
  `random_c` as the three parts of `random`, since the bench has twelve runs
  at most. Every vector file is regenerated from the mended model.
- The block synthesizes to 54,208 cells (53,599 in release 1.3). The flow and
  its settings are release 1.3's.
- Documents: `REPLAYS` counts protocol errors; a request while the core is
  not ready gets the error response whether or not an access is open; a core
  reset after a taken access answers it with its response once the ring side
  has seen `ack`; `ring_clk` runs at 5 to 100 MHz, with the reason under
  Core ready; `ldp_sqtail` is never older than `st_head`; `mvp_far` is every
  bit for a load that crosses its doubleword, whose match bits are then free.

What release 1.3 changed:

- A second sign-off configuration, `signoff/milarite_stlf_1ghz.toml`, judges
  the same build at 1 GHz under the 1 GHz grade's limits. Both share
  `signoff/milarite_stlf_common.toml`, and `make signoff` runs both and then
  the project's own checks.
- `func.sdc` and `shift.sdc` read the core period from `CORE_PERIOD_PS`,
  which each configuration's modes and the flow set. The core port budgets
  are shares of the period, rounded up to the picosecond (531, 471, 590 and
  766 ps at 850 MHz; 451, 400, 502 and 651 ps at 1 GHz), and the bound
  between the clocks is one core period (*Specification*, section Timing
  budgets).
- The flow implements at 1 GHz. The RTL and the synthesized netlist are
  release 1.2's (53,599 cells). `make setup-census` classes the failing
  endpoints with their depth, wire and the SLVT share that closing them by
  threshold voltage alone takes. Release 1.2's routed database missed 1 GHz
  by 124.1 ps on 600 endpoints, because its leakage recovery at 850 MHz had
  taken back nearly every SLVT cell (0.07% left); implemented at 1 GHz every
  one of those classes meets at global route (`pass_11`, `pass_12`).
- The routed repair lets a hold cell on a setup path take a faster threshold
  voltage while everything behind it keeps the hold margin at FF. Two RVT
  hold cells had taken 226 ps of a match-vector input's 314 ps at SS.
- The repair after global route buffers nets within 20% of the slew limit,
  after one routed net read 325.9 ps against 320 ps.
- The 1 GHz grade's power comes from the workload run made at a 1000 ps core
  cycle by the testbench's own generator (`scripts/grade_vectors.py`,
  `tb/vectors/workload_1ghz.*`), since the bench runs the period its vectors
  carry.
- `make views` writes the Liberty and SDC of each grade (the 1 GHz files
  carry `_1ghz`); `make vt-check-final` holds the final netlist's SLVT share
  to 35%; CI runs `make early` on both configurations.
- The clock-tree hook's leaf detection and the routed repair's walk over a
  path's cells are one procedure each.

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

Figures of release 1.4 (the sign-off runs of `pass_15` on the layout that
both grades share, equal to the recording runs of `pass_14` and to the
sign-off runs of `pass_16`) beside release 1.3's (`pass_13`):

| Target | Limit | Release 1.3 (`pass_13`), 850 MHz and 1 GHz | Release 1.4 at 850 MHz | Release 1.4 at 1 GHz |
|---|---|---|---|---|
| Load PC to forwarded data, match vector to verdict | 4 cycles at most | 4 and 3 cycles, cycle-exact, every bench run | the same, every bench run | the same RTL |
| Lookups with a prediction, loads per cycle | at least 87.5%, 2.0 | 87.5%, 2.0 (bench `workload`) | 87.5%, 2.0 | the same |
| Loads kept in the training runs | - | - (the runs fail on release 1.3's RTL) | `learn_hot` 104 to 118 of 120, `hot_replay` 121 of 125, `dead_set` 55 of 60 | the same RTL |
| Setup at SS, func, extracted, 5% OCV | 0 ps; goal +30 ps | +98.7 ps, +37.7 ps | +112.5 ps | +40.4 ps |
| Hold at SS, TT and FF, both modes | 0 ps | +2.7 ps at FF | +3.5 ps at FF | +3.5 ps at FF |
| Clock latency, skew, port skew (SS) | port registers within 58.8 ps of the mean arrival | 296.1, 61.0, 36.6 ps | 297.1 ps mean at the port registers, port skew 23.0 ps (84.7 ps over all flops by `make clock-report`) | the same |
| Clock-pin slew at TT | 60 ps | 30.6 ps | 33.7 ps | the same |
| Power at TT, workload run | - | 42.24 mW, 47.72 mW | 42.27 mW (SRAMs 29.10 mW, estimates) | 47.75 mW |
| Cell area | goal 7,300 um² | 7,079.7 um² | 7,109.1 um² | the same |
| Hold cells in the final netlist | 2,300 (the project's own) | 1,788 | 1,173 | the same |
| Synthesis cells, placed cells | 100,000 | 53,599, 56,778 | 54,208, 56,700 | the same |
| SLVT share, synthesized and final netlist | at most 35% | 13.62%, 1.49% | 12.51%, 2.66% | the same |
| Static IR drop | 3% per rail | 0.71%, 0.79% | 0.71% | 0.79% |
| Routing, DRC, LVS | clean | clean | clean | clean |
| Markers after each detailed-route iteration | - | 18,226, 2,973, 2,325, 64, 5, 5, 0 | 17,973, 2,606, 1,972, 52, 5, 2, 2, 0 | the same |
| Detailed route on 12 threads | - | 116 min (`pass_13`) | 70 min (`pass_14`) | the same |
| Wire length | - | 499,232 um | 488,883 um | the same |
| Outline | 2:1 at 54% utilization at freeze | 218.16 x 109.08 um | 218.16 x 109.08 um | the same |
| Line and branch coverage, mutants, planted faults | 90%, 26 of 30 and 14 of 20, each caught | 100%, 100%, 29 of 30 and 20 of 20, 10 of 10 | 100%, 100%, 29 of 30 and 20 of 20, 13 of 13 (14 of 14 at `7f42b73`, `pass_16`) | the same |
| Scan shift, 17 chains | every chain | 0 mismatches | 0 mismatches | the same |

`pass_14` took 1 hour 44 minutes from the empty folder to the GDS, its
detailed route 70 minutes alone on 12 threads. `pass_15` built the same
layout again from an empty folder in a second checkout (`make finish` on a clone of `6b0989f`, whose flow inputs are those of `f70c025`), and
its stages gave the same markers after each routing iteration, as did
`pass_16` from an empty folder at `7f42b73` (detailed route 86 minutes on 12
threads). The first-iteration markers of release 1.4 were not placed by
region.

CI on a clean clone with an empty environment and HOME passed all six steps at
`42d8787` in about 11 minutes, beside the detailed route of `pass_15`, and
again at `652afc1` in 10.5 minutes. The commits between them change documents
and records only. At `7e7cede`, with the directed run in `make test`, it
passed all six steps in 15.5 minutes, and again at `6113354` in 15.2
minutes.

Known weaknesses (none of them fails a check):

- Hold at FF is +3.5 ps in release 1.4 (`scan_in[1]` into a slot's offset
  register in the functional mode; the next is an SRAM address input,
  `u_lookup1.l1_pc[15]`, at +5.1 ps), against +2.7 ps in release 1.3. The
  routed repair only swaps threshold voltages, aims at 5 ps and stops after
  four rounds.
- Release 1.4 has 1,173 hold cells against release 1.3's 1,788. The repair
  after global route found 116 endpoints under its margin (release 1.3: 498)
  and inserted 117 `BUFx2_ASAP7_75t_L` (634), with the same flow and
  settings (`make hold-stages`, `runs/pass_14.rst`). Why this placement's
  input captures needed fewer was not traced, so the count may move again
  with any change of the netlist. A smaller hold margin at global route was
  not tried.
- Setup at 1 GHz is held by +40.4 ps at SS in L3's forwarded data
  (`u_lookup1.l3_src_sel[66]` into `u_merge1.fwd_data[60]`).
- The mutant check's one survivor since release 1.2 (`!next_first_younger`
  stuck at 1 in slot 24's write decode) is a gap of the testbench (finding
  F2 in *Design review*). No test for it was added in release 1.4, whose
  testbench changes are the training runs and the merged runs.
- The directed run `alloc_count`, which checks that a count of three stays
  at three through an allocation that finds its victim or no way, runs
  outside the sign-off bench, coverage and mutant checks, whose twelve runs
  are those of the fixed testbench. `make test` and the sign-off fault check run it.
- OpenROAD's `repair_timing` stopped with signal 11 in the global router's
  callback when its threshold-voltage move ran on a routed database
  (`pass_9`), so the routed repair makes its own moves.
- The `scan_en` paths into the `ring_clk` flops, whose hold check is off,
  are held by the scan-enable report and the scan-shift assertion to the
  `core_clk` rule of five cycles, as the flow now bounds them too. The
  scan-shift testbench has no delays, so its hold side catches only a change
  on an edge.
- The `core_wait` run reaches the core side's wait for the ring request to
  fall after a reset only with the ring clock at 5 MHz, the slowest that the
  port table allows (finding E3 in *Design review*).
- No bench run reaches a counter's wrap (finding F3). The pin-to-enable
  estimate of the slot gates, which first counted no fanout (F1), now gives
  767 ps against the 671 ps that the port leaves, while the routed path
  meets with +52.4 ps in `pass_8`.
- Where both pipes run the same loads and one pipe is off, the queue takes
  one request for each shared entry and rule 1 raises a way whose pattern was
  written since the lookup, so the replays of the pipe that is off raise the
  shared ways (finding E1; *Interface and behaviour*, section Pipe off). No
  bench run shares loads between the pipes, so this rests on the rules and
  the reference model's run of them, not on a measured figure.
- A set whose four ways are at confidence 3 gives a way to a fifth load
  after three dropped allocations even when the four loads still run. In
  bench run `dead_set` the fifth load and the load of way 0 then evict each
  other, each finding the other's new entry below the protect threshold, and
  are kept 0 and 4 of 30 times while the other three keep theirs (finding
  T4). Without a record of use in the entry a way of a running load cannot
  be told from one of a load that has stopped.
- The allocation count is shared by all sets, so the bound of four
  allocations for a new load in a protected set holds only while the
  allocations of other sets find their victims (finding T6, from the rules;
  no bench run has two such loads at once). A request for an entry that is
  already queued is not enqueued, so a change of pattern inside the time from
  lookup to write costs one more replay (T5).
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
  50,000 cells; release 1.4 has 54,208 after synthesis, so nothing
  fails under either.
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
| `make test` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, then `make directed` |
| `make directed` | The directed runs: vectors from the model by `tests/directed/gen_directed.py`, played by the testbench in `build/directed` |
| `make sim`, `make vectors` | The testbench runs in Verilator; regenerate the vectors from the model (the 1 GHz workload's with `scripts/grade_vectors.py`) |
| `make model` | The Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | The flow, each stage saved under `build/flow` |
| `make ci-place`, `make early`, `make floorplan-check` | CI's checks of the placed design |
| `make shape-check`, `make vt-check`, `make vt-check-final` | Withdrawn SRAM shapes; the SLVT share of the synthesized and of the final netlist |
| `make setup-census` | Failing setup endpoints at SS by class, with depth, wire and the SLVT share that closing each by threshold voltage takes |
| `make scan-shift`, `make xcheck` | Scan shift through every chain of the netlist; four-state run of the RTL |
| `make eco`, `make finish` | Routed repair by threshold-voltage swaps; fill, final report and GDS |
| `make views`, `make handoff`, `make signoff` | Hand-off views and their committed copies; the whole sign-off from a clean checkout (hours, outside CI) |
| `make signoff-checks` | The project's own checks on the final database, which `make signoff` runs after the command whatever its verdict |
| `make hold-cells` | Hold cells of a database by the endpoint class they serve, timed at FF |
| `make hold-stages` | Hold cells by master after the clock tree's repair, the global-route repair and final (`HOLD_STAGES_DBS`) |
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
| `signoff/` | Sign-off configurations of both grades, their shared part and the specification's limits |
| `doc/` | Specification, interface, bank map, review, integration notes, verification |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that the project's own checks must reject |
| `handoff/` | Committed hand-off views, generated by `make views` (release 1.4's, from `pass_14`: Liberty and SDC of each grade, the 1 GHz ones as `milarite_stlf_1ghz_*`; LEF, pin order and SDC byte-equal to release 1.3's) |
| `tests/faults/` | Planted faults of the high review findings, which the sign-off fault check must catch |
