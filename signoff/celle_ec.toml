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
committed = "views/celle_ec/celle_ec_func.sdc"
built = "build/celle_ec/views/celle_ec_func.sdc"

[[rebuilt]]
committed = "views/celle_ec/celle_ec_shift.sdc"
built = "build/celle_ec/views/celle_ec_shift.sdc"

[[rebuilt]]
committed = "views/celle_ec/celle_ec_vtmix.rpt"
built = "build/celle_ec/views/celle_ec_vtmix.rpt"

# the grade's core period, which both constraint files read
[[mode]]
name = "func"
sdc = ["constraints/celle_ec_func.sdc"]
vars = { CORE_PERIOD = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/celle_ec_shift.sdc"]
vars = { CORE_PERIOD = "740.7" }
