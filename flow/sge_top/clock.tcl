# sge_top clock tree and timing repair
# One tree from clk: the root clock gates stand fixed in the north strip above each slice's clk pin, and the
# tree balances the top's registers against the slices' own latency, which their routed views give.

source flow/lib/stages.tcl
source flow/sge_top/setup.tcl

# The placed database holds the slice's abstract. The routed slice's abstract has the same pins and blocks
# every layer up to M7 alike, so only the timing views change.
read_level_corners $level [list $routed_slice]
read_db $pnr_dir/placed.odb
read_flow_sdc $func_sdc $pnr_dir
set_layout_rules
set_strap_rc
set_clock_wires
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

source flow/sge_top/ties.tcl

# A buffer at every port that switches, which sign-off asks for beside the board's driver
buffer_ports -inputs -outputs
detailed_placement

# Tree on the registers and the slices, each memory on a buffer beside a leaf
set memory_clocks [detach_macro_clocks clk {fake*}]
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -no_gate_clones
attach_macro_clocks $memory_clocks
detailed_placement
report_cts -out_file $pnr_dir/cts.txt

# Port budgets count from the tree's mean arrival once it stands.
set ::clock_tree_built 1
budgets_on_parasitics -placement
report_stage $pnr_dir tree

# Setup alone is repaired here. The top's registers sit some 650 ps down the tree at the slow corner, behind the
# slices' own latency, and the 5% derates on that latency take up to 83 ps from each port path at the slow corner
# and 37 ps at the fast one. Hold buffers placed on estimated wires here cost the read-port inputs 41 ps of setup
# once the wires were routed globally, so hold is repaired first on the global routes.
repair_timing -setup
detailed_placement
check_placement -verbose

budgets_on_parasitics -placement
report_stage $pnr_dir clock
save_stage $pnr_dir clock
