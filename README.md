# Milarite-STLF

Milarite-STLF is the store-to-load forwarding predictor and byte-merge datapath
of a server core. For every load it predicts which of the 32 youngest stores
supply its bytes, forwards their data four cycles after the load issues, and
three cycles after the LSQ's match vector arrives it confirms the prediction or
sends the load to replay and trains the predictor. It is one flat block on the
ASAP7 kit at 850 MHz, with about 50,000 standard cells and eight
`fakeram_256x64` SRAMs (two copies of a 4-way, 256-set table, one macro per
way).

![Routed layout of pass 3](runs/routed_pass_3.png)

*Routed layout of run `pass_3` (`make picture` on its final database): the
eight SRAMs in mirrored pairs on the south edge with routing channels
(hatched) between them, and the standard cells spread over the core at the
design's average density.*

## Status

**Not signed off: SIGNOFF OPEN.** The block routes clean, passes DRC, LVS
and timing in both modes at SS, TT and FF, and every check of the sign-off
command but one passes. The last run (`pass_3_signoff_3`, commit `231cc2d`)
ended `SIGNOFF OPEN milarite_stlf (not signed off): 30 passed; open: clocks`:
the slew of 7 of 6,038 clock pins is 64.2 ps at TT against 60 ps, which
stands in `signoff/pending` with its cause. The figures below come from the
run before it (`pass_3_signoff_2`, commit `c296ebc`, same database), which
wrote `runs/signoff.csv`; the last run matched them within 2%.

The RTL is frozen (commit "Freeze the RTL and the outline"). Since the freeze
it has changed once, for four findings of a second design review (R11 to R14
in *Design review*). The outline was derived at the freeze and is fixed in
the floorplan generator (see *Specification*, section Floorplan).

Run `pass_3` (`runs/pass_3.rst`) took the RTL through the flow of commit
`6e5fcf7` to a clean detailed route: the masters whose five or more short
input pins stand on neighbouring M1 tracks are barred, since they carried
most of the router's M2 markers, and placement targets the design's average
density. The route was clean after eight iterations (17,191, 2,697, 1,823,
120, 17, 1, 1 and 0 markers) in 2 hours 47 minutes on 12 threads. The routed
repair (`make eco`, `flow/scripts/eco.tcl`) then swaps the threshold voltage
of 33 cells, which keeps every wire, and applies the list to the routed
database as the router wrote it (commit `c296ebc`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load PC to forwarded data | 4 cycles at most | 4 cycles, cycle-exact | bench, all fourteen runs |
| Match vector to verdict | 4 cycles at most | 3 cycles, cycle-exact | bench, all fourteen runs |
| Lookups with a prediction | at least 87.5% | 87.5% | bench `workload` |
| Loads accepted per cycle | 2.0 | 2.0 | bench `workload` |
| Setup at SS, TT and FF, both modes, extracted, 5% OCV | 0 ps | +39.0 ps (func at SS), +557.0 ps (shift at SS) | `pass_3_signoff_2` |
| Hold at SS, TT and FF, both modes | 0 ps | +5.2 ps at FF | `pass_3_signoff_2` |
| Clock latency, skew, port skew (SS) | port registers near the mean arrival (the sign-off clock check) | 297.0 ps, 53.8 ps, 31.6 ps | `pass_3_signoff_2` |
| Clock-pin slew at TT | 60 ps | **64.2 ps on 7 of 6,038 pins (open)** | `pass_3_signoff_2` |
| Power at TT, `workload` run | none set | 42.50 mW (SRAMs 29.10 mW, estimates) | `pass_3_signoff_2` |
| Static IR drop | 3% per rail | 0.71% (4.97 mV), supplies at the M9 pins | `pass_3_signoff_2` |
| Routing, DRC, LVS | clean | 0 router and rule markers, 0 judged deck markers, no short or open | `pass_3_signoff_2` |
| SLVT share | at most 35% | 12.0% synthesized | `make vt-check`, `pass_3` |
| Outline, keep-outs, pin sides, macro orientation, chains, routing layers | 2:1 at 54% utilization at freeze, and the floorplan's rules | 218.16 x 109.08 um die, 54.0% (frozen netlist), 54.9% (this netlist); every rule held | `make floorplan-check` on the final database of `pass_3` |
| Core width | at least 200 um | 213.84 um | frozen |
| Withdrawn SRAM shape | none in the netlist | none | `make shape-check` |
| Line and branch coverage | 90% | 100%, 100% | `pass_3_signoff_2` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `pass_3_signoff_2` |
| Planted review faults | each caught | 8 of 8 | `pass_3_signoff_2` |
| Scan shift, 17 chains, and the scan-enable protocol | every chain | 6,038 flops, 0 mismatches of 2,304 bits per chain; scan_en assertion 0 violations | `make scan-shift` on the final netlist of `pass_3` before the clock-slew swap |
| No unknown control output after reset | none | none | `make xcheck` (Icarus) |
| Scan-enable tree against its five-cycle multicycle | 5,880 ps | latest arrival 1,139 ps, slew 275 ps at SS | `make scan-enable-report` on `pass_3` with the sign-off parasitics |

The sign-off figures come from `pass_3_signoff_2` (`runs/pass_3_signoff.rst`
and `runs/signoff.csv`), which also passed the bench and gate-level runs,
equivalence, RTL match, crossings, structure, placement, macros, grid,
parasitics, corners, constraints, exceptions, goals, and the comparison of
the committed hand-off set in `handoff/`. CI on a clean clone with an empty
HOME passed all six steps at commits `7c4c124` and `231cc2d`. The flow stages of `pass_3`
were built by `make` in one checkout whose stage keys equal those of the
commits named; a single `make signoff` from an empty build folder, which
would take about five hours, has not been run end to end.

Open items:

- Clock-pin slew at TT: 64.2 ps on 7 of 6,038 pins against 60 ps, the worst
  on one leaf net of 8 sinks whose driver is already SLVT. The tree must
  split or shorten that leaf, which needs a new route; the routed repair can
  only swap threshold voltages.
- The slot clock gates are reached about 140 ps before their registers, and
  the enable check keeps a 20 ps repair margin. Splitting the gates among
  their registers (`trial_8`) halved the lead but gave the enable net the
  distance back, so the single gate stays, and its enable budget is stated
  in *Specification*, section Clock-gate enables.
- An incremental detailed route after inserting buffers rerouted every net of
  this block (942,472 markers in its first pass), so routed repairs are
  limited to threshold-voltage swaps, and hold at FF is held by 5.2 ps.
- In `func.sdc` the 1,176 ps limit between the clocks overrides the
  multicycle on `scan_en` into the `ring_clk` flops, whose hold check is off;
  the scan-enable report and the scan-shift assertion hold them to the
  `core_clk` rule, which is looser than what the flow checks. The scan-shift
  testbench has no delays, so its hold side catches only a change on an edge.
- The core side's wait for the ring request to fall after a reset (part of
  R3's fix) is reached by no bench run, because the initialization sweep
  holds core-ready low for longer. R3's and R13's planted faults give the
  same first mismatch.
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
| `make test` | The test command: `signoff run --only lock,design,bench,coverage,mutants` |
| `make sim`, `make vectors` | The testbench runs in Verilator; regenerate the vectors from the model |
| `make model` | The Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | The flow, each stage saved under `build/flow` |
| `make ci-place`, `make early`, `make floorplan-check` | CI's checks of the placed design |
| `make shape-check`, `make vt-check` | Withdrawn SRAM shapes and the SLVT share |
| `make scan-shift`, `make xcheck` | Scan shift through every chain of the netlist; four-state run of the RTL |
| `make eco`, `make finish` | Routed repair by threshold-voltage swaps; fill, final report and GDS |
| `make views`, `make handoff`, `make signoff` | Hand-off views and their committed copies; the whole sign-off from a clean checkout (hours, outside CI) |
| `make scan-enable-report`, `make macro-places` | The scan-enable tree against its multicycle; placed macros for the bank map |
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
| `handoff/` | Committed hand-off views, generated by `make views` |
| `tests/faults/` | Planted faults of the high review findings, which the sign-off fault check must catch |
