# Slack of the paths that start or end at an SRAM, one level and one corner a session

source flow/common.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts stderr "sram paths: $message"
  exit 1
}

set level [setting SRAM_LEVEL]
set corner [setting SRAM_CORNER]
set layout [setting SRAM_LAYOUT build/layout]
set views [setting SRAM_VIEWS build/views]
set margins [setting SRAM_MARGINS constraints/sge_margins.sdc]
set label [setting SRAM_LABEL current]
set out_dir [setting SRAM_OUT]

if {$level ni {sge_slice sge_top}} {
  stop "SRAM_LEVEL must be sge_slice or sge_top, not '$level'"
}
if {$corner ni {SS FF}} {
  stop "SRAM_CORNER must be SS or FF, not '$corner'"
}
if {$out_dir eq ""} {
  stop "SRAM_OUT names no folder"
}

# Inputs
set netlist $layout/$level/final.v
set spef $layout/$level/final.spef
set sdc constraints/${level}_func.sdc
set libs [corner_libs $corner]
foreach macro $level_macros($level) {
  lappend libs $views/$macro.lib
}
if {$level eq "sge_top"} {
  lappend libs $layout/sge_slice/sge_slice_[dict get {SS slow FF fast} $corner].lib
}
foreach path [concat $netlist $spef $sdc $margins $libs] {
  if {![file readable $path]} {
    stop "$path is missing or unreadable"
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if {![link_design $level]} {
  stop "link_design $level failed"
}
read_spef $spef

# The functional SDC with its own files inlined, the margins taken from SRAM_MARGINS
proc inline_sdc {source out margins} {
  set file [open $source]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> nested]} {
      inline_sdc [expr {$nested eq "constraints/sge_margins.sdc" ? $margins : $nested}] $out $margins
      continue
    }
    puts $out $line
  }
  close $file
}

file mkdir $out_dir
set run_sdc $out_dir/func.sdc
set out [open $run_sdc w]
inline_sdc $sdc $out $margins
close $out

# Port budgets count from the propagated tree, as at sign-off
set ::clock_tree_built 1
read_sdc $run_sdc
set_propagated_clock [all_clocks]

# SRAM pins
set srams [get_cells -filter "ref_name =~ fake*" *]
if {[llength $srams] == 0} {
  stop "$level has no SRAM instance"
}
# A memory's clock pins are the inputs that a clock reaches (clk, or rclk and wclk of a register file).
set clock_pins {}
set data_pins {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[llength [get_property $pin clocks]] > 0} {
    lappend clock_pins $pin
  } else {
    lappend data_pins $pin
  }
}

# Worst path and failing ends of one group
proc group_slack {kind check from_to pins} {
  set delay [dict get {setup max hold min} $check]
  set paths [find_timing_paths $from_to $pins -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no $check path $from_to the SRAMs ($kind)"
  }
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  return [list [lindex $paths 0] [llength $paths] $failing]
}

# Lines of a path report that carry a name
proc report_line {text pattern} {
  foreach row [split $text "\n"] {
    if {[regexp $pattern $row]} {
      return [string trim $row]
    }
  }
  return ""
}

set table [open $out_dir/table.txt w]
set details [open $out_dir/paths.txt w]
puts $details "$level $corner, margins $margins ($label)\n"

foreach {kind from_to pins} [list launched -from $clock_pins captured -to $data_pins] {
  foreach check {setup hold} {
    lassign [group_slack $kind $check $from_to $pins] worst ends failing
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]

    # Worst path in full
    # The report runs in a scope of its own, so it takes its arguments as a list.
    set delay [dict get {setup max hold min} $check]
    sta::with_output_to_variable text [list report_checks -from [get_property $worst startpoint] \
      -to [get_property $worst endpoint] -path_delay $delay -format full_clock_expanded \
      -fields {slew capacitance} -digits 1]
    puts $details "== $kind $check"
    puts $details $text

    # Read data arc of a launched path, check of a captured one
    if {$kind eq "launched"} {
      set arc [report_line $text {^[-\d.\s]+[v^]\s+\S+/\w+\[\d+\] \(fake}]
    } else {
      set arc [report_line $text "library $check time"]
    }
    puts $table [format "%-9s %-2s %-8s %-5s %7.1f %6d %6d  %s -> %s  | %s" $level $corner $kind $check \
      $slack $ends $failing $start $end $arc]
  }
}

# Read data arc of one SRAM of each kind, to show what the timer takes from its view
foreach master [lsort -unique [lmap sram $srams {get_property $sram ref_name}]] {
  set sram [lindex [get_cells -filter "ref_name == $master" *] 0]
  set from [lindex [get_pins -of_objects $sram -filter "direction == input"] 0]
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set from $pin
      break
    }
  }
  set to [lindex [get_pins -of_objects $sram -filter "direction == output"] 0]
  sta::with_output_to_variable text [list report_dcalc -from $from -to $to -digits 3]
  puts $details "== read data arc [get_full_name $from] to [get_full_name $to] ($master)"
  puts $details $text
}
close $details
close $table
puts "sram paths: $level $corner done"
