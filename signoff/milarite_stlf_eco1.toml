include = "signoff/milarite_stlf.limits.toml"
design = "eco/eco1.json"
patience = 3

[vars]
stage = "6_final"
variant = "eco1"

[files]
synth = "build/eco1/synth/1_2_yosys.v"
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
