# sge_slice in functional mode (ps)

create_clock -name clk -period 909 [get_ports clk]
source sge_slice_margins.sdc

set_propagated_clock [all_clocks]
set core [list -clock clk -reference_pin [get_pins {u_table.u_tag_queue.store[0][8]$_DFFE_PP_/CLK}]]
set_input_delay {*}$core -max 450 [all_inputs -no_clocks]
set_output_delay {*}$core -max 450 [all_outputs]
