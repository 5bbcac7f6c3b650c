# Scan stitch by location, after the first global placement, and the scan_en buffer tree
# Needs scan_chains, scan_ports and vt_flavours from the level's setup.
# The scan flops and the reset flops have only QN, so every stage inverts the shifted bit.

source flow/lib/scan.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[string index [lindex $vt_flavours 0] 0]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order along a chain
# The flops of a domain split by x into one column per chain. A chain runs down the west half of its column
# and back up the east half, in bands of 10 rows walked west to east and back, so that neighbours on the
# chain are neighbours on the die and both ends lie near the scan ports on the north edge.
proc walk_bands {flops direction} {
  set band [expr {10 * 270}]
  set walk {}
  foreach flop $flops {
    lassign $flop x y inst
    set row_band [expr {$direction * ($y / $band)}]
    set along [expr {($row_band % 2) == 0 ? $x : -$x}]
    lappend walk [list $row_band $along $inst]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]
  set insts {}
  foreach step $walk {
    lappend insts [lindex $step 2]
  }
  return $insts
}

proc chain_order {flops chains} {
  set by_x {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set per_chain [expr {int(ceil([llength $by_x] / double($chains)))}]

  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $column] / 2}]
    set down [walk_bands [lrange $column 0 [expr {$half - 1}]] -1]
    set up [walk_bands [lrange $column $half end] 1]
    lappend ordered [concat $down $up]
  }
  return $ordered
}

# Net of an output pin, made if the pin has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# The chain's last flop drives its scan_out port
# The synthesised netlist ties each scan_out low through a buffer. The buffer stays and takes the chain's
# last bit; a tie left with no load goes.
proc drive_port {name net last} {
  global buffer_master
  set block [ord::get_db_block]
  set port_net [port_net $name]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }

  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL"} {
      set loads 0
      set tie NULL
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
    return
  }

  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block $buffer_master "${name}_scan_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[centre $last]
  $buffer setPlacementStatus PLACED
}

# Ports of a scan bus in bit order, or the single port
proc bus_bits_of {name} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    set port_name [$port getName]
    if {$port_name eq $name || [string first "$name\[" $port_name] == 0} {
      lappend names $port_name
    }
  }
  return [lsort -dictionary $names]
}

# Chain members by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_chain_member $inst]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

set chain_report [open $pnr_dir/scan_chains.txt w]
dict for {root count} $scan_chains {
  if {![dict exists $domains $root]} {
    continue
  }
  lassign [dict get $scan_ports $root] in_port out_port
  set in_names [bus_bits_of $in_port]
  set out_names [bus_bits_of $out_port]

  set chain 0
  foreach flops [chain_order [dict get $domains $root] $count] {
    if {[llength $flops] == 0} {
      continue
    }
    set net [port_net [lindex $in_names $chain]]
    foreach inst $flops {
      [scan_in_pin $inst] connect $net
      set net [output_net [$inst findITerm QN] "[$inst getName].scan_out"]
    }
    drive_port [lindex $out_names $chain] $net [lindex $flops end]
    puts $chain_report "$root [lindex $in_names $chain] [lindex $out_names $chain] [llength $flops]"
    incr chain
  }
  puts "scan: $root stitched into $chain chains"
}
close $chain_report

# scan_en tree
# Every scan flop's SE hangs on a tree of buffers by location, 24 loads a buffer, so the shift enable
# meets its slew limit. The ports' case analysis keeps it out of timing repair in the functional mode.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

set loads {}
set muxes {}
foreach inst [$block getInsts] {
  if {[is_chain_member $inst]} {
    lappend loads [concat [centre $inst] [scan_enable_pin $inst]]
    if {[is_reset_flop $inst]} {
      lappend muxes [scan_mux_of $inst]
    }
  }
}

set enable [port_net scan_en]
set level_index 0
while {[llength $loads] > 24} {
  set drivers {}
  set index 0
  foreach group [split_groups $loads 24] {
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    # Buffer and net take different names: a netlist that names an instance like a net is not legal Verilog.
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level_index}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level_index}_$index"]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  set loads $drivers
  incr level_index
}
foreach load $loads {
  set iterm [lindex $load 2]
  $iterm disconnect
  $iterm connect $enable
}
puts "scan: scan_en tree of $level_index levels"

# Inverted shift enable of the scan muxes
# One inverter on each leaf net of the tree serves the muxes on that net.
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_[string index [lindex $vt_flavours 0] 0]]
set inverted [dict create]
foreach mux $muxes {
  set net [[$mux findITerm B2] getNet]
  set net_name [$net getName]
  if {![dict exists $inverted $net_name]} {
    set index [dict size $inverted]
    set inverter [odb::dbInst_create $block $inverter_master "scan_en_inverter_$index"]
    set inverted_net [odb::dbNet_create $block "scan_en_inverted_$index"]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    $inverter setLocation {*}[centre $mux]
    $inverter setPlacementStatus PLACED
    dict set inverted $net_name $inverted_net
  }
  [$mux findITerm A2] connect [dict get $inverted $net_name]
}
puts "scan: [llength $muxes] scan muxes on [dict size $inverted] inverters"

global_connect
