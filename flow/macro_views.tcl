# Sign-off views of the SRAM macros: the kit's Liberty less its power groups, timing unchanged
# Words: output folder, then macro names.
# Sign-off adds the specification's power for each SRAM instance, so the views carry none of their own.

set out_dir [lindex $argv 0]
set names [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out_dir

foreach name $names {
  set source [open $lib_dir/$name.lib]
  set text [read $source]
  close $source

  # Drop power groups whole, and the cell's leakage attribute
  set kept {}
  set depth 0
  foreach line [split $text "\n"] {
    if {$depth == 0 && [regexp {^\s*(internal_power|leakage_power|power_lut_template)\s*\(} $line]} {
      set depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      continue
    }
    if {$depth > 0} {
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
      continue
    }
    lappend kept $line
  }
  set view [join $kept "\n"]

  # Every timing group must survive
  set before [regexp -all {\mtiming\s*\(} $text]
  set after [regexp -all {\mtiming\s*\(} $view]
  if {$before != $after || [regexp {_power\s*\(} $view]} {
    error "$name: $before timing groups in the kit's view, $after in the copy"
  }

  set copy [open $out_dir/$name.lib w]
  puts -nonewline $copy $view
  close $copy
}
