# sge_top supply grid: VDD_AO and VSS for the top's cells, VDD_SW and VSS over the slices
# M8 and M9 straps come in pairs every 10 um, one strap of each net 1.8 um either side of a bump row or
# column. The bumps lie on a 50 um grid with one row on the north strip and one column on the spine, so
# every bump's pad covers a strap of its own net. In the 7.6 um north strip both M8 straps of the pair keep
# clear of the slices below.

add_global_connection -net VDD_AO -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SW -inst_pattern {u_slice.*} -pin_pattern {^VDD_SW$} -power
add_global_connection -net VSS -inst_pattern {u_slice.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_SW

# Bump grid
set bump_x [expr {$spine_x0 + $spine / 2}]
set bump_y [expr {$slice_top + $north_strip / 2}]
set strap_width 1.6
set strap_pitch 10.0

set strap_spacing [expr {3.6 - $strap_width}]

# Offset of the first strap's centre from an edge at position start
proc strap_offset {bump start} {
  global strap_pitch
  set first [expr {$bump - 1.8}]
  return [expr {fmod(fmod($first - $start, $strap_pitch) + $strap_pitch, $strap_pitch)}]
}

set core_x0 $m
set core_y0 $m

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD_AO VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5 -nets {VDD_AO VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 1.0 -nets {VDD_AO VSS}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [strap_offset $bump_y $core_y0] -starts_with POWER -nets {VDD_AO VSS}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [strap_offset $bump_x $core_x0] -starts_with POWER -nets {VDD_AO VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Vias at the default pitch break the V6 spacing and the M8 to M9 wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: the same pairs in VDD_SW, down to their M7 pins
foreach name $slices {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set x0 [expr {[$box xMin] / 1000.0}]
  set y0 [expr {[$box yMin] / 1000.0}]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name
  add_pdn_stripe -grid $name -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [strap_offset $bump_y $y0] -starts_with POWER -nets {VDD_SW VSS}
  add_pdn_stripe -grid $name -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [strap_offset $bump_x $x0] -starts_with POWER -nets {VDD_SW VSS}
  add_pdn_connect -grid $name -layers {M7 M8}
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

# Spine memories: their M4 supply pins join the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fake.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Straps run the full length of their grid, so each slice's straps reach its edges.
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

# VSS across the slices' edges
# The top's grid stops 1 um short of each slice's grid, where a VSS strap of the slice meets the top's VSS
# strap on the same track. A short piece of the same layer closes each such gap, so VSS is one net in metal.
# VDD_SW stays each slice's own grid.
set vss [[ord::get_db_block] findNet VSS]
set straps {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set joints [odb::dbSWire_create $vss ROUTED]
set joined 0
foreach a $straps {
  lassign $a layer ax0 ay0 ax1 ay1
  foreach b $straps {
    lassign $b other bx0 by0 bx1 by1
    if {$other ne $layer} {
      continue
    }
    if {[$layer getName] eq "M9" && $ax0 == $bx0 && $ax1 == $bx1 && $by0 > $ay1 && $by0 - $ay1 <= 1500} {
      odb::dbSBox_create $joints $layer $ax0 $ay1 $ax1 $by0 STRIPE
      incr joined
    }
    if {[$layer getName] eq "M8" && $ay0 == $by0 && $ay1 == $by1 && $bx0 > $ax1 && $bx0 - $ax1 <= 1500} {
      odb::dbSBox_create $joints $layer $ax1 $ay0 $bx0 $ay1 STRIPE
      incr joined
    }
  }
}
puts "grid: $joined VSS joints across the slices' edges"

# Bump feed points on M9, for the sign-off's power sources
# Counting columns i from the west and rows j from the north, a bump carries a supply where i + j is even and
# VSS where it is odd. The supply is VDD_SW where its strap lies over a slice, and VDD_AO elsewhere.
set die [[ord::get_db_block] getDieArea]
set first_column [expr {$bump_x - 50.0 * floor(($bump_x - $m) / 50.0)}]
# A bump stands only where an M9 strap of its net lies under it. Next to the plain channels a slice's outermost
# strap pair is not drawn (it would lie 0.556 um inside the slice's edge), so those sites get no bump.
proc m9_strap_at {net_name x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $x && $x <= [$box xMax] &&
          [$box yMin] <= $y && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set strapless 0
set bumps [open $pnr_dir/bumps.txt w]
puts $bumps "column row net x_um y_um"
set column 0
for {set x $first_column} {$x < [$die xMax] / 1000.0 - $m} {set x [expr {$x + 50.0}]} {
  set row 0
  for {set y $bump_y} {$y > $m} {set y [expr {$y - 50.0}]} {
    if {($column + $row) % 2 == 0} {
      set strap_x [expr {$x - 1.8}]
      set net VDD_AO
      foreach name $slices {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        if {$strap_x * 1000 > [$box xMin] && $strap_x * 1000 < [$box xMax] && $y * 1000 < [$box yMax]} {
          set net VDD_SW
        }
      }
    } else {
      set strap_x [expr {$x + 1.8}]
      set net VSS
    }
    if {[m9_strap_at $net $strap_x $y]} {
      puts $bumps [format "%d %d %s %.3f %.3f" $column $row $net $strap_x $y]
    } else {
      incr strapless
    }
    incr row
  }
  incr column
}
close $bumps
puts "grid: $strapless bump sites without a strap of their net are left without a bump"

check_power_grid -net VSS
check_power_grid -net VDD_AO
