include = ["signoff/sge_top.limits.toml", "signoff/sge_top.power.toml"]
# The top's decks read the whole die with its four slices: every tool gets three times its time-out.
patience = 3
design = "designs/sge_top.json"

[files]
synth = "build/synth/sge_top/synth.v"
def = "build/layout/sge_top/final.def"
gds = "build/layout/sge_top/final.gds"

# The slice partition, from its own layout
[[macro]]
name = "sge_slice"
lef = "build/layout/sge_slice/sge_slice.lef"
gds = "build/layout/sge_slice/final.gds"
lib = { slow = "build/layout/sge_slice/sge_slice_slow.lib", typical = "build/layout/sge_slice/sge_slice_typical.lib", fast = "build/layout/sge_slice/sge_slice_fast.lib" }

# SRAMs of both levels: the project's models, and the kit's timing without power groups (made by flow/macro_views.tcl)
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { typical = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
lib = { typical = "build/views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sge_top_func.sdc"]

[[mode]]
name = "iso"
sdc = ["constraints/sge_top_iso.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_top_shift.sdc"]

# Scan data ports in the functional modes
# They carry nothing there, and take the budget of the interface beside them: AXI4 on the north edge, APB on the west.
[[timing.port]]
name = ["scan_in_s*", "scan_out_s*", "scan_in_t", "scan_out_t"]
modes = ["func", "iso"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["scan_in_p", "scan_out_p"]
modes = ["func", "iso"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rail_good"]
reason = "the regulator's rail-good enters a two-flop synchroniser in the power controller"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "iso"]
reason = "each reset asserts at once and releases through a two-flop synchroniser in its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan_mode the slices' reset is held off, the tester holds rst_n and presetn off while the chains shift, and the synchronisers' stages are on no chain; func and iso judge the reset structure"

# Scan inputs in the functional modes
[[crossing]]
scheme = "other"
from = ["scan_in_s*"]
modes = ["func", "iso"]
reason = "their setup is cut while scan_en is held at 0, because each reaches only the SI pin of the first flop of a slice's chain, which then takes D; shift mode times them against the shift clock"

# Fixed AXI4 fields from the slices
[[crossing]]
scheme = "static"
from = ["u_slice*.axr_arburst", "u_slice*.axr_arcache", "u_slice*.axr_arprot", "u_slice*.axr_arsize"]
to = ["u_axr*.u_ar_slice.out_data", "u_axr*.u_ar_slice.skid_data"]
reason = "each slice ties these outputs to constants (INCR, 32-byte beats, arcache 0011, arprot 000), listed as its constant outputs; the slice's timing view gives them no arc from clk"

# APB bridge handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*", "u_apb.acknowledge*", "u_regs.irq_pending*"]
reason = "request, acknowledge and the interrupt level are single registers, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*", "u_apb.answer_*"]
reason = "the held transfer is captured only after the synchronised request rises, and the answer only after the synchronised acknowledge"

# APB inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[0]", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "the bridge takes a transfer on psel in its setup phase and holds pready low until the answer, so penable adds nothing; registers are whole 32-bit words at word addresses, written whole, so paddr[1:0] and pstrb select nothing; every access is taken at any protection level"

# Scan flops and chains are added after placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "scan flops and chains are added after placement"

# AXI4 fields that the write port fixes
[[allow]]
what = "constant_output"
names = ["axw_awlen", "axw_awsize", "axw_awburst", "axw_awcache", "axw_awprot", "axw_awaddr[8]", "axw_awaddr[7]", "axw_awaddr[6]", "axw_awaddr[5]", "axw_awaddr[4]", "axw_awaddr[3]", "axw_awaddr[2]", "axw_awaddr[1]", "axw_awaddr[0]"]
reason = "every bag is one INCR burst of 16 beats of 32 bytes at a 512-byte aligned address, with awcache 0011 and awprot 000"

# Coverage: default arms of state machines whose enumerations leave codes unused
[[coverage.exclude]]
module = "sge_walker_decoder"
text = ["default: begin"]
reason = "state takes only the five codes of decode_state_e; no input leads to the three unused codes"

[[coverage.exclude]]
module = "sge_walker_fetch"
text = ["default: begin"]
reason = "state takes only the five codes of fetch_state_e; no input leads to the three unused codes"

[[coverage.exclude]]
module = "sge_pwr_ctrl"
text = ["default: begin"]
reason = "state takes only the six codes of state_e; no input leads to the two unused codes"
