# sge_top: settings of its physical flow

set level sge_top
set pnr_dir build/pnr/sge_top
set netlist build/synth/sge_top/synth.v
set func_sdc constraints/sge_top_func.sdc

# The top's region is the core less the slices and the channels between them.
set target_utilisation 0.62

# North strip above the slices, channels between the outer and inner slices, and core margin (um)
set north_strip 8.0
set channel 10.0
set core_margin 2.16

# Outer columns
# The core reaches outer_column into the margin west of u_slice0 and east of u_slice3, where rows carry the tie
# cells of the slices' unused chain inputs beside the pins. Rows there come within outer_halo of the slice.
set outer_column 1.296
set outer_halo 0.27

# Routed sizing of the strip and channels
# The first routed top grew its cells by 21% over synthesis (repair and hold buffers) and its router left
# shorts in the strip above u_slice3, where global routing was one track over. The strip is sized for that growth
# at the top's utilisation target, over the region with its outer columns, and the channels take the plan's
# widest. With the read ports clocked early the routed top of commit 45174b0 grew its cells by 19.5%; sized at
# 64% its strip came out 8.910 um wide and at 62% 9.126 um with the die rounded down, and both left shorts in the
# strip above u_slice2's read-port pins, so the die rounds up (9.342 um, routed clean).
set routed_growth 1.21
set routed_utilisation 0.62
set channel_max 12.0

# Signals route on M2 to M7; M8 and M9 carry both rails.
set signal_layers {M2 M7}

# Scan: the clk chains and the pclk chain, flops per chain, and the ports that chain k takes by index
set scan_chains {clk 8 pclk 1}
set scan_chain_limit 1400
# A reset flop takes a scan mux where its D pin has this setup slack (ps) after the first global placement.
# The top's placed paths are read before any timing repair, which the clock stage then makes good: with a gate of
# +60 ps, the 56 flops left plain (placed -51.8 to +58.6 ps) had +73.6 to +248 ps at the same pins when routed,
# against the AO22's 19 to 51 ps. A gate of -60 ps then left the power controller's clock-enable flops plain in
# another placement, at -216 to -233 ps placed and +96 to +111 ps routed. The gate therefore only leaves out paths
# far beyond repair.
set scan_mux_min_slack -250
set scan_ports {clk {scan_in_t scan_out_t} pclk {scan_in_p scan_out_p}}

# The slice partition, from its placed database
set slice_views [list sge_slice build/pnr/sge_slice/sge_slice.lef build/pnr/sge_slice/sge_slice_slow.lib]

# After placement
# The clock tree's skew limit (ps), the hold margin (ps), the setup slack at global route below which detailed
# routing does not start (ps), and the router's time limit (s).
set clock_max_skew 25
set clock_max_sink_slew 55
# The most that a read port's earliest register may lead the mean clock arrival at the slow corner, on the clock
# stage's estimates, once its gate hangs a tree level up (ps). Sign-off allows 45 ps; the estimates read 5 ps
# less than sign-off on the routed top, and the rest is left for routing.
set port_register_lead 30
set hold_margin 8
# Hold on the global routes read up to 5.3 ps better than on the extracted wires after detailed routing, so their
# repair aims 4 ps higher. At 8 ps the repair on extracted wires then added 894 and 1,523 hold cells in two
# layouts, and its incremental routes left shorts in the strip; at 12 ps it added 26, 550 and 834 in three.
set global_hold_margin 12
set hold_buffer_percent 40
# The top's gate is lower than the slice's: its detailed routes gained 13.5 ps and 29.2 ps over global route
# (-9.9 ps to +3.6 ps, and -29.2 ps to 0.0 ps), as repair on extracted wires won back what the global estimates
# took. Detailed routing of the top takes about 5 minutes.
set route_gate_setup -75
# Setup slack kept in hand by the repair on extracted wires (ps). Sign-off's extraction read an APB read-data path
# at -0.5 ps that the router's had left at +0.9 ps.
set routed_setup_margin 5
set route_time_limit 2700
set layout_dir build/layout/sge_top

# The routed slice: its abstract, and a timing view per corner from its routed database
set slice_layout build/layout/sge_slice
set routed_slice [list sge_slice $slice_layout/sge_slice.lef [dict create \
  slow $slice_layout/sge_slice_slow.lib typical $slice_layout/sge_slice_typical.lib \
  fast $slice_layout/sge_slice_fast.lib]]
