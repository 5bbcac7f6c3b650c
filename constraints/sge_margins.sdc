# Margins, drivers and loads shared by every level and mode (ps, fF)

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs
# Their views are typical only, so each corner scales them by the kit's own spread from TT, with the 5% above on
# top: 1.643 to SS and 0.569 to FF at the standard cells' delay-dominated table points (scripts/corner_ratios.py).
# Every corner reads this one set, which covers both ends at once and is conservative at each.
set_timing_derate -late -cell_delay 1.73 [get_lib_cells */fake*]
set_timing_derate -early -cell_delay 0.54 [get_lib_cells */fake*]

# The setup and hold times grow as the SS delays do. The hold time takes the late factor too, because a hold
# check is multiplied by the early derate and only a larger one makes it harder.
set_timing_derate -late -cell_check 1.73 [get_lib_cells */fake*]
set_timing_derate -early -cell_check 1.73 [get_lib_cells */fake*]

# Board side of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
