# sge_slice global and detailed routing, with timing repair on the global routes and on extracted wires
# Signals route on M2 to M6 under the supply pins on M7.

source flow/lib/stages.tcl
source flow/sge_slice/setup.tcl

read_level_corners $level
read_db $pnr_dir/clock.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc $pnr_dir
set_layout_rules
set_clock_wires
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

route_level
