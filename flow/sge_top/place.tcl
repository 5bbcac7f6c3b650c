# sge_top placement: global placement, scan stitch, repair and legal placement
# The slices are placed abstracts from their own placed databases, with their placed timing views.

source flow/lib/level.tcl
source flow/sge_top/setup.tcl
source $pnr_root/outline.tcl

read_level_libs $level [list $slice_views]
read_db $pnr_dir/floorplan.odb
read_sdc $func_sdc
set_layout_rules
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

global_placement -timing_driven -routability_driven -density [placement_density]

source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

report_placed_timing $pnr_dir

# Utilisation over the top's region: the core less the slices and the channels
set m $core_margin
set region [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - 4 * $slice_width * $slice_height
                  - 2 * $channel * $slice_height}]
lassign [placed_area] cells macros
set memories [expr {$macros - 4 * $slice_width * $slice_height}]
puts [format "placed: top region %.1f um2, utilisation %.2f%%" $region [expr {100 * ($cells + $memories) / $region}]]

save_stage $pnr_dir placed
