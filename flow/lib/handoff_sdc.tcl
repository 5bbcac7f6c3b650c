# Hand-off SDC of one level, mode and corner, which sources nothing
# tclsh flow/lib/handoff_sdc.tcl LEVEL MODE CORNER ARRIVALS OUT

lassign $argv level mode corner arrivals out_path
source flow/lib/stages.tcl

# Reference pins that the routed level gave at this corner
set references [dict create]
set file [open $arrivals]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line clock pin latency mean
  dict set references $clock [list $pin $latency $mean]
}
close $file

# The mode's files inlined, the sign-off helper left out
set inlined $out_path.inlined
set out [open $inlined w]
copy_sdc constraints/${level}_$mode.sdc $out [list {^\s*source\s+(?!constraints/)}]
close $out
set file [open $inlined]
set lines [split [read $file] "\n"]
close $file
file delete $inlined

# Each at_mean_arrival call becomes the pin that it chose on the routed tree.
# The helper propagated every clock as a side effect of that call, so the copy says so itself.
set out [open $out_path w]
puts $out "# Hand-off copy for the $corner corner, with the port budgets' reference pins resolved on the routed tree"
set propagated 0
set used {}
foreach line $lines {
  if {![regexp {\[at_mean_arrival\s+(\w+)\]} $line call clock]} {
    puts $out $line
    continue
  }
  if {![dict exists $references $clock]} {
    error "handoff_sdc: $arrivals gives no reference pin for $clock"
  }
  lassign [dict get $references $clock] pin latency mean
  if {!$propagated} {
    puts $out "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
  set note "# %s at the %s corner: %.1f ps from its pin to this register, %.1f ps to its registers on average"
  puts $out [format $note $clock $corner $latency $mean]
  puts $out [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
  lappend used $clock
}
close $out

foreach clock [dict keys $references] {
  if {$clock ni $used} {
    error "handoff_sdc: ${level}_$mode.sdc does not use the reference pin of $clock"
  }
}
