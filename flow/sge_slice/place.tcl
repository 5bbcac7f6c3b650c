# sge_slice placement: global placement, scan stitch, repair and legal placement

source flow/lib/level.tcl
source flow/sge_slice/setup.tcl

read_level_libs $level
read_db $pnr_dir/floorplan.odb
read_sdc $func_sdc
set_layout_rules
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

global_placement -timing_driven -routability_driven -density [placement_density]

source flow/scan_mux.tcl
source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

report_placed_timing $pnr_dir
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
lassign [placed_area] cells macros
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
puts [format "placed: utilisation %.2f%%" [expr {100 * ($cells + $macros) / $core_area}]]

save_stage $pnr_dir placed

# Abstract for the top: pins, supply pins on M7, and every layer in use blocked over the whole block
write_abstract_lef -bloat_occupied_layers $pnr_dir/$level.lef
