# sge_top with the slices isolated (ps)

create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [all_clocks]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 410 [get_ports axr*]
