# sge_top in functional mode (ps)

create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test inputs held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/sge_margins.sdc
source constraints/sge_top_crossings.sdc
source constraints/sge_top_budgets.sdc
