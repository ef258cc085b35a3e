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
