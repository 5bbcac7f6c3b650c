# sge_slice: settings of its physical flow

set level sge_slice
set pnr_dir build/pnr/sge_slice
set netlist build/synth/sge_slice/synth.v
set func_sdc constraints/sge_slice_func.sdc

# Utilisation at the floorplan: cells with taps, plus macros, over the core
set target_utilisation 0.63

# Core inside the outline (um): 16 sites at each side, 4 rows at the top and bottom
set core_margin_x 0.864
set core_margin_y 1.08

# Signals route on M2 to M6; the supply grid ends in pins on M7.
set signal_layers {M2 M6}
set supply_pin_layer M7

# Scan: chains by clock port, flops per chain, and the ports that chain k takes by index
set scan_chains {clk 16}
set scan_chain_limit 1400
# A reset flop takes a scan mux where its D pin has this setup slack (ps) after the first global placement.
# Placed paths are read before any timing repair: with a gate of +60 ps, the five flops left plain (placed -8.5 to
# +53.7 ps) had +34.8 to +80.4 ps at the same pins when routed, against the AO22's 19 to 51 ps. The gate therefore
# only leaves out paths far beyond repair.
set scan_mux_min_slack -60
set scan_ports {clk {scan_in scan_out}}

# After placement
# The clock tree's skew limit (ps), the hold margin that flat timing takes from the block (ps), the setup slack at
# global route below which detailed routing does not start (ps), and the router's time limit (s).
set clock_max_skew 25
set clock_max_sink_slew 55
set hold_margin 8
set route_gate_setup -20
set route_time_limit 2700
set layout_dir build/layout/sge_slice
