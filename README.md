# Milarite-STLF

Milarite-STLF is the store-to-load forwarding predictor and byte-merge datapath
of a server core. For every load it predicts which of the 32 youngest stores
supply its bytes, forwards their data four cycles after the load issues, and
three cycles after the LSQ's match vector arrives it confirms the prediction or
sends the load to replay and trains the predictor. It is one flat block on the
ASAP7 kit at 850 MHz, with about 50,000 standard cells and eight
`fakeram_256x64` SRAMs (two copies of a 4-way, 256-set table, one macro per
way).

![Routed layout with the router's markers](runs/routed_pass_2.png)

*Routed layout of run `pass_2` after two detailed-route iterations (variant
`pass2q`, drawn by `make picture` with its marker report): the eight SRAMs in
mirrored pairs on the south edge with routing channels (hatched) between
them, the standard cells above them, and the 5,160 markers left by the router
in red. The markers gather in the western half, where the forwarding buffer
is packed, while areas in the north-east stay empty.*

## Status

The RTL is frozen (commit "Freeze the RTL and the outline"), so an RTL change
now needs a reason from a report, a review or a failing test. Since the freeze
it has changed once, for four findings of a second design review (R11 to R14
in *Design review*): the match vector gained `mvp_bytes`, the bytes that a
load reads, a load across a doubleword is presented with every far bit set,
and the ring node got a one-flit waiting register for its responses and
answers a request that a core reset abandons. The outline was derived at the
freeze and is fixed in the floorplan generator (see *Specification*, section
Floorplan).

The testbench, the flow through placement and CI pass. The current RTL has
been taken to a GDS (run `pass_2`), and the sign-off command has run on it in
both modes with every check (run `pass_2_signoff`): **SIGNOFF FAIL, not
signed off**. Detailed routing was stopped after two of its iterations with
5,160 markers left, and routing, DRC, LVS (shorts), two hold endpoints at FF
and a few slews fail on that account; the scan ports lack port buffers and no
figure record exists yet. Each failing item is a row of `signoff/pending`
with its figure. The other 23 checks passed, among them the bench and
gate-level runs, equivalence, crossings, clocks, power and IR drop.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load PC to forwarded data | 4 cycles at most | 4 cycles, cycle-exact | bench, all ten runs |
| Match vector to verdict | 4 cycles at most | 3 cycles, cycle-exact | bench, all ten runs |
| Lookups with a prediction | at least 87.5% | 87.5% | bench `workload` |
| Loads accepted per cycle | 2.0 | 2.0 | bench `workload` |
| Setup at SS, 5% OCV, placed | WNS at least -59 ps (placement target) | +144.8 ps, TNS 0 | `trial_2` |
| Setup and hold after the tree, estimated wires | 0 ps | setup +21.0 ps, hold +10.0 ps | `pass_2` |
| Setup and hold at global route, estimated wires | 0 ps | setup +26.3 ps, hold +10.0 ps, no overflow | `pass_2` |
| Setup and hold at SS, TT and FF, extracted, both modes | 0 ps | setup +71.0 ps; hold -4.4 ps at FF on 2 endpoints (unfinished route) | `pass_2_signoff` |
| Clock latency, skew, port skew (SS) | port registers near the mean arrival, by the sign-off clock check (ASAP7: 5% of the period or 30 ps) | 302.5 ps, 63.6 ps, 35.0 ps; clock check passed | `pass_2_signoff` |
| Power at TT, `workload` run | none set | 42.39 mW (SRAMs 29.11 mW) | `pass_2_signoff` |
| SLVT share | at most 35% | 14.9% synthesized, 9.5% placed | `trial_2` |
| Outline | 2:1 at 54% utilization | 218.16 x 109.08 um die, 54.0% | `trial_2`, frozen |
| Core width | at least 200 um | 213.84 um | `trial_2`, frozen |
| Withdrawn SRAM shape | none in the netlist | none | `make shape-check` |
| Static IR drop | 3% per rail | 0.71% (4.96 mV), supplies at the M9 pins | `pass_2_signoff` |
| Routing, DRC, LVS | clean | 5,160 router markers, 202 deck markers, 284 shorts | `pass_2_signoff` |
| Line and branch coverage | 90% | 100%, 100% | `make test` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `make test` |
| Scan shift, 17 chains | every chain | 6,036 flops, 0 mismatches | `make scan-shift` on the final netlist of `pass_2` |
| No unknown control output after reset | none | none | `make xcheck` (Icarus) |

The bench, coverage and mutant figures come from `make test` at commit
`6475ede` (CI on a clean clone, all six steps passed); the placement figures
from run `trial_2` (`runs/trial_2_placement.rst`); the clock-tree and
global-route figures from run `pass_2` (`runs/pass_2.rst`), whose synthesis
gave 50,810 cells; the routed, extracted and layout figures from the sign-off
run `pass_2_signoff` on its GDS (`runs/pass_2_signoff.rst`), which counts
50,802 synthesized cells by its own rule. The scan-shift simulation ran on
the final netlist of `pass_2`; the four-state run on the current RTL. The
block is flat, so there is no timing across a hierarchy to add.

Open items:

- Detailed routing of the current flow (run `pass_3`, `runs/pass_3.rst`) is
  under way. The masters whose five or more short input pins stand on
  neighbouring M1 tracks (AO221, AO32 and ten more, `scripts/pin_runs.py`)
  are barred, since two thirds of `pass_2`'s M2 markers sat on AO221x1, and
  placement targets the design's average density. The first two iterations
  left 17,191 and 2,697 markers against `pass_2`'s 24,271 and 5,160, at
  about half an hour an iteration on 12 threads. Until it ends, the routed
  and sign-off figures above are those of `pass_2` on its unfinished route,
  so routing, DRC and LVS fail and the hold and slew misses stand.
- `runs/signoff.csv` is written with `--record` from the first run on a clean
  route, and the hand-off set in `handoff/` from the same database.
- The slot clock gates are reached about 140 ps before their registers, and
  the enable check keeps a 20 ps repair margin. Splitting the gates among
  their registers (`trial_8`) halved the lead but gave the enable net the
  distance back, so the single gate stays, and its enable budget is stated
  in *Specification*, section Clock-gate enables.
- In `func.sdc` the 1,176 ps limit between the clocks overrides the
  multicycle on `scan_en` into the `ring_clk` flops, whose hold check is off;
  the scan-enable report and the scan-shift assertion hold them to the
  `core_clk` rule, which is looser than what the flow checks. The scan-shift
  testbench has no delays, so its hold side catches only a change on an edge.
- The core side's wait for the ring request to fall after a reset (part of
  R3's fix) is reached by no bench run, because the initialization sweep
  holds core-ready low for longer. R3's and R13's planted faults give the
  same first mismatch.
- The four-state run in Icarus takes the else branch of an `if` on an unknown
  condition, so a lost reset behind such an `if` can pass it. The mutant
  check's lost-reset mutants cover that case in the testbench.
- The locked limits give `cells = 100000`, while the requirements plan about
  50,000 cells; the design is at 53,722 after synthesis, so nothing fails
  under either.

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
| `make views`, `make signoff` | Hand-off views; the whole sign-off from a clean checkout (hours, outside CI) |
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
| `tests/faults/` | Planted faults of the high review findings, which the sign-off fault check must catch |
