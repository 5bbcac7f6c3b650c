# sge_slice timing view at one corner, for the top
# Each corner runs in a session of its own: with several loaded, every view would take the slow corner's
# clock-to-output. VIEW_CORNER names it: slow, typical or fast.

source flow/lib/level.tcl
source flow/sge_slice/setup.tcl

set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

read_level_libs $level {} $kit_corner
read_db $pnr_dir/placed.odb

# Constraints without the board's driving cell
# The model would count that cell into every arc from the clock port, which the top's own tree replaces.
proc copy_sdc {source out} {
  set file [open $source]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> nested]} {
      copy_sdc $nested $out
      continue
    }
    puts $out $line
  }
  close $file
}

set sdc $pnr_dir/views_$corner.sdc
set out [open $sdc w]
copy_sdc $func_sdc $out
close $out
read_sdc $sdc
set_layout_rules

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $pnr_dir/${level}_$corner.lib
