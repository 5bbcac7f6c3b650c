# sge_top supply grid: VDD_AO and VSS for the top's cells, VDD_SW and VSS over the slices, M8 and M9 over the whole die

add_global_connection -net VDD_AO -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SW -inst_pattern {u_slice.*} -pin_pattern {^VDD_SW$} -power
add_global_connection -net VSS -inst_pattern {u_slice.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_SW

# Lower grid of the top's cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The core reaches into the outer columns, so the offsets of the vertical straps take their width, which keeps
# the straps where they stood on a core without the columns.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {0.3 + $outer_column}] \
  -nets {VDD_AO VSS}
# The outer columns' rows reach the grid only through a pair of M5 straps in the middle of each, on the same
# 0.048 um phase as the others.
set column_rows [expr {$outer_column - $outer_halo}]
set core_width [expr {$die_width - 2 * $m + 2 * $outer_column}]
set phase [expr {0.3 + $outer_column}]
foreach pair [list [expr {$column_rows / 2 - 0.096}] [expr {$core_width - $column_rows / 2 - 0.096}]] {
  set pair [expr {$phase + 0.048 * round(($pair - $phase) / 0.048)}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width -offset $pair -nets {VDD_AO VSS}
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5 -nets {VDD_AO VSS}
# The grid must reach into both outer columns on M7 too, or pdngen fails to repair them as channels: a VDD_AO
# strap falls in the west one and a VSS strap in the east one, on the M7 tracks' phase.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 0.44 -nets {VDD_AO VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias at the default pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Spine memories: their M4 supply pins join the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fake.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -skip_trim

# M5 straps clear of the slices' north edge
# The slices' north pins are on M5 at the edge, some under the top's M5 straps, which began 0.1 um above it: 147
# shorts and spacing faults there. Over each slice the M5 straps and their vias from M2 now begin 1.35 um above
# the edge, where a wire from such a pin has room to leave M5; the vias from M5 to M6 there go too. The M1 and
# M2 rails and their vias stay.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set clear [expr {round(1.35 * $units)}]
set cut_m5 0
set cut_vias 0
foreach net_name {VDD_AO VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach name $slices {
        set slice [[[ord::get_db_block] findInst $name] getBBox]
        set edge [$slice yMax]
        if {[$box xMax] <= [$slice xMin] || [$box xMin] >= [$slice xMax]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {[lindex $layers 1] in {M3 M4 M5 M6} && [$box yMin] >= $edge && [$box yMax] <= $edge + $clear} {
            odb::dbSBox_destroy $box
            incr cut_vias
          }
          break
        }
        if {[[$box getTechLayer] getName] eq "M5" && [$box yMin] >= $edge && [$box yMin] < $edge + $clear} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {$edge + $clear}] [$box xMax] \
            [$box yMax] STRIPE
          odb::dbSBox_destroy $box
          incr cut_m5
        }
        break
      }
    }
  }
}
puts "grid: $cut_m5 M5 straps and $cut_vias vias cut back from the slices' north edge"

# M8 and M9 straps
# Both layers alternate VSS with a supply at one pitch: VDD_SW over the slices, VDD_AO over the spine and the
# north strip. The straps take the layers' widest wire, 2 um at 1 um spacing, so each net keeps a third of each
# layer. The M8 pattern puts the gap between a VSS and a VDD_SW strap on the slices' middle row, where sign-off's
# model lets each slice's current into its M7 pins, so that both nets reach M8 within 0.5 um of it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strap_width 2.0
set strap_spacing 1.0
set strap_step [expr {$strap_width + $strap_spacing}]

set core_x0 $m
set core_y0 $m
set core_x1 [expr {$die_width - $m}]
set core_y1 [expr {$die_height - $m}]
set slice_x0 {}
set slice_x1 {}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  lappend slice_x0 [expr {[$box xMin] / double($units)}]
  lappend slice_x1 [expr {[$box xMax] / double($units)}]
  set slice_middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set slice_x0 [lsort -real $slice_x0]
set slice_x1 [lsort -real $slice_x1]
set spine_x1 [expr {$spine_x0 + $spine}]

set bump_pitch 50.0
set bump_x [expr {$spine_x0 + $spine / 2}]
set bump_y [expr {$slice_top + $north_strip / 2}]

set swires [dict create]
foreach net_name {VDD_AO VDD_SW VSS} {
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

proc draw_strap {net_name layer x0 y0 x1 y1} {
  global block units swires
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  odb::dbSBox_create [dict get $::swires $net_name] [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] STRIPE
}

proc within {low high limits} {
  foreach {from to} $limits {
    if {$low >= $from - 1e-6 && $high <= $to + 1e-6} {
      return 1
    }
  }
  return 0
}

set slice_spans {}
foreach x0 $slice_x0 x1 $slice_x1 {
  lappend slice_spans $x0 $x1
}
# The gaps between neighbouring slices: the west channel, the spine and the east channel
set gap_spans {}
foreach x0 [lrange $slice_x1 0 end-1] x1 [lrange $slice_x0 1 end] {
  lappend gap_spans $x0 $x1
}

# M8, east to west
# Below the north strip every second supply strap is VDD_SW from the west slice to the east one, which joins the
# four slices' grids. The others are VDD_SW over each slice and VDD_AO over the channels and the spine, 1 um clear
# of the slice edges, where they take the channel columns' VDD_AO bumps down to the top's M7 straps.
set first [expr {$slice_middle - $strap_step / 2 - 2 * $strap_step * ceil(($slice_middle - $core_y0) / (2 * $strap_step))}]
set half [expr {$strap_width / 2}]
set supply_index 0
for {set y $first} {$y + $half <= $core_y1} {set y [expr {$y + $strap_step}]} {
  if {$y - $half < $core_y0} {
    continue
  }
  set ground [expr {round(($y - $first) / $strap_step) % 2 == 0}]
  if {$ground} {
    draw_strap VSS M8 $core_x0 [expr {$y - $half}] $core_x1 [expr {$y + $half}]
  } elseif {$y - $half >= $slice_top} {
    draw_strap VDD_AO M8 $core_x0 [expr {$y - $half}] $core_x1 [expr {$y + $half}]
  } elseif {$y + $half <= $slice_top} {
    if {$supply_index % 2 == 0} {
      draw_strap VDD_SW M8 [lindex $slice_x0 0] [expr {$y - $half}] [lindex $slice_x1 end] [expr {$y + $half}]
    } else {
      foreach {x0 x1} $slice_spans {
        draw_strap VDD_SW M8 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
      }
      foreach {x0 x1} $gap_spans {
        draw_strap VDD_AO M8 [expr {$x0 + $strap_spacing}] [expr {$y - $half}] [expr {$x1 - $strap_spacing}] [expr {$y + $half}]
      }
    }
    incr supply_index
  }
}

# M9, south to north
# A supply strap over a slice is VDD_SW up to the north strip and VDD_AO over it. Over the spine and the channels
# it is VDD_AO from end to end. A supply strap across a slice edge is drawn over the north strip only: further
# south it could cross the end of a channel's VDD_AO piece on M8 and take a via array cut short by that end.
set first [expr {$bump_x - $strap_step / 2 - 2 * $strap_step * ceil(($bump_x - $core_x0) / (2 * $strap_step))}]
for {set x $first} {$x + $half <= $core_x1} {set x [expr {$x + $strap_step}]} {
  if {$x - $half < $core_x0} {
    continue
  }
  set ground [expr {round(($x - $first) / $strap_step) % 2 == 0}]
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  if {$ground} {
    draw_strap VSS M9 $x0 $core_y0 $x1 $core_y1
  } elseif {[within $x0 $x1 $slice_spans]} {
    draw_strap VDD_SW M9 $x0 $core_y0 $x1 [expr {$slice_top - $strap_spacing / 2}]
    draw_strap VDD_AO M9 $x0 [expr {$slice_top + $strap_spacing / 2}] $x1 $core_y1
  } elseif {[within $x0 $x1 $gap_spans]} {
    draw_strap VDD_AO M9 $x0 $core_y0 $x1 $core_y1
  } else {
    draw_strap VDD_AO M9 $x0 [expr {$slice_top + $strap_spacing / 2}] $x1 $core_y1
  }
}

# Vias
# M7 to M8 reaches the slices' M7 pins and the top's M7 straps; vias at the default pitch break the M8 to M9
# wire rules.
pdngen -reset
set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_SW
define_pdn_grid -name upper -existing
add_pdn_connect -grid upper -layers {M7 M8}
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114
pdngen

# Bumps
# The 50 um grid has one row on the north strip and one column on the spine. Counting columns from the west and
# rows from the north, a site carries a supply where column + row is even and VSS where it is odd: VDD_AO on the
# north row, the spine and the channels, VDD_SW over the slices. Each bump is fed on the M9 straps of its net that
# lie wholly under its pad, and those pieces become the net's pins.
set bump_pad 25.0
set m9 [[ord::get_db_tech] findLayer M9]

proc pad_metal {net_name x0 y0 x1 y1} {
  global units m9
  set pieces {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set left [expr {[$box xMin] / double($units)}]
      set right [expr {[$box xMax] / double($units)}]
      set bottom [expr {max([$box yMin] / double($units), $y0)}]
      set top [expr {min([$box yMax] / double($units), $y1)}]
      if {$left >= $x0 && $right <= $x1 && $top > $bottom} {
        lappend pieces [list $left $bottom $right $top]
      }
    }
  }
  return $pieces
}

set first_column [expr {$bump_x - $bump_pitch * floor(($bump_x - $core_x0) / $bump_pitch)}]
set half_pad [expr {$bump_pad / 2}]
set sites 0
set bumps [open $pnr_dir/bumps.txt w]
puts $bumps [format "pad_um %.3f" $bump_pad]
puts $bumps "column row net x_um y_um"
set column 0
for {set x $first_column} {$x <= $core_x1} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $bump_y} {$y >= $core_y0} {set y [expr {$y - $bump_pitch}]} {
    if {($column + $row) % 2 == 1} {
      set net_name VSS
    } elseif {$row == 0 || [within $x $x $gap_spans]} {
      set net_name VDD_AO
    } else {
      set net_name VDD_SW
    }
    set pieces [pad_metal $net_name [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] \
      [expr {$y + $half_pad}]]
    if {[llength $pieces] == 0} {
      error "bump column $column row $row ($net_name at $x $y) has no M9 strap of its net under its pad"
    }
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create $net $net_name]
      $port setSigType [$net getSigType]
      $port setIoType INOUT
      $port setSpecial
    }
    set pin [odb::dbBPin_create $port]
    foreach piece $pieces {
      lassign $piece left bottom right top
      odb::dbBox_create $pin $m9 [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
        [expr {round($right * $units)}] [expr {round($top * $units)}]
    }
    $pin setPlacementStatus FIRM
    puts $bumps [format "%d %d %s %.3f %.3f" $column $row $net_name $x $y]
    incr sites
    incr row
  }
  incr column
}
close $bumps
puts "grid: $sites bumps on a $bump_pad um pad"

check_power_grid -net VSS
check_power_grid -net VDD_AO
check_power_grid -net VDD_SW
