# sge_top in functional mode (ps)

create_clock -name clk -period 909 [get_ports clk]
source ../helpers/sdc.tcl
set core [list -clock clk -reference_pin [get_pins {u_axw.u_w.out_data[26]$_DFFE_PP_/CLK}]]
set_input_delay {*}$core -max 410 [get_ports axr*]
