include = ["signoff/celle_ec_eco2.limits.toml", "signoff/celle_ec_eco2_sources.toml"]
design = "build/celle_ec_eco2/src/design.json"
patience = 3

[files]
synth = "build/celle_ec_eco2/1_synth.v"
def = "build/celle_ec_eco2/9_final.def"
gds = "build/celle_ec_eco2/9_final.gds"

# the committed feed points must be those of the layout just built
[[rebuilt]]
committed = "signoff/celle_ec_eco2_sources.toml"
built = "build/celle_ec_eco2/ir_sources.toml"

# the text views that chip integration receives must be those of the layout just built
[[rebuilt]]
committed = "views/eco2/celle_ec.lef"
built = "build/celle_ec_eco2/views/celle_ec.lef"

[[rebuilt]]
committed = "views/eco2/celle_ec_ss.lib"
built = "build/celle_ec_eco2/views/celle_ec_ss.lib"

[[rebuilt]]
committed = "views/eco2/celle_ec_ff.lib"
built = "build/celle_ec_eco2/views/celle_ec_ff.lib"

[[rebuilt]]
committed = "views/eco2/celle_ec_func.sdc"
built = "build/celle_ec_eco2/views/celle_ec_func.sdc"

[[rebuilt]]
committed = "views/eco2/celle_ec_shift.sdc"
built = "build/celle_ec_eco2/views/celle_ec_shift.sdc"

[[rebuilt]]
committed = "views/eco2/celle_ec_vtmix.rpt"
built = "build/celle_ec_eco2/views/celle_ec_vtmix.rpt"

[[mode]]
name = "func"
sdc = ["constraints/celle_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celle_ec_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement and again after the clock tree"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous; each is caught and synchronized by its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "test_mode connects the reset pins straight to the registers, so scan controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_align.u_fifo.rd_ack_q", "u_align.u_fifo.rd_gray_q", "u_align.u_fifo.rd_req_q", "u_align.u_fifo.wr_ack_q", "u_align.u_fifo.wr_gray_q", "u_align.u_fifo.wr_req_q"]
reason = "Gray-coded pointers of the descriptor queue and the flush request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_align.u_fifo.words_q"]
reason = "a descriptor word is written before the write pointer moves, and the core reads it only once the synchronized pointer shows it"

# The ECO starts from the final DEF of release 1.4, which make rebuilds from the unchanged sources and
# which flow/eco_metal.tcl holds to the committed sum. Only metal and via shapes may change, so the
# base layers, placement and clock tree are kept. No layer is named, because every signal layer may
# carry a rerouted net.
[frozen]
start = "build/celle_ec/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only ECO on the spare cells of release 1.4"

# the ECO's own bounds
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial of this ECO (run r27) routed 14 nets again, the 14 whose pins changed, and moved no
# neighbour. Release 1.2's router moved 171 neighbours for 433 changed nets (40%), so the bound is
# the trial's count twice over.
[[goal]]
figure = "nets_rerouted"
max = 28
