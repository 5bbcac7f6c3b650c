include = "signoff/sge_slice.limits.toml"
design = "designs/sge_slice.json"

[files]
synth = "build/synth/sge_slice/synth.v"
def = "build/layout/sge_slice/final.def"
gds = "build/layout/sge_slice/final.gds"

# SRAMs: the project's models, and the kit's timing without power groups (made by flow/macro_views.tcl)
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
lib = { typical = "build/views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { typical = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sge_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_slice_shift.sdc"]

# Port budgets of the partition
# A register slice stands on each side of every partition edge: the slice's own at its ports, and outside it the
# top's read-port register slice or chain stage, or the abutting slice's. Outside the slice a path takes one
# partition pin, at most one isolation clamp (AND2) and the wire to that register. Each side of the edge
# therefore gets half the 909 ps period: 450 ps outside, which leaves the slice 459 ps for its own flop, logic
# and pin. The minimum of 0 ps makes the slice hold its inputs against an edge at its own mean clock arrival.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The partition reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset asserts at once and releases through the slice's own two-flop synchroniser, u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n off while the chains shift, and the synchroniser's flops are on no chain; func judges the reset structure"

# The walker's range table holds two arrays of vectors whose low index is not 0 (range_table_base[r][39:8],
# range_off_addr[r][39:2]). The rtl check numbers their bits from 0 in the RTL, while synthesis keeps the declared
# index, so it pairs each register with its neighbour 8 or 2 bits away and finds their next states different.
# Equivalence of the routed slice with the RTL is proved by make equiv-slice NETLIST_STAGE=final.
[[retimed]]
registers = ["u_walker.range_table_base*", "u_walker.range_off_addr*"]
reason = "arrays whose low index is not 0, which the check reads from bit 0 in the RTL and synthesis keeps as declared; the registers are the same, and make equiv-slice proves the routed slice equal to the RTL"

# Scan flops are swapped in and stitched after placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement"

# AXI4 fields that the read port fixes
[[allow]]
what = "constant_output"
names = ["axr_arsize", "axr_arburst", "axr_arcache", "axr_arprot"]
reason = "every read is an INCR burst of 32-byte beats with arcache 0011 and arprot 000"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["axr_rlast", "scan_mode"]
reason = "the request table counts each burst's beats, so rlast only feeds a bench assertion; the slice's clock gates take scan_en, and no slice logic changes with scan_mode"

# Coverage: default arms of state machines whose enumerations leave codes unused
[[coverage.exclude]]
module = "sge_walker_decoder"
text = ["default: begin"]
reason = "state takes only the five codes of decode_state_e; no input leads to the three unused codes"

[[coverage.exclude]]
module = "sge_walker_fetch"
text = ["default: begin"]
reason = "state takes only the five codes of fetch_state_e; no input leads to the three unused codes"
