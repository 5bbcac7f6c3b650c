# sge_top finish: fillers, checks, the final database and DEF, its netlist and parasitics

source flow/lib/stages.tcl
source flow/sge_top/setup.tcl

read_level_corners $level [list $routed_slice]
read_db $pnr_dir/routed.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc $pnr_dir
set_layout_rules
set_strap_rc

finish_level $layout_dir $level

