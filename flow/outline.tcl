# Outline of both levels, solved from the synthesised netlists with their scan flops

source flow/lib/level.tcl
source flow/lib/scan.tcl

namespace eval slice {
  source flow/sge_slice/setup.tcl
}
namespace eval top {
  source flow/sge_top/setup.tcl
}

# Both levels in one design: the top with its four slices
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro [lsort -unique [concat $level_macros(sge_slice) $level_macros(sge_top)]] {
  read_lef [macro_lef $macro]
}
read_verilog $slice::netlist
read_verilog $top::netlist
link_design sge_top

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master} {
  global units
  return [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
}

# Cells of each level: the first slice stands for all four.
set slice_insts {}
set top_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_slice0/* $name]} {
    lappend slice_insts $inst
  } elseif {![string match u_slice* $name]} {
    lappend top_insts $inst
  }
}

# Cell and macro area of a level with its scan flops swapped in (um2)
proc level_area {insts chains limit} {
  set cells 0.0
  set macros 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  set flops 0
  dict for {root scan} [scan_candidates $insts $chains $limit] {
    foreach inst $scan {
      set master [$inst getMaster]
      set cells [expr {$cells + [master_area [scan_twin $master]] - [master_area $master]}]
      incr flops
    }
  }
  return [list $cells $macros $flops [llength $insts]]
}

lassign [level_area $slice_insts $slice::scan_chains $slice::scan_chain_limit] \
  slice_cells slice_macros slice_flops slice_count
lassign [level_area $top_insts $top::scan_chains $top::scan_chain_limit] \
  top_cells top_macros top_flops top_count

# Taps
# A row carries a tap at each end, one every 50 um between, and two more where a memory cuts it, which
# about every fourth row meets. The share is that of a 130 um row.
set tap_site_area [master_area [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[string index [lindex $vt_flavours 0] 0]]]
set tap_share [expr {(2.5 + 130.0 / 50) * $tap_site_area / (130.0 * 0.27)}]

# Areas that the targets ask for (um2)
set slice_core_area [expr {($slice_cells + $slice_macros) / ($slice::target_utilisation - $tap_share)}]
set top_region_area [expr {($top_cells + $top_macros) / ($top::target_utilisation - $tap_share)}]

# The three equations
# With slice outline W x H, channel c, spine S, north strip n and core margin m:
#   the slice's core (W less its margins, H less its margins) has the slice's area,
#   the top's region n (4W + 2c + S) + S H has the top's area,
#   the die is twice as wide as tall: 4W + 2c + S + 2m = 2 (H + n + 2m).
# For a given H the first gives W and the third S; the region grows with H, so H follows by bisection.
proc solve_width {height} {
  return [expr {$::slice_core_area / ($height - 2 * $slice::core_margin_y) + 2 * $slice::core_margin_x}]
}

proc solve_spine {height} {
  set width [solve_width $height]
  set m $top::core_margin
  return [expr {2 * ($height + $top::north_strip + 2 * $m) - 2 * $m - 4 * $width - 2 * $top::channel}]
}

proc solve_region {height} {
  set width [solve_width $height]
  set spine [solve_spine $height]
  set core_width [expr {4 * $width + 2 * $top::channel + $spine}]
  return [expr {$top::north_strip * $core_width + $spine * $height}]
}

set low 50.0
set high 2000.0
while {$high - $low > 0.001} {
  set middle [expr {($low + $high) / 2}]
  if {[solve_region $middle] < $top_region_area} {
    set low $middle
  } else {
    set high $middle
  }
}
set solved_height $low
set solved_width [solve_width $solved_height]
set solved_spine [solve_spine $solved_height]

# Snapping
# Sites are 0.054 um wide and rows 0.27 um tall. u_slice2 and u_slice3 are mirrored (MY), so a slice pin at x
# lands at origin + W - x. The vertical tracks (M3 0.036, M5 0.048, M7 0.064 um pitch) start at half their
# spacing from zero, so the pins of a mirrored copy stay on track when W is an odd multiple of 0.024 um, and
# each copy's origin a multiple of 0.048 um. The core width 0.054 (8j + 4) um does both. Core sizes round
# down, which keeps the utilisation at or above the target.
set site 0.054
set row 0.27
set slice_core_width [expr {$site * (8 * floor(($solved_width - 2 * $slice::core_margin_x) / $site / 8 - 0.5) + 4)}]
set slice_core_height [expr {$row * floor(($slice_core_area / $slice_core_width) / $row)}]
set slice_width [expr {$slice_core_width + 2 * $slice::core_margin_x}]
set slice_height [expr {$slice_core_height + 2 * $slice::core_margin_y}]

# Channels: W + c must be a multiple of 0.048 um so that u_slice1 stays on track.
set channel [expr {0.024 + 0.048 * floor(($top::channel_max - 0.024) / 0.048)}]

# The top's region as routed
set top_routed_area [expr {($top_cells * $top::routed_growth + $top_macros) / ($top::routed_utilisation - $tap_share)}]

# North strip for the snapped slice
# With the die at 2:1 the top's core is 2 (H + n + m) wide. The outer columns, k wide, add rows beside the outer
# slices over the core's full height H + n. The region n (2H + 2n + 2m) + S H + 2k (H + n) gives
# 2n^2 + (4H + 2m + 2k) n + H (2H + 2m - 4W - 2c + 2k) = region.
# Without the columns' term the first routed top with few hold cells came out at 61.62% against 62%.
set m $top::core_margin
set k $top::outer_column
set quadratic_b [expr {4 * $slice_height + 2 * $m + 2 * $k}]
set quadratic_c [expr {$slice_height * (2 * $slice_height + 2 * $m - 4 * $slice_width - 2 * $channel + 2 * $k)
                       - $top_routed_area}]
set solved_strip [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 8 * $quadratic_c)) / 4}]

# Die: u_slice3 sits flush with the core's east edge, so u_slice2's origin is the core width less
# 2W + c. A core of 8j + 4 sites makes that a multiple of 0.048 um, which puts u_slice2 on track. The width
# rounds down, so the region is never larger than the routed area asks and the routed top stays at or above its
# utilisation target; the height is half the width, and the strip and the spine take what rounding leaves.
# Rounding up, one step of 8 sites gives some 240 um2 more region: with the slice of the four-range walker the
# routed top came out at 61.58% against 62%.
set solved_die_width [expr {2 * ($slice_height + $solved_strip + 2 * $m)}]
set top_sites [expr {8 * floor((($solved_die_width - 2 * $m) / $site - 4) / 8) + 4}]
set die_width [expr {2 * $m + $site * $top_sites}]
set die_height [expr {$die_width / 2}]
set north_strip [expr {$die_height - 2 * $m - $slice_height}]
set spine [expr {$die_width - 2 * $m - 4 * $slice_width - 2 * $channel}]

set top_region [expr {($die_width - 2 * $m + 2 * $k) * ($die_height - 2 * $m) - 4 * $slice_width * $slice_height
                      - 2 * $channel * $slice_height}]

# The outline, for both levels' floorplans
file mkdir $pnr_root
set out [open $pnr_root/outline.tcl w]
puts $out "# Outline of both levels (um), from flow/outline.tcl"
foreach name {slice_width slice_height slice_core_width slice_core_height channel spine north_strip
              die_width die_height} {
  puts $out [format "set %s %.3f" $name [set $name]]
}
close $out

set report [open $pnr_root/outline.txt w]
puts $report [format "slice cells %d, scan flops %d, cell area %.1f um2, macro area %.1f um2" \
  $slice_count $slice_flops $slice_cells $slice_macros]
puts $report [format "top cells %d, scan flops %d, cell area %.1f um2, macro area %.1f um2" \
  $top_count $top_flops $top_cells $top_macros]
puts $report [format "tap share %.2f%%" [expr {100 * $tap_share}]]
puts $report [format "solved: slice %.2f x %.2f um, spine %.2f um" $solved_width $solved_height $solved_spine]
puts $report [format "slice %.3f x %.3f um, core %.3f x %.3f um, utilisation %.2f%% with taps" \
  $slice_width $slice_height $slice_core_width $slice_core_height \
  [expr {100 * (($slice_cells + $slice_macros) / ($slice_core_width * $slice_core_height) + $tap_share)}]]
puts $report [format "die %.3f x %.3f um, spine %.3f um, north strip %.3f um, channels %.3f um" \
  $die_width $die_height $spine $north_strip $channel]
puts $report [format "top region %.1f um2, utilisation %.2f%% with taps, %.2f%% with the routed growth" $top_region \
  [expr {100 * (($top_cells + $top_macros) / $top_region + $tap_share)}] \
  [expr {100 * (($top_cells * $top::routed_growth + $top_macros) / $top_region + $tap_share)}]]
close $report
puts [read [open $pnr_root/outline.txt]]
