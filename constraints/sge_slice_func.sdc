# sge_slice in functional mode (ps)

create_clock -name clk -period 909 [get_ports clk]

# Test inputs held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/sge_margins.sdc

# Port budgets
# Register slices stand on both sides of every partition edge, so each side takes half the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en scan_mode}]]
set outputs [all_outputs]

set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 450 $outputs
set_output_delay {*}$core -min 0 $outputs
