include = "signoff/milarite_stlf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/milarite_stlf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/milarite_stlf/base/6_final.odb"
gds = "build/flow/results/asap7/milarite_stlf/base/6_final.gds"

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
