# sge_top floorplan: the four slices, channels, spine memories, root clock gates, pins, taps, scan flops and grid
# West to east along the south: u_slice0, u_slice1, the spine, u_slice2, u_slice3. The north strip runs above.

source flow/lib/level.tcl
source flow/lib/floorplan.tcl
source flow/sge_top/setup.tcl
source $pnr_root/outline.tcl

read_level_lefs $level [list $slice_views]
read_level_libs $level [list $slice_views]
read_verilog $netlist
link_design $level
read_sdc $func_sdc
set_layout_rules

# Isolation clamps
# Timing repair merged 50 of the clamps that the UPF names into other gates on the first routed top, so every
# clamp is held as placed here and through each later stage.
set clamps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_iso.* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr clamps
  }
}
puts "floorplan: $clamps isolation clamps held"

# Outline
set m $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [expr {$m - $outer_column}] $m [expr {$die_width - $m + $outer_column}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

# Slices
# u_slice0 and u_slice1 in R0 have their inner edge east; u_slice2 and u_slice3 are mirrored (MY), so each
# inner edge faces the spine. The outline keeps every copy's pins on the routing tracks.
set slices [instances_of sge_slice]
set slice_x [list $m [expr {$m + $slice_width + $channel}] \
  [expr {$m + 2 * $slice_width + $channel + $spine}] [expr {$m + 3 * $slice_width + 2 * $channel + $spine}]]
foreach name $slices x $slice_x orientation {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $m] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Plain channels between the outer and inner slices
# They carry the chain wires straight across and hold no rows, so no cell or tap.
set slice_top [expr {$m + $slice_height}]
foreach x [list [lindex $slice_x 0] [lindex $slice_x 2]] {
  set channel_x [expr {$x + $slice_width}]
  create_blockage -region [list $channel_x $m [expr {$channel_x + $channel}] $slice_top]
  cut_rows_across $channel_x $m [expr {$channel_x + $channel}] $slice_top
}

# Spine memories
# Stacked against u_slice2 with their pins facing west, toward the spine's logic and u_slice1's inner edge.
# u_slice2's chain pins reach the logic over them on M5 to M7, through a 1 um gap with no rows.
# From the north: the descriptor queue under the registers' end of the north strip, then the staging
# array, whose lower end meets the result chains below it.
lassign [master_size fakeram_256x64] desc_width desc_height
lassign [master_size fakeram_256x128] stage_width stage_height
set spine_x0 [expr {[lindex $slice_x 1] + $slice_width}]
set memory_x [expr {[lindex $slice_x 2] - 1.0 - $stage_width}]
set memory_step 2.16

set y [snap_down [expr {$slice_top - $desc_height}] $memory_step]
foreach name [instances_of fakeram_256x64] {
  place_memory $name $memory_x $y R0
}
# One memory step between neighbours: the lowest pin of a memory lies 0.048 um above its lower edge, and with the
# memory below abutting there the router left a spacing fault at each such pin.
foreach name [instances_of fakeram_256x128] {
  set y [expr {$y - $stage_height - $memory_step}]
  place_memory $name $memory_x $y R0
}

# Pins
# Each pin lands on the nearest track at the die's edge, which the placer reports once a pin.
suppress_message PPL 70

# North edge, west to east in the network's order. A slice's read port and scan ports lie above it, and the
# write port, clk, rst_n and the top's scan ports above the spine, on M5 and M7 in turn for room.
# Above a mirrored slice the line runs east to west, so that each port stays above its slice pin. In the order of
# the unmirrored slices every read-data bit of u_slice2 crossed the others over the north strip, up to 85 um,
# and global routing overflowed there.
foreach name $slices x $slice_x index {0 1 2 3} orientation {R0 R0 MY MY} {
  set pins [concat [bus_bits axr${index}_*] [bus_bits scan_in_s$index*] [bus_bits scan_out_s$index*]]
  set west_end [expr {$x + 2.0}]
  set east_end [expr {$x + $slice_width - 2.0}]
  if {$orientation eq "MY"} {
    place_pin_line $pins north {M5 M7} $east_end $west_end
  } else {
    place_pin_line $pins north {M5 M7} $west_end $east_end
  }
}
set spine_pins [concat clk rst_n [bus_bits axw_*] [bus_bits scan_in_t*] [bus_bits scan_out_t*]]
place_pin_line $spine_pins north {M5 M7} [expr {$spine_x0 + 0.5}] [expr {$spine_x0 + $spine - 0.5}]

# West edge at its north end, beside the strip
set west_pins [concat pclk presetn [bus_bits apb_*] irq rail_good scan_en scan_mode scan_in_p scan_out_p]
place_pin_line $west_pins west {M4 M6} [expr {$die_height - $m}] [expr {$slice_top + 0.5}]

# Rows and taps
# Rows stop 2 um short of each memory and slice, and the channels keep none. Beside the outer edges of u_slice0
# and u_slice3 the rows of the outer columns come within outer_halo of the slice.
set halo 2.0
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach name [concat $slices [instances_of fakeram_256x64] [instances_of fakeram_256x128]] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lassign [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / $units}}] \
    box_x0 box_y0 box_x1 box_y1
  set west $halo
  set east $halo
  if {$name eq [lindex $slices 0]} {
    set west $outer_halo
  } elseif {$name eq [lindex $slices end]} {
    set east $outer_halo
  }
  cut_rows_across [expr {$box_x0 - $west}] [expr {$box_y0 - $halo}] [expr {$box_x1 + $east}] [expr {$box_y1 + $halo}]
}
set tap_cell TAPCELL_ASAP7_75t_[string index [lindex $vt_flavours 0] 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

# Root clock gates
# Each slice's gate sits in the north strip above the slice's clk pin, with its enable flop beside it, so
# the gated clock enters the slice straight down.
set block [ord::get_db_block]
foreach name $slices {
  set slice [$block findInst $name]
  set pin_box [[$slice findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set gate [[driver_of [[$slice findITerm clk] getNet]] getInst]
  set enable_flop [[driver_of [[$gate findITerm ENA] getNet]] getInst]
  set gate_y [expr {$slice_top + 3.0}]
  place_cell_at $gate $pin_x $gate_y
  place_cell_at $enable_flop [expr {$pin_x + 2.0}] $gate_y
}

source flow/scan_swap.tcl
source flow/sge_top/pdn.tcl

set region [expr {($die_width - 2 * $m + 2 * $outer_column) * ($die_height - 2 * $m) - 4 * $slice_width * $slice_height
                  - 2 * $channel * $slice_height}]
lassign [placed_area] cells macros
set memories [expr {$macros - 4 * $slice_width * $slice_height}]
puts [format "floorplan: %.3f x %.3f um, top region %.1f um2, utilisation %.2f%%" $die_width $die_height \
  $region [expr {100 * ($cells + $memories) / $region}]]

save_stage $pnr_dir floorplan
