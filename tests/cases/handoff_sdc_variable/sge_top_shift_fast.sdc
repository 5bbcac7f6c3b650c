# sge_top in scan shift mode (ps)

create_clock -name clk -period 10000 [get_ports clk]
source $::env(SIGNOFF_HOME)/sdc.tcl
set core [list -clock clk -reference_pin [get_pins {u_desc.ram_wdata[44]$_DFF_P_/CLK}]]
set_input_delay {*}$core -max 5000 [all_inputs -no_clocks]
