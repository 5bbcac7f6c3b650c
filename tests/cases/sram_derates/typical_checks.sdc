# SRAM derates of 10% on the delays, with the setup and hold checks at their typical values
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]
