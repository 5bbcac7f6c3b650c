# Reference registers of a routed level's port budgets, for one mode (ARRIVAL_MODE) at one corner (ARRIVAL_CORNER)
# The wires are those of the hand-off's own SPEF (ARRIVAL_SPEF). Each line of ARRIVAL_FILE gives a clock, its
# reference pin, that pin's latency and the registers' mean latency (ps).

source flow/lib/stages.tcl
source flow/$::env(ARRIVAL_LEVEL)/setup.tcl

set mode $::env(ARRIVAL_MODE)
set corner $::env(ARRIVAL_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

set blocks {}
if {[info exists routed_slice]} {
  lassign $routed_slice block block_lef block_libs
  set blocks [list [list $block $block_lef [dict get $block_libs $corner]]]
}

read_level_libs $level $blocks $kit_corner
read_db $pnr_dir/final.odb

# The mode's constraints as sign-off reads them, on the routed clock tree
set ::clock_tree_built 1
set sdc [file rootname $::env(ARRIVAL_FILE)].sdc
set out [open $sdc w]
copy_sdc constraints/${level}_$mode.sdc $out {}
close $out
read_sdc $sdc
read_spef $::env(ARRIVAL_SPEF)

# Clocks whose budgets count from the mean arrival
set file [open $sdc]
set clocks [lsort -unique [regexp -all -inline -- {\[at_mean_arrival\s+\w+\]} [read $file]]]
close $file
set clocks [lmap call $clocks {lindex [string trim $call {[]}] 1}]
if {![llength $clocks]} {
  error "arrival: ${level}_$mode.sdc calls at_mean_arrival for no clock"
}

# The choice is made again here, since the one made while the SDC was read saw no parasitics.
set out [open $::env(ARRIVAL_FILE) w]
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "arrival: $clock has no reference pin in $mode at $corner, so its tree was not seen"
  }
  set pin [lindex $words $at+1]
  set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  set mean [mean_clock_arrival $clock]
  set line [format "%s %s %.2f %.2f" $clock [get_full_name $pin] $latency $mean]
  puts $out $line
  puts "arrival: $mode $corner $line"
}
close $out
