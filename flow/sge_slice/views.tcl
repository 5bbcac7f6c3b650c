# sge_slice timing view at one corner, for the top
# Each corner runs in a session of its own: with several loaded, every view would take the slow corner's
# clock-to-output. VIEW_CORNER names it: slow, typical or fast. VIEW_STAGE names the database: placed, with
# estimated wires, or final, the routed level with extracted wires; the placed view is the default.

source flow/lib/stages.tcl
source flow/sge_slice/setup.tcl

set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set stage placed
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set view_dir [dict get [list placed $pnr_dir final $layout_dir] $stage]

read_level_libs $level {} $kit_corner
read_db $pnr_dir/$stage.odb

# Constraints without the board's driving cell
# The model would count that cell into every arc from the clock port, which the top's own tree replaces.
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
set sdc $view_dir/views_$corner.sdc
set out [open $sdc w]
copy_sdc $func_sdc $out [list {^\s*set_driving_cell\M}]
close $out
read_sdc $sdc
set_layout_rules

if {$stage eq "final"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
