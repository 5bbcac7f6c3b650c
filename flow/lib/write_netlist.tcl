# Verilog netlist of one stage of a level, for the equivalence check and gate-level simulation
# NETLIST_LEVEL names the level and NETLIST_STAGE the stage (placed by default).
# Tap cells have no logic and no timing view, so they stay out of the netlist.

set netlist_level $::env(NETLIST_LEVEL)
set netlist_stage placed
if {[info exists ::env(NETLIST_STAGE)]} {
  set netlist_stage $::env(NETLIST_STAGE)
}

source flow/$netlist_level/setup.tcl

read_db $pnr_dir/$netlist_stage.odb

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $pnr_dir/$netlist_stage.v
