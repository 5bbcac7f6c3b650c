# sge_top in scan shift mode (ps)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift with the test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/sge_margins.sdc
source constraints/sge_top_crossings.sdc

# Port budgets
# Half the shift period at every port. The APB side and its chain shift on pclk, all else on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set async_inputs [get_ports {rst_n presetn rail_good scan_en scan_mode}]
set apb_inputs [get_ports -filter "direction == input" {apb_* scan_in_p}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out_p}]
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $async_inputs $apb_inputs]]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]

set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
