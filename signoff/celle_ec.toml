include = ["signoff/celle_ec.limits.toml", "signoff/celle_ec_sources.toml", "signoff/celle_ec_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/celle_ec/1_synth.v"
def = "build/celle_ec/9_final.def"
gds = "build/celle_ec/9_final.gds"

# the committed feed points must be those of the layout just built
[[rebuilt]]
committed = "signoff/celle_ec_sources.toml"
built = "build/celle_ec/ir_sources.toml"

# the text views that chip integration receives must be those of the layout just built
[[rebuilt]]
committed = "views/celle_ec/celle_ec.lef"
built = "build/celle_ec/views/celle_ec.lef"

[[rebuilt]]
committed = "views/celle_ec/celle_ec_ss.lib"
built = "build/celle_ec/views/celle_ec_ss.lib"

[[rebuilt]]
committed = "views/celle_ec/celle_ec_ff.lib"
built = "build/celle_ec/views/celle_ec_ff.lib"

[[rebuilt]]
committed = "views/celle_ec/celle_ec_shift_ss.lib"
built = "build/celle_ec/views/celle_ec_shift_ss.lib"

[[rebuilt]]
committed = "views/celle_ec/celle_ec_shift_ff.lib"
built = "build/celle_ec/views/celle_ec_shift_ff.lib"

[[rebuilt]]
committed = "views/celle_ec/celle_ec_func.sdc"
built = "build/celle_ec/views/celle_ec_func.sdc"

[[rebuilt]]
committed = "views/celle_ec/celle_ec_shift.sdc"
built = "build/celle_ec/views/celle_ec_shift.sdc"

[[rebuilt]]
committed = "views/celle_ec/celle_ec_vtmix.rpt"
built = "build/celle_ec/views/celle_ec_vtmix.rpt"

# the grade's core period and port budgets in ps, which make also reads for the build and the views
[[mode]]
name = "func"
sdc = ["constraints/celle_ec_func.sdc"]

[mode.vars]
CORE_PERIOD = "740.7"
# the specification's figures, 40%, 45% and 55% of the period rounded down to the ps
TX_BUDGET = "296"
UPSTREAM_BUDGET = "333"
RESIDUAL_BUDGET = "333"
PASS_THROUGH_BUDGET = "407"
# scan ports and core_rst_n, at 40% of the period, not rounded
SCAN_BUDGET = "296.28"

# the shift constraints bound the clock crossings by the functional period
[[mode]]
name = "shift"
sdc = ["constraints/celle_ec_shift.sdc"]
vars = { CORE_PERIOD = "740.7" }
