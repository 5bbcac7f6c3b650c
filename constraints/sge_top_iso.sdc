# sge_top with the slices isolated (ps)

create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test inputs held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Slices isolated
# The power controller's isolation registers close every clamp, and its clock-enable registers stop the
# slice clocks at the root gates. The registers are found by name, and their output pins by query.
foreach {register value} {u_pwr.iso_n* 0 u_pwr.iso_en* 1 u_pwr.slice_clock_en* 0} {
  foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == output"] {
    # Isolation state by case analysis; an inverting output (QN) shows the complement of the register.
    set_case_analysis [expr {[string match */QN [get_full_name $pin]] ? 1 - $value : $value}] $pin
  }
}

source constraints/sge_margins.sdc
source constraints/sge_top_crossings.sdc
source constraints/sge_top_budgets.sdc
