# Margins (ps, fF)

set_clock_uncertainty -setup 27 [all_clocks]
set_load 5 [all_outputs]
