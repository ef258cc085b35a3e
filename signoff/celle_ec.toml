include = ["signoff/celle_ec.limits.toml", "signoff/celle_ec_sources.toml"]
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
committed = "views/celle_ec.lef"
built = "build/celle_ec/views/celle_ec.lef"

[[rebuilt]]
committed = "views/celle_ec_ss.lib"
built = "build/celle_ec/views/celle_ec_ss.lib"

[[rebuilt]]
committed = "views/celle_ec_ff.lib"
built = "build/celle_ec/views/celle_ec_ff.lib"

[[rebuilt]]
committed = "views/celle_ec_func.sdc"
built = "build/celle_ec/views/celle_ec_func.sdc"

[[rebuilt]]
committed = "views/celle_ec_shift.sdc"
built = "build/celle_ec/views/celle_ec_shift.sdc"

[[rebuilt]]
committed = "views/celle_ec_vtmix.rpt"
built = "build/celle_ec/views/celle_ec_vtmix.rpt"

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
