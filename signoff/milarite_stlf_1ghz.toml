# the 1 GHz grade: the same build as signoff/milarite_stlf.toml, whose layout
# the flow implements at this grade
include = ["signoff/milarite_stlf_1ghz.limits.toml", "signoff/milarite_stlf_common.toml"]
name = "milarite_stlf_1ghz"
design = "design.json"
patience = 3

[vars]
stage = "6_final"
variant = "base"

# Power at this grade comes from the workload run's vectors made for a 1000 ps
# core cycle (tb/vectors/workload_1ghz.*, by scripts/grade_vectors.py from the
# testbench's generator), since the bench runs the period its vectors carry.
[power]
workload = "+test=workload_1ghz +period_ns=1.0"

# Both modes read the core clock's period in ps; the core port budgets are its
# shares in the SDC.
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# The faster grade is the same silicon on the same top, so it keeps the 30 ps
# that the 850 MHz grade keeps for the top's clock and supply variation.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030
