# sge_slice in scan shift mode (ps)

create_clock -name clk -period 10000 [get_ports clk]

# Scan shift with the test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/sge_margins.sdc

# Port budgets
# Half the shift period at every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en scan_mode}]]
set outputs [all_outputs]

set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5000 $outputs
set_output_delay {*}$core -min 0 $outputs
