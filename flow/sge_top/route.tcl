# sge_top global and detailed routing, with timing repair on the global routes and on extracted wires
# Signals route on M2 to M7, around the slices, whose abstracts block M1 to M7. M8 and M9 carry the straps.

source flow/lib/stages.tcl
source flow/sge_top/setup.tcl

read_level_corners $level [list $routed_slice]
read_db $pnr_dir/clock.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc $pnr_dir
set_layout_rules
set_strap_rc
set_clock_wires
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

route_level
