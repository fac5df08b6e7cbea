# the 850 MHz grade of the layout that the flow implements at 1 GHz
include = ["signoff/milarite_stlf.limits.toml", "signoff/milarite_stlf_common.toml"]
design = "design.json"
patience = 3

[vars]
stage = "6_final"
variant = "base"

# Both modes read the core clock's period in ps; the core port budgets are its
# shares in the SDC.
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

# Release 1.0 closed setup at SS with +17 ps, on two paths that the RTL made
# long: a ring counter incremented by an event decoded in the same cycle, and a
# slot clock gate whose enable is decoded behind a register clocked 180 ps
# after the gate. With both fixed, the block keeps 30 ps for the top's clock
# and supply variation.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030
