include = ["signoff/cdeq_slice.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# 131,000 cells and 170,000 fill cells: every tool gets three times its
# time-out
patience = 3

# -D flow=FOLDER judges another run of the flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final/cdeq_slice.odb"
gds = "$flow/final/cdeq_slice.gds"

# the IR analysis feeds each rail at the top's pads along the M9 straps, and
# the macros' own power, which their views lack, is added per instance
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/cdeq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdeq_slice_shift.sdc"]

# AHB-Lite subordinate inputs that the slice ignores
[[allow]]
what = "unread_input"
names = ["hburst", "hmastlock", "hprot", "htrans[0]"]
reason = "the slice answers every transfer as a single one and has no protection or lock, so burst, protection and lock are ignored, as the interface specification allows an AHB-Lite subordinate; htrans[1] alone tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY, which are answered alike, so htrans[0] is not read"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ahb_if.u_main_copy.clear_stage", "u_main_reset.clear_stage"]
modes = ["func"]
reason = "rst_n is asynchronous and clears two reset synchronizers, one on each clock; each holds its output through two plain flops of its clock, so its assertion as well as its release reaches the logic on that clock's edges; on hclk the synchronizer's output is the only view of the assertion that xreq, set_broken and status_clk_req take, and the one other path into hclk logic is the plain synchronizer of the configuration reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ahb_if.u_main_view.first"]
modes = ["func"]
reason = "rst_n is sampled by a plain two-flop hclk synchronizer that delays both of its edges by two hclk edges, as two hclk flops delay hresetn, so that the configuration reset judges the overlap of the two resets from views that lag the ports alike"

[[crossing]]
scheme = "reset"
from = ["u_ahb_if.config_keep_n"]
modes = ["func"]
reason = "the configuration reset level, low while the hclk views of both resets are low, enters the main domain only through the two-flop synchronizer in the configuration registers, whose output resets the configuration synchronously; it changes only with the resets at the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_if.xreq", "u_cfg_regs.xdone"]
reason = "request and acknowledge levels of the four-phase configuration handshake, each held until the other end answers it, so for at least one hclk period, and taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.active_set"]
reason = "status level of the set select, which changes only at a swap, at most once per block, and is taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.shadow_ready", "u_cfg_regs.main_switch_wait"]
reason = "status levels of the ready mark and of a waiting switch block, taken through a two-flop synchronizer into the status bits alone; when a switch block is already waiting as a commit lands, or the mark is already set when a switch block arrives, the swap takes the mark in the cycle it rises, so either level can last one clk cycle and STATUS may not show it"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.read_toggle", "u_cfg_regs.error_toggle"]
gated_by = ["u_ahb_if.u_xdone_sync.q", "u_ahb_if.xreq"]
reason = "toggle events, detected by an edge after a two-flop synchronizer; the read toggle changes once per read, and only one read is outstanding; each error toggle changes at most once in four clk cycles (3.6 ns), more than one hclk period and the sampling window, with events merged meanwhile, so every change is sampled; a reset of the main end alone leaves the toggles as they are, and the main end clears them only while its synchronizer, past its reset value, shows the fabric end's request, which holds the fabric side's synchronizers and edge detectors clear from the next hclk edge; in the test mode both ends take rst_n from the port, the fabric end raises xreq at the first hclk edge of the reset and clears its synchronizers at the second, and the main end clears the toggles from the second clk edge of the reset, so a clear reaches at most a first stage that is then cleared; xdone rises at the clk edge after the last clear, and the fabric side releases its detectors only when the synchronized xdone rises two hclk edges later, so the toggles are settled at 0 before the first sample, and no change made by a reset is taken as an event or a returned read"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_if.u_fifo.wr_gray", "u_ahb_if.u_fifo.rd_gray"]
gated_by = ["u_ahb_if.u_xdone_sync.q", "u_ahb_if.xreq", "u_cfg_regs.u_xreq_sync.q", "u_cfg_regs.xreq_seen"]
reason = "Gray-coded pointers of the write FIFO, each bit through a two-flop synchronizer that the configuration handshake clears with the FIFO on both sides; on the main side the clear holds after the main reset until the synchronized request has been seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_if.u_fifo.gen_entry[*].value"]
reason = "FIFO words, written in hclk and read in clk only once the synchronized write pointer shows them, and held until the read pointer passes them"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.read_data"]
reason = "read data, held in clk from before the read toggle changes until the next read, and taken in hclk only after the synchronized toggle shows the change"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# the functional ports keep their functional budgets in the shift mode
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready", "hresetn", "hreadyout", "hresp", "hrdata", "status_*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# the chains are idle in the mission mode, so their ports take the input
# stream's budget there
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[coverage.exclude]]
module = "ahb_if"
text = ["default: begin"]
reason = "the data phase case runs only while hreadyout is low, and every phase that its default arm serves is entered with hreadyout high, so the arm is never reached"

[[coverage.exclude]]
module = "block_ctrl"
text = ["default: buffer_next[b] = BUFFER_FREE;"]
reason = "the buffer state holds five codes in three bits, and reset and every transition lead to one of the five, so no input reaches the default arm"

[[coverage.exclude]]
module = "block_ctrl"
text = ["assign fill_code = fill_len > 4'd8"]
reason = "in_stage hands over a length code that it has already limited to 8 (a code above 8 is taken as 1,024 points), so this limit never applies"

[[coverage.exclude]]
module = "cfg_regs"
text = ["assign row_index = row_code > 4'd8"]
reason = "row_code comes from block_ctrl, which takes it only from tags that in_stage has limited to 8, so no code above 8 reaches this limit"

[[coverage.exclude]]
module = "twiddle_gen"
text = ["2'd2: begin", "default: begin"]
reason = "the exponent of T_1 is j N / (w_t r) with j below w_t, so it stays below N / 2 and its quadrant is 0 or 1 at every length, which leaves quadrants 2 and 3 unused"
