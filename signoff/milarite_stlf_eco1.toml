include = "signoff/milarite_stlf.limits.toml"
design = "eco/eco1.json"
patience = 3

[vars]
stage = "6_final"
variant = "eco1"

[files]
synth = "build/flow/results/asap7/milarite_stlf/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/milarite_stlf/$variant/$stage.odb"
gds = "build/flow/results/asap7/milarite_stlf/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack", "u_ring_node.req", "u_train.core_ready"]
reason = "request, acknowledge and core-ready flag of the ring handshake, two flops each in stlf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_data", "u_ring_node.held_addr", "u_ring_node.held_write"]
to = ["u_ring_node.control", "u_ring_node.threshold", "u_ring_node.counter", "u_ring_node.response_data"]
reason = "held by the ring side while req is high; the core side uses them only in the access cycle, which the synchronized req enables"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data"]
to = ["u_ring_node.waiting_data"]
reason = "held by the core side while ack is high; the ring side loads it only at an edge where the synchronized ack is high"

[frozen]
start = "build/flow/results/asap7/milarite_stlf/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["u_ring_node.control[2]$_SDFFE_PN0P_", "u_ring_node.control[3]$_SDFFE_PN0P_"]
reason = "the two new CONTROL flops hang on the clock leaf of CONTROL bit 0, the only change to the tree"

# The patch is 26 cells, and a route that keeps its neighbours moves few other
# nets; a larger figure means the router or the placer reopened the layout.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[[rebuilt]]
committed = "handoff/eco1/milarite_stlf.lef"
built = "build/eco1/views/milarite_stlf.lef"

[[rebuilt]]
committed = "handoff/eco1/milarite_stlf_*.lib"
built = "build/eco1/views/milarite_stlf_*.lib"

[[rebuilt]]
committed = "handoff/eco1/milarite_stlf.pins.csv"
built = "build/eco1/views/milarite_stlf.pins.csv"

[[rebuilt]]
committed = "handoff/eco1/milarite_stlf_*.sdc"
built = "build/eco1/views/milarite_stlf_*.sdc"

[[fault]]
patch = "tests/faults/eco1/r1_flush_misses_captured_data.patch"
fails = "bench:run/test=flush"

[[fault]]
patch = "tests/faults/eco1/r2_macro_model_ors_writes.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/eco1/r3_ring_side_ignores_core_ready.patch"
fails = "bench:run/test=core_wait"

[[fault]]
patch = "tests/faults/eco1/r4_no_age_guard.patch"
fails = "bench:run/test=store_order"

[[fault]]
name = "r11_crossing_without_far"
patch = "tests/faults/eco1/r11_crossing_without_far.patch"
command = "python3 build/eco1/src/tb/gen_vectors.py --out build/eco1/src/tb/vectors"
says = "keeps stale lanes"

[[fault]]
patch = "tests/faults/eco1/r12_every_byte_read.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/eco1/r13_abandon_unanswered.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/eco1/r14_flit_behind_response_lost.patch"
fails = "bench:run/test=ring_regs"

[[fault]]
patch = "tests/faults/eco1/pipe_off_bit_ignored.patch"
fails = "bench:run/test=pipe_off"

[[fault]]
patch = "tests/faults/eco1/pipe_off_gates_other_pipe.patch"
fails = "bench:run/test=pipe_off"
