# Milarite-STLF

Milarite-STLF is the store-to-load forwarding predictor and byte-merge datapath
of a server core. For every load it predicts which of the 32 youngest stores
supply its bytes, forwards their data four cycles after the load issues, and
three cycles after the LSQ's match vector arrives it confirms the prediction or
sends the load to replay and trains the predictor. It is one flat block on the
ASAP7 kit at 850 MHz, with about 50,000 standard cells and eight
`fakeram_256x64` SRAMs (two copies of a 4-way, 256-set table, one macro per
way).

Release 1.1 adds ECO 1, a late change of function made on release 1.0's
routed layout: CONTROL bits 3:2 (`pipe_off`) turn off the forwarding of one
load pipe while the predictor keeps training from both (*Interface and
behaviour*, section Pipe off).

![Routed layout of pass 4 and release 1.0](runs/routed_pass_4.png)

*Routed layout of run `pass_4` (`make picture` on its final database, whose
DEF is the same file as that of `pass_5`, release 1.0): the
eight SRAMs in mirrored pairs on the south edge with routing channels
(hatched) between them, and the standard cells spread over the core at the
design's average density. ECO 1's patch on it is drawn in
`runs/routed_eco1_1.png`.*

## Status

**Release 1.0, commit `707e221`: SIGNOFF PASS with the release bars.**
`make signoff` on a fresh clone of `707e221` whose `build` was an empty
folder (run `pass_5`, `runs/pass_5.rst`) built everything from the committed
files and gave `SIGNOFF PASS milarite_stlf: 31 passed; not applicable:
frozen, antenna, levels`, and the project's own checks passed; `signoff run
--release` on it passed too (`pass_5_release`). Release 1.0's database was
rebuilt from an empty build folder again as ECO 1's start (run `pass_6`,
`runs/pass_6.rst`), with the same route and repair. Its sign-off run with
`--record` renewed `runs/signoff.csv` (until then the figures of
`pass_3_signoff_2`) and passed, the project's own checks passed, and
`signoff run --release` on it gave `SIGNOFF PASS milarite_stlf: 31 passed`
with the record check at 19 of 19 (`pass_6_release`).

**Release 1.1 (ECO 1), commit `b26b322`, run `pass_7`: SIGNOFF PASS with the
release bars.** One `make signoff` on a fresh clone of `b26b322` whose `build`
was an empty folder (run `pass_7`, `runs/pass_7.rst`) rebuilt release 1.0's
database and ECO 1 on it from the committed files, ran both sign-off
configurations side by side and the project's own checks on both, and gave
`SIGNOFF PASS milarite_stlf: 31 passed; not applicable: frozen, antenna,
levels` and `SIGNOFF PASS milarite_stlf_eco1: 32 passed; not applicable:
antenna, levels`, with frozen passing; the own checks passed on both, and the
target exited 0 after 2 hours 19 minutes. `signoff run --release` on that
build then passed on both (`pass_7_release`: 31 passed, record 19 of 19;
`pass_7_release_eco1`: 32 passed, frozen 11 of 11, record 22 of 22). The first try of
the same command (`pass_7a`, on `d12abc9`) built both databases but did not
build ECO 1's patched sources and their synthesis, which the ECO's sign-off
reads; `b26b322` adds them to the target. The final netlists and DEFs of
`pass_7` are byte for byte those of `pass_6` and `eco1_3`, and the views built
from them equal the committed hand-off files.

ECO 1 adds CONTROL
bits 3:2 (`pipe_off`). Its RTL, bench, model and vector changes are
`eco/eco1.patch`, which `make eco1-source` applies to a copy; release 1.0's
RTL, flow scripts and sign-off configuration are unchanged. The layout change
is a scripted stage on release 1.0's final database (`eco/eco1_layout.tcl`,
`make eco1-layout`, then the flow's routed repair and finish on the result):
a hand patch of 26 cells (two scan flops on CONTROL bit 0's clock leaf and
chain, their decode from register outputs, and a per-pipe enable at each load
of bit 0), placed with every other cell locked and routed incrementally with
the untouched port nets held. Its sign-off configuration is
`signoff/milarite_stlf_eco1.toml`, with the same locked limits, a `[frozen]`
table on release 1.0's final database, ten planted faults and goals on cells
added, moved and removed and on nets rerouted. On the database of run
`eco1_3` (`runs/eco1_3.rst`, built on `pass_6` with the stages of commit
`76d620b`) the recording sign-off run gave `SIGNOFF PASS milarite_stlf_eco1:
31 passed; not applicable: antenna, levels, record`, with frozen passing (26
cells added, none moved or removed, 238 nets rerouted), and the project's own
checks (`make signoff-checks-eco1`) passed. The hand-off set of release 1.1 is
`handoff/eco1/`, whose LEF and pin order equal release 1.0's.

| Figure | Release 1.0 (`pass_6`, `pass_7`) | Release 1.1 (`eco1_3`, `pass_7`) |
|---|---|---|
| Setup at SS, TT and FF, both modes, extracted, 5% OCV | +17.5 ps | +17.1 ps |
| Hold at SS, TT and FF, both modes | +5.2 ps | +5.3 ps |
| Clock latency, skew, port skew (SS) | 300.0, 38.8, 22.6 ps | 300.5, 38.8, 22.5 ps |
| Clock-pin slew at TT | 29.0 ps | 29.0 ps |
| Power at TT, `workload` run | 42.66 mW | 42.66 mW |
| Static IR drop | 0.71% | 0.71% |
| Cell area, wire length | 7,411.2 um², 491,195 um | 7,414.1 um², 491,804 um |
| Bench, coverage, mutants, planted faults | 14 items, 100%/100%, 29/30 and 20/20, 8 of 8 | 16 items, 100%/100%, 29/30 and 20/20, 10 of 10 |

How the ECO got there:

- Run `eco1_1` (`runs/eco1_1.rst`) routed the patch clean in five iterations
  and needed no routed repair, but its sign-off parasitics check found
  `core_clk` open: the router had taken it up as a neighbour and routed it
  again without its port pin, with no marker.
- Run `eco1_2` (`runs/eco1_2.rst`) held the untouched port nets; the router
  then kept four markers on the clock ports' tapered pin wires, which are
  release 1.0's clean wires, and the run was stopped by the out-of-memory
  killer. The layout stage now also routes the held port nets without their
  non-default rule and bounds the router at 16 iterations.
- Run `eco1_3` routed clean in seven iterations (280 to 0 markers, 41
  minutes on 12 threads), and the routed repair needed nothing.
- The cause of the 942,472 markers of `pass_3`'s routed repair was found
  (`runs/eco1_1.rst`): an extraction in the same session before the route.

`signoff run --release` on the same database then gave `SIGNOFF PASS
milarite_stlf_eco1: 32 passed; not applicable: antenna, levels`, with the
record check at 22 of 22 (`eco1_3_release`). `pass_7` then built and signed
off both releases in one `make signoff` from an empty build folder, as above;
the table's figures are those of `pass_7` too (all but the RTL simulation's
time are equal).

The table gives release 1.0's figures, those of `pass_5`. Its final netlist and DEF are byte
for byte those of `pass_4` (commit `349c3f2`, the same flow inputs), and 97
of the sign-off run's 98 figures equal those of `pass_4` (the other is the
RTL simulation's time). The flow stages are keyed by content and run at
pinned thread counts.

The RTL is frozen (commit "Freeze the RTL and the outline"). Since the freeze
it has changed once, for four findings of a second design review (R11 to R14
in *Design review*). The outline was derived at the freeze and is fixed in
the floorplan generator (see *Specification*, section Floorplan).

The last open item, the clock-pin slew, was mended in the clock tree
(`runs/trial_9_leaf_split.rst`): each SRAM clock pin now has a leaf buffer of
its own, and every leaf whose sinks spread over more than 30 um is split with
a copy of its buffer. The route was clean after eight iterations (17,763,
2,547, 2,011, 65, 8, 6, 6 and 0 markers) in 2 hours 30 minutes on 12
threads, and the routed repair (`make eco`) swapped the threshold voltage of
22 cells.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load PC to forwarded data | 4 cycles at most | 4 cycles, cycle-exact | bench, every run |
| Match vector to verdict | 4 cycles at most | 3 cycles, cycle-exact | bench, every run |
| Lookups with a prediction | at least 87.5% | 87.5% | bench `workload` |
| Loads accepted per cycle | 2.0 | 2.0 | bench `workload` |
| Setup at SS, TT and FF, both modes, extracted, 5% OCV | 0 ps | +17.5 ps (func at SS), +557.8 ps (shift at SS) | `pass_5` |
| Hold at SS, TT and FF, both modes | 0 ps | +5.2 ps at FF | `pass_5` |
| Clock latency, skew, port skew (SS) | port registers within the sign-off window of the mean arrival (58.8 ps) | 300.0 ps, 38.8 ps, 22.6 ps | `pass_5` |
| Clock-pin slew at TT | 60 ps | 29.0 ps, 0 of 6,038 pins over | `pass_5` |
| Power at TT, `workload` run | none set | 42.66 mW (SRAMs 29.10 mW, estimates; clock network 3.68 mW) | `pass_5` |
| Static IR drop | 3% per rail | 0.71% (4.97 mV), supplies at the M9 pins | `pass_5` |
| Routing, DRC, LVS | clean | 0 router and rule markers, 0 judged deck markers, no short or open | `pass_5` |
| SLVT share | at most 35% | 12.0% synthesized | `make vt-check` on `pass_5` |
| Outline, keep-outs, pin sides, macro orientation, chains, routing layers | 2:1 at 54% utilization at freeze, and the floorplan's rules | 218.16 x 109.08 um die, 54.0% (frozen netlist), 54.9% (this netlist), 58.4% placed; every rule held | `make floorplan-check` on the final database of `pass_5` |
| Core width | at least 200 um | 213.84 um | frozen |
| Withdrawn SRAM shape | none in the netlist | none | `make shape-check` on `pass_5` |
| Line and branch coverage | 90% | 100%, 100% | `pass_5` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `pass_5` |
| Planted review faults | each caught | 8 of 8 | `pass_5` |
| Scan shift, 17 chains, and the scan-enable protocol | every chain | 6,038 flops, 0 mismatches of 2,304 bits per chain; scan_en assertion 0 violations in 12,810 clock edges | `make scan-shift` on the final netlist of `pass_5` |
| No unknown control output after reset | none | none | `make xcheck` (Icarus) |
| Scan-enable tree against its five-cycle multicycle | 5,880 ps | latest arrival 1,123.8 ps, slew 259.5 ps at SS, 6,070 pins | `make scan-enable-report` on `pass_5` with the sign-off parasitics |

The sign-off figures come from the sign-off run inside `make signoff` of
`pass_5` (commit `707e221`, `runs/pass_5.rst`), which also passed the bench
and gate-level runs, equivalence, RTL match, crossings, structure, placement,
macros, grid, parasitics, corners, constraints, exceptions and goals;
`pass_5_release` judged the same database with the release bars.
`runs/signoff.csv` holds the figures of `pass_6` since its recording run.
The sign-off run of release 1.0 inside `pass_7`'s `make signoff` (commit
`b26b322`) gave the same figures, all but the RTL simulation's time.
CI on a clean clone with an empty
HOME passed all six steps at commit `2a44230` in 17 minutes 42 seconds, at
`a58ddf1` in 19 minutes 36 seconds and at `dd9df67` (the records of release
1.0) in 19 minutes 6 seconds. With ECO 1's function checks in `make test`, it
passed all six steps at `e085053` in 21 minutes 34 seconds, at low priority
beside a detailed route, at `d12abc9` in 15 minutes 51 seconds, at low
priority beside `pass_7a`'s flow, and at `d929563` (the records of release
1.1) in 10 minutes 50 seconds with nothing else running.

Open items and known weaknesses (none of them fails a check):

- The slot clock gates are reached about 150 ps before their registers, and
  the enable check keeps a 20 ps repair margin. Splitting the gates among
  their registers (`trial_8`) halved the lead but gave the enable net the
  distance back, so the single gate stays, and its enable budget is stated
  in *Specification*, section Clock-gate enables.
- Release 1.0's routed repair only swaps threshold voltages, and hold at FF
  is held by 5.2 ps. Its first version's incremental route, after inserting
  buffers, rerouted every net (942,472 markers in its first pass) because it
  extracted parasitics in the same session before routing; ECO 1's route
  showed that a route without that extraction keeps every other wire.
- Setup at SS is held by 17.5 ps in `pass_4` and `pass_5` (39.0 ps in
  `pass_3`).
- In `func.sdc` the 1,176 ps limit between the clocks overrides the
  multicycle on `scan_en` into the `ring_clk` flops, whose hold check is off;
  the scan-enable report and the scan-shift assertion hold them to the
  `core_clk` rule, which is looser than what the flow checks. The scan-shift
  testbench has no delays, so its hold side catches only a change on an edge.
- The core side's wait for the ring request to fall after a reset (part of
  R3's fix) is reached by no run of release 1.0's bench, because the ring
  side drops an open request long before the initialization sweep ends at
  the specified 100 MHz ring clock. ECO 1's bench run `core_wait` reaches it
  with the ring clock at 5 MHz, and R3's planted fault fails there on its own
  first mismatch (finding E3 in *Design review*).
- With ECO 1, where both pipes run the same loads, a pipe that is off keeps
  the shared ways at confidence 0 through training rule 1, and the other
  pipe forwards fewer of those loads until they stop sharing them (finding
  E1, seen in the reference model only; *Interface and behaviour*, section
  Pipe off).
- The router, reading a routed database in a new session, judges the tapered
  pin wires of a net with a non-default rule at the rule's spacing, so ECO
  routes hold the port nets and route them without the rule (`eco1_2`).
- One set of RC rules serves the slow and the fast corner in this kit, so the
  SS and FF parasitics are the same file. Figures through the SRAMs rest on
  their typical-only view and are estimates.
- The four-state run in Icarus takes the else branch of an `if` on an unknown
  condition, so a lost reset behind such an `if` can pass it. The mutant
  check's lost-reset mutants cover that case in the testbench.
- The locked limits give `cells = 100000`, while the requirements plan about
  50,000 cells; the design has 53,714 after synthesis, so nothing fails
  under either.

## Building

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and
Python 3. `make model` also needs rumur from Debian's packages.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run --only lock,design,bench,coverage,mutants` for release 1.0 and for ECO 1's patched sources |
| `make sim`, `make vectors` | The testbench runs in Verilator; regenerate the vectors from the model |
| `make model` | The Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | The flow, each stage saved under `build/flow` |
| `make ci-place`, `make early`, `make floorplan-check` | CI's checks of the placed design |
| `make shape-check`, `make vt-check` | Withdrawn SRAM shapes and the SLVT share |
| `make scan-shift`, `make xcheck` | Scan shift through every chain of the netlist; four-state run of the RTL |
| `make eco`, `make finish` | Routed repair by threshold-voltage swaps; fill, final report and GDS |
| `make views`, `make handoff`, `make signoff` | Hand-off views and their committed copies; the whole sign-off from a clean checkout (hours, outside CI) |
| `make signoff-checks` | The project's own checks on the final database, which `make signoff` runs after the command whatever its verdict |
| `make scan-enable-report`, `make macro-places` | The scan-enable tree against its multicycle; placed macros for the bank map |
| `make eco1-source`, `make eco1-synth` | ECO 1's patched sources in `build/eco1/src`; their synthesis with the frozen settings, the ECO's reference for equivalence |
| `make eco1-layout`, `make eco1-repair`, `make eco1-finish` | ECO 1's patch on release 1.0's final database, the routed repair, fill, final report and GDS |
| `make eco1-views`, `make eco1-handoff`, `make signoff-checks-eco1` | Release 1.1's views and their committed copies in `handoff/eco1/`; the project's own checks on ECO 1's database |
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
| `handoff/` | Committed hand-off views of release 1.0, generated by `make views`; `eco1/` for release 1.1 |
| `tests/faults/` | Planted faults of the high review findings, which the sign-off fault check must catch; `eco1/` holds those of the ECO configuration |
| `eco/` | ECO 1: the patch of the RTL, bench, model and vectors, its design file, and the layout patch script |
