# Synthesis as tools/synth.tcl runs it, with the inner stages that guide the equivalence checker
# Words: stages folder, then the words of tools/synth.tcl.
# The stages do not change the netlist; the run's netlist and reports stay in the stages' parent folder.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_plain

proc synthesize {args} {
  global stages_dir
  synthesize_plain -stages $stages_dir {*}$args
}

source tools/synth.tcl
