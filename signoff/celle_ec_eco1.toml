include = ["signoff/celle_ec_eco1.limits.toml", "signoff/celle_ec_eco1_sources.toml"]
design = "build/celle_ec_eco1/src/design.json"
patience = 3

[files]
synth = "build/celle_ec_eco1/1_synth.v"
def = "build/celle_ec_eco1/9_final.def"
gds = "build/celle_ec_eco1/9_final.gds"

# the committed feed points must be those of the layout just built
[[rebuilt]]
committed = "signoff/celle_ec_eco1_sources.toml"
built = "build/celle_ec_eco1/ir_sources.toml"

# the text views that chip integration receives must be those of the layout just built
[[rebuilt]]
committed = "views/eco1/celle_ec.lef"
built = "build/celle_ec_eco1/views/celle_ec.lef"

[[rebuilt]]
committed = "views/eco1/celle_ec_ss.lib"
built = "build/celle_ec_eco1/views/celle_ec_ss.lib"

[[rebuilt]]
committed = "views/eco1/celle_ec_ff.lib"
built = "build/celle_ec_eco1/views/celle_ec_ff.lib"

[[rebuilt]]
committed = "views/eco1/celle_ec_func.sdc"
built = "build/celle_ec_eco1/views/celle_ec_func.sdc"

[[rebuilt]]
committed = "views/eco1/celle_ec_shift.sdc"
built = "build/celle_ec_eco1/views/celle_ec_shift.sdc"

[[rebuilt]]
committed = "views/eco1/celle_ec_vtmix.rpt"
built = "build/celle_ec_eco1/views/celle_ec_vtmix.rpt"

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

# the ECO starts from the routed layout of release 1.1, which make rebuilds unchanged
[frozen]
start = "build/celle_ec/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the 148 gates of release 1.1 that formed the group step of b_shift and the update enable b_lms, which the patch replaces with the new netlist's cones and leaves without loads; make eco lists them in build/celle_ec_eco1/reports/eco_cells.rpt"
except = [
    "_099808_", "_099810_", "_099812_", "_099814_", "_099816_", "_099817_", "_099818_", "_099819_", "_099825_",
    "_099827_", "_099828_", "_099829_", "_099830_", "_099831_", "_099832_", "_099833_", "_099834_", "_099835_",
    "_099836_", "_099837_", "_099838_", "_099839_", "_099840_", "_099841_", "_099842_", "_099843_", "_099845_",
    "_101992_", "_114825_", "_114826_", "_114827_", "_114828_", "_114829_", "_114830_", "_114831_", "_114832_",
    "_114833_", "_114834_", "_114835_", "_114836_", "_114837_", "_114838_", "_114840_", "_114841_", "_114842_",
    "_114843_", "_114844_", "_114845_", "_114846_", "_114847_", "_114848_", "_114849_", "_114850_", "_114851_",
    "_114852_", "_114853_", "_114854_", "_114855_", "_114856_", "_114857_", "_114858_", "_114859_", "_114870_",
    "_114871_", "_114872_", "_114873_", "_114874_", "_114875_", "_114876_", "_114877_", "_114878_", "_114879_",
    "_114880_", "_114881_", "_114882_", "_114883_", "_114884_", "_114885_", "_114886_", "_114887_", "_114888_",
    "_114889_", "_114890_", "_114891_", "_114892_", "_114893_", "_114894_", "_114895_", "_114896_", "_114897_",
    "_114898_", "_114899_", "_114901_", "_114902_", "_114903_", "_114904_", "_114905_", "_114906_", "_114907_",
    "_114908_", "_114909_", "_114910_", "_114911_", "_114912_", "_114913_", "_114914_", "_114915_", "_114916_",
    "_114917_", "_114918_", "_114919_", "_114920_", "_114921_", "_114922_", "_114923_", "_114924_", "_114925_",
    "_114926_", "_114927_", "_114928_", "_114929_", "_114930_", "_114932_", "_114933_", "_114934_", "_114935_",
    "_114936_", "_114937_", "_114938_", "_114939_", "_114940_", "_114941_", "_114942_", "_114943_", "_114944_",
    "_114945_", "_114946_", "_114947_", "_114948_", "_116777_", "_129197_", "_129232_", "_129233_", "_129234_",
    "_129235_", "_129236_", "_129348_", "rebuffer1000",
]

# The ECO's own bounds, from its trial on the layout of release 1.1 (run r11): 156 cells added, 148
# removed, none resized or moved, and 583 nets routed again, 424 of them because their pins changed and
# the rest moved by the router to make way. Repair may add a buffer or a hold cell on some of the new
# nets and the router moves a varying number of neighbours, so the bounds allow a fifth more cells, a
# tenth more removed gates (their count follows from the two netlists alone) and half as many nets again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 190

[[goal]]
figure = "cells_removed"
max = 165

[[goal]]
figure = "nets_rerouted"
max = 875
