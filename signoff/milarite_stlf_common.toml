# what both speed grades' configurations share: the build's files, the SRAM's
# model, inserted scan ports, crossings, planted faults and rebuilt views

[files]
synth = "build/flow/results/asap7/milarite_stlf/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/milarite_stlf/$variant/$stage.odb"
gds = "build/flow/results/asap7/milarite_stlf/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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
to = ["u_ring_node.control", "u_ring_node.threshold", "u_ring_node.counter", "u_ring_node.counter_cleared", "u_ring_node.response_data"]
reason = "held by the ring side while req is high; the core side uses them only in the access cycle, which the synchronized req enables"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data"]
to = ["u_ring_node.waiting_data"]
reason = "held by the core side while ack is high; the ring side loads it only at an edge where the synchronized ack is high"

[[fault]]
patch = "tests/faults/r1_flush_misses_captured_data.patch"
fails = "bench:run/test=flush"

[[fault]]
patch = "tests/faults/r2_macro_model_ors_writes.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/r3_ring_side_ignores_core_ready.patch"
fails = "bench:run/test=core_wait"

[[fault]]
patch = "tests/faults/r4_no_age_guard.patch"
fails = "bench:run/test=store_order"

[[fault]]
name = "r11_crossing_without_far"
patch = "tests/faults/r11_crossing_without_far.patch"
command = "make vectors"
says = "keeps stale lanes"

[[fault]]
patch = "tests/faults/r12_every_byte_read.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/r13_abandon_unanswered.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r14_flit_behind_response_lost.patch"
fails = "bench:run/test=ring_regs"

[[fault]]
patch = "tests/faults/pipe_off_bit_ignored.patch"
fails = "bench:run/test=pipe_off"

[[fault]]
patch = "tests/faults/pipe_off_gates_other_pipe.patch"
fails = "bench:run/test=pipe_off"

[[fault]]
patch = "tests/faults/t1_rule1_writes_confidence_zero.patch"
fails = "bench:run/test=learn_hot"

[[fault]]
patch = "tests/faults/t2_duplicate_requests_queued.patch"
fails = "bench:run/test=hot_replay"

[[fault]]
patch = "tests/faults/t3_no_allocation_count.patch"
fails = "bench:run/test=dead_set"

[[fault]]
name = "t3_override_ends_on_any_victim"
patch = "tests/faults/t3_override_ends_on_any_victim.patch"
command = "make directed"
says = "alloc_count  BENCH FAIL"

[[rebuilt]]
committed = "handoff/milarite_stlf.lef"
built = "build/views/milarite_stlf.lef"

[[rebuilt]]
committed = "handoff/milarite_stlf_*.lib"
built = "build/views/milarite_stlf_*.lib"

[[rebuilt]]
committed = "handoff/milarite_stlf.pins.csv"
built = "build/views/milarite_stlf.pins.csv"

[[rebuilt]]
committed = "handoff/milarite_stlf_*.sdc"
built = "build/views/milarite_stlf_*.sdc"
