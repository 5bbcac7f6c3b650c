# sge_slice in scan shift mode (ps)

create_clock -name clk -period 10000 [get_ports clk]
source sge_slice_budgets.sdc
