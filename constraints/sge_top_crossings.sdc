# Crossings between clk and pclk, and the asynchronous inputs (ps)
# Each is bounded to one clk period with clock latency left out. Hold has no meaning across these edges.

set bound [get_property [get_clocks clk] period]

# APB bridge handshake
# Request and acknowledge pass two-flop synchronisers. The held address, write data and read data are
# sampled only after them, at least one clk period after they settle.
set_max_delay -ignore_clock_latency $bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets assert at once and release through a synchroniser in each domain.
set_max_delay -ignore_clock_latency $bound -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The regulator's rail-good enters a two-flop synchroniser.
set_max_delay -ignore_clock_latency $bound -from [get_ports rail_good]
set_false_path -hold -from [get_ports rail_good]
