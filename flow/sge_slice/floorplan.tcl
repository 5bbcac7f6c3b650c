# sge_slice floorplan: outline, memories, pins, taps, scan flops and supply grid
# Drawn in R0, where the outer edge is west and the inner edge, toward the spine, is east.

source flow/lib/level.tcl
source flow/lib/floorplan.tcl
source flow/sge_slice/setup.tcl
source $pnr_root/outline.tcl

read_level_lefs $level
read_level_libs $level
read_verilog $netlist
link_design $level
read_sdc $func_sdc
set_layout_rules

# Outline
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$slice_width - $core_margin_x}]
set core_y1 [expr {$slice_height - $core_margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Memory grid
# The memories' pins sit on M4 along their west side, R0, or east side, MY. A memory whose lower edge is a
# multiple of 2.16 um lies on a row boundary and has its pins on the M4 tracks.
set memory_step 2.16
set site 0.054

# Reassembly buffer along the north edge
# A strip of 24 rows above it holds the read port's register slices. The two banks face each other in pairs:
# u_reasm_ram0 and u_reasm_ram1 (bank 0) across the west channel, u_reasm_ram2 and u_reasm_ram3 (bank 1)
# across the east one, so each bank's write buffer and read mux sit between its two halves.
set port_strip [expr {24 * 0.27}]
set reasm [instances_of fakeram_256x128]
lassign [master_size fakeram_256x128] reasm_width reasm_height
set reasm_y [snap_down [expr {$core_y1 - $port_strip - $reasm_height}] $memory_step]
set reasm_channel [expr {($core_x1 - $core_x0 - 4 * $reasm_width) / 2}]
set inner_x [snap_down [expr {$core_x0 + $reasm_width + $reasm_channel}] $site $core_x0]

place_memory [lindex $reasm 0] $core_x0 $reasm_y MY
place_memory [lindex $reasm 1] $inner_x $reasm_y R0
place_memory [lindex $reasm 2] [expr {$inner_x + $reasm_width}] $reasm_y MY
place_memory [lindex $reasm 3] [expr {$core_x1 - $reasm_width}] $reasm_y R0

# List buffers under the middle pair, back to back, their pins facing the same channels
# One memory step below the pair: a reassembly memory's lowest pin sits 0.06 um above its lower edge, and
# with the list buffer abutting there the router found no legal way into it.
set lists [instances_of fakeram7_128x64]
lassign [master_size fakeram7_128x64] list_width list_height
set list_y [expr {$reasm_y - $list_height - $memory_step}]

place_memory [lindex $lists 0] $inner_x $list_y R0
place_memory [lindex $lists 1] [expr {$inner_x + $list_width}] $list_y MY

# Accumulators in one row, macro m above lanes 2m and 2m + 1
# The outer two sit flush with the core's sides, and the middle six stand back to back in pairs, so four
# channels each serve the pins of two macros and their four lanes. The row splits the free area in two
# halves: the walker, the table and the read-out above it, the lanes, the drain and the result buffer below.
set accumulators [instances_of fakeregfile_64x64]
lassign [master_size fakeregfile_64x64] acc_width acc_height
set acc_channel [expr {($core_x1 - $core_x0 - 8 * $acc_width) / 4}]
set upper_macros [expr {4 * $reasm_width * $reasm_height + 2 * $list_width * $list_height}]
set core_width [expr {$core_x1 - $core_x0}]
set acc_y [snap_down [expr {($core_y0 + $core_y1 - $acc_height) / 2 - $upper_macros / (2 * $core_width)}] $memory_step]

set x $core_x0
foreach name $accumulators orientation {MY R0 MY R0 MY R0 MY R0} {
  if {$name eq [lindex $accumulators end]} {
    set x [expr {$core_x1 - $acc_width}]
  }
  place_memory $name $x $acc_y $orientation
  set x [expr {$x + $acc_width}]
  if {$orientation eq "MY"} {
    set x [snap_down [expr {$x + $acc_channel}] $site $core_x0]
  }
}

# Pins
# Each pin lands on the nearest track at the die's edge, which the placer reports once a pin.
suppress_message PPL 70

# North edge, M5: the read port west of the middle, clk and rst_n at the middle (under the root clock gate
# in the top), then the upper read data, the scan ports and the status. Pins stay 2 um clear of the corners.
set middle [expr {$slice_width / 2}]
set west_pins [concat axr_arvalid axr_arready [bus_bits axr_arid*] [bus_bits axr_araddr*] [bus_bits axr_arlen*] \
  [bus_bits axr_arsize*] [bus_bits axr_arburst*] [bus_bits axr_arcache*] [bus_bits axr_arprot*] \
  axr_rvalid axr_rready [bus_bits axr_rid*] [bus_bits axr_rresp*] axr_rlast [lrange [bus_bits axr_rdata*] 0 127]]
set east_pins [concat [lrange [bus_bits axr_rdata*] 128 end] scan_en scan_mode [bus_bits scan_in*] \
  [bus_bits scan_out*] busy chain_busy]

place_pin_line $west_pins north M5 2.0 [expr {$middle - 1.0}]
place_pin_line {clk rst_n} north M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_line $east_pins north M5 [expr {$middle + 1.0}] [expr {$slice_width - 2.0}]

# Chain ports, M4: work above the accumulator row, results below it. A port and its partner on the other
# side share a height, so the wires to the next slice cross the channel straight.
set work_top [expr {$reasm_y - 2.0}]
set work_bottom [expr {$acc_y + $acc_height + 2.0}]
set result_top [expr {$acc_y - 2.0}]
set result_bottom [expr {$core_y0 + 2.0}]

place_pin_line [concat wk_in_valid wk_in_ready [bus_bits wk_in_data*]] east M4 $work_top $work_bottom
place_pin_line [concat wk_out_valid wk_out_ready [bus_bits wk_out_data*]] west M4 $work_top $work_bottom
place_pin_line [concat rs_out_valid rs_out_ready [bus_bits rs_out_data*]] east M4 $result_top $result_bottom
place_pin_line [concat rs_in_valid rs_in_ready [bus_bits rs_in_data*]] west M4 $result_top $result_bottom

# Taps
# Rows stop 2 um short of each memory. Every row piece gets a tap at both ends and one every 50 um.
set tap_cell TAPCELL_ASAP7_75t_[string index [lindex $vt_flavours 0] 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

source flow/scan_swap.tcl
source flow/sge_slice/pdn.tcl

lassign [placed_area] cells macros
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: %.3f x %.3f um, utilisation %.2f%%" $slice_width $slice_height \
  [expr {100 * ($cells + $macros) / $core_area}]]

save_stage $pnr_dir floorplan
