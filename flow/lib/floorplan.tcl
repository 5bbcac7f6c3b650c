# Floorplan helpers: macros and pins by query, snapped to the kit's grids

# Instances of a master, in name order
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Size of a master {width height} (um)
proc master_size {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set lib_master [[ord::get_db] findMaster $master]
  return [list [expr {[$lib_master getWidth] / double($units)}] [expr {[$lib_master getHeight] / double($units)}]]
}

proc snap_down {value pitch {origin 0}} {
  return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

proc snap_near {value pitch {origin 0}} {
  return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

# Macro with its lower-left corner at {x y} after turning
proc place_memory {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

# Ports of a bus in bit order
proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Track grid of a layer across the edge: {origin step} of its x tracks for a north or south edge, else of its y tracks
proc edge_tracks {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {$origin / $units}] [expr {$step / $units}]]
}

# Pins spread evenly along an edge from one coordinate to another, each on its own track
# With several layers the pins take them in turn, which doubles the room on a crowded edge.
proc place_pin_line {ports edge layers from to} {
  if {[llength $ports] == 0} {
    return
  }
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  set spacing [expr {($to - $from) / double([llength $ports])}]
  foreach layer $layers {
    lassign [edge_tracks $layer $edge] origin step
    if {abs($spacing) * [llength $layers] < $step} {
      error "[llength $ports] pins on $edge need more than [expr {abs($to - $from)}] um"
    }
  }
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [edge_tracks $layer $edge] origin step
    set along [snap_near [expr {$from + ($index + 0.5) * $spacing}] $step $origin]
    switch $edge {
      north {set location [list $along $die_y1]}
      south {set location [list $along $die_y0]}
      east {set location [list $die_x1 $along]}
      west {set location [list $die_x0 $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Output pin on a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A cell fixed on the free sites of the row nearest {x y} (um), searching outward along the row
proc place_cell_at {inst x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set target_x [expr {round($x * $units)}]
  set target_y [expr {round($y * $units)}]
  set width [[$inst getMaster] getWidth]

  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_y >= [$box yMin] && $target_y < [$box yMax]
        && $target_x >= [$box xMin] && $target_x < [$box xMax]} {
      set best $row
    }
  }
  if {$best eq "NULL"} {
    error "no row at $x $y for [$inst getName]"
  }
  set box [$best getBBox]
  set site [$best getSpacing]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other isPlaced] && [$other getName] ne [$inst getName]} {
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
          && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
  }

  set start [expr {[$box xMin] + $site * round(($target_x - [$box xMin]) / double($site))}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$best getOrient]
        $inst setLocation $candidate [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site near $x $y for [$inst getName]"
}

# Rows leave an area (um) whole: each row across it keeps its pieces on either side
proc cut_rows_across {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cut_x0 [expr {round($x0 * $units)}]
  set cut_x1 [expr {round($x1 * $units)}]
  set cut_y0 [expr {round($y0 * $units)}]
  set cut_y1 [expr {round($y1 * $units)}]

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $cut_y1 || [$box yMax] <= $cut_y0 || [$box xMin] >= $cut_x1 || [$box xMax] <= $cut_x0} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set spacing [$row getSpacing]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    odb::dbRow_destroy $row

    set west_sites [expr {($cut_x0 - $origin_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_first [expr {int(ceil(($cut_x1 - $origin_x) / double($spacing)))}]
    if {$east_first < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$count - $east_first}] $spacing
    }
  }
}
