# One unit synthesised alone, for its own timing (ps)

create_clock -name clk -period 909 [get_ports clk]

source constraints/sge_margins.sdc

# Half the period outside each port
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay -clock clk -max 450 $inputs
set_input_delay -clock clk -min 0 $inputs
set_output_delay -clock clk -max 450 $outputs
set_output_delay -clock clk -min 0 $outputs
