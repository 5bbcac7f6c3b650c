# gatesyn synthesis of one level at the slow corner
# Words: top, output folder, file list, SDC, folder the SDC may source from, threads, black boxes.
lassign $argv top out_dir file_list sdc_file sdc_dir threads boxes

source flow/common.tcl

set_thread_count $threads

# A unit synthesised alone may hold the macros of either level.
if {[info exists level_macros($top)]} {
  set macros $level_macros($top)
} else {
  set macros [lsort -unique [concat $level_macros(sge_slice) $level_macros(sge_top)]]
}

# Libraries
# The first file sets the time unit (ps), so macros come last.
read_liberty $slow_libs

foreach macro $macros {
  read_liberty [macro_lib $macro]
}

set_dont_use $dont_use_cells

read_lef -tech $tech_lef
read_lef -library $cell_lefs

foreach macro $macros {
  read_lef -library [macro_lef $macro]
}

flow_source $platform_dir/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, as sign-off takes them. The SDC names the
# real clock before the tree is built, so the tree's depth is left out here rather than charged at every port.
set_layout_estimate -figures {latency 0}

# Registers as written
# Registers keep their names and polarity, and none is merged or dropped as constant, so that
# the RTL-to-layout equivalence check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists level_resets($top)]} {
  set_reset_inputs $level_resets($top)
}

# Sources
set files [split [string trim [read [open $file_list]]] "\n"]

foreach box $boxes {
  read_rtl -blackbox $box
}

read_rtl -top $top {*}$files

read_sdc -read_dir $sdc_dir $sdc_file

# Every isolation clamp stays, even where the logic behind it reads the bit only in assertions.
if {[llength [get_cells -quiet u_iso*]] > 0} {
  set_dont_touch [get_cells u_iso*]
}

synthesize

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 10000 -slack_max 0 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt

write_netlist $out_dir/synth.v
