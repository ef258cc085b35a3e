include = ["signoff/celle_ec_1500.limits.toml", "signoff/celle_ec_1500_sources.toml", "signoff/celle_ec_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/celle_ec_1500/1_synth.v"
def = "build/celle_ec_1500/9_final.def"
gds = "build/celle_ec_1500/9_final.gds"

# the committed feed points must be those of the layout just built
[[rebuilt]]
committed = "signoff/celle_ec_1500_sources.toml"
built = "build/celle_ec_1500/ir_sources.toml"

# the text views that chip integration receives must be those of the layout just built
[[rebuilt]]
committed = "views/celle_ec_1500/celle_ec.lef"
built = "build/celle_ec_1500/views/celle_ec.lef"

[[rebuilt]]
committed = "views/celle_ec_1500/celle_ec_ss.lib"
built = "build/celle_ec_1500/views/celle_ec_ss.lib"

[[rebuilt]]
committed = "views/celle_ec_1500/celle_ec_ff.lib"
built = "build/celle_ec_1500/views/celle_ec_ff.lib"

[[rebuilt]]
committed = "views/celle_ec_1500/celle_ec_shift_ss.lib"
built = "build/celle_ec_1500/views/celle_ec_shift_ss.lib"

[[rebuilt]]
committed = "views/celle_ec_1500/celle_ec_shift_ff.lib"
built = "build/celle_ec_1500/views/celle_ec_shift_ff.lib"

[[rebuilt]]
committed = "views/celle_ec_1500/celle_ec_func.sdc"
built = "build/celle_ec_1500/views/celle_ec_func.sdc"

[[rebuilt]]
committed = "views/celle_ec_1500/celle_ec_shift.sdc"
built = "build/celle_ec_1500/views/celle_ec_shift.sdc"

[[rebuilt]]
committed = "views/celle_ec_1500/celle_ec_vtmix.rpt"
built = "build/celle_ec_1500/views/celle_ec_vtmix.rpt"

# the grade's core period and port budgets in ps, which make also reads for the build and the views
[[mode]]
name = "func"
sdc = ["constraints/celle_ec_func.sdc"]

[mode.vars]
CORE_PERIOD = "666.7"
# the exact shares of the period, 40%, 45% and 55%
TX_BUDGET = "266.68"
UPSTREAM_BUDGET = "300.015"
RESIDUAL_BUDGET = "300.015"
PASS_THROUGH_BUDGET = "366.685"
# scan ports and core_rst_n, at 40% of the period
SCAN_BUDGET = "266.68"

# the shift constraints bound the clock crossings by the functional period
[[mode]]
name = "shift"
sdc = ["constraints/celle_ec_shift.sdc"]
vars = { CORE_PERIOD = "666.7" }

# The bench runs at the period in design.json, which is the 1.35 GHz grade's, so the workload that
# gives this grade's power and IR drop takes its own period first, ahead of the one that sign-off adds.
[power]
workload = "test=workload +period_ns=0.6667"
