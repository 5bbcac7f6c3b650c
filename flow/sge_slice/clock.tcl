# sge_slice clock tree and timing repair
# The clock enters on the north edge. The root clock gate stands in the top, so the slice's tree starts at its clk port.

source flow/lib/stages.tcl
source flow/sge_slice/setup.tcl

read_level_corners $level
read_db $pnr_dir/placed.odb
read_flow_sdc $func_sdc $pnr_dir
set_layout_rules
set_clock_wires
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

# A buffer at every port that switches, which sign-off asks for beside the board's driver
buffer_ports -inputs -outputs
detailed_placement

# Tree on the registers, each memory on a buffer beside a leaf
set memory_clocks [detach_macro_clocks clk {fake*}]
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
attach_macro_clocks $memory_clocks
detailed_placement
report_cts -out_file $pnr_dir/cts.txt

# Port budgets count from the tree's mean arrival once it stands.
set ::clock_tree_built 1
budgets_on_parasitics -placement
report_stage $pnr_dir tree

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

budgets_on_parasitics -placement
report_stage $pnr_dir clock
save_stage $pnr_dir clock
