# sge_slice finish: fillers, checks, the final database and DEF, its netlist, parasitics and abstract

source flow/lib/stages.tcl
source flow/sge_slice/setup.tcl

read_level_corners $level
read_db $pnr_dir/routed.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc $pnr_dir
set_layout_rules

finish_level $layout_dir $level
