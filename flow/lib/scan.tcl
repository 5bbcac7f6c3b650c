# Scan flops: their twins, their clock domains and the flops that stay plain

# Mux-D twin of a plain flop, or nothing
# The kit's scan flops have no reset pin: flops with an asynchronous set or reset get a scan mux instead.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Flops with an asynchronous set or reset, and the synchronisers' stages among them
# Every synchroniser instance is named u_*_sync, so its stages carry that name in their path.
proc is_reset_flop {inst} {
  return [string match DFFASRHQN* [[$inst getMaster] getName]]
}

proc is_synchroniser_stage {inst} {
  return [regexp {(^|\.)u_\w+_sync\.} [$inst getName]]
}

# The AO22 ahead of a reset flop's D pin that makes it a chain member, or NULL
proc scan_mux_of {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq "[$inst getName]_scan_mux"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A chain member is a scan flop, or a reset flop behind its scan mux.
proc is_chain_member {inst} {
  if {[is_scan_flop $inst]} {
    return 1
  }
  return [expr {[is_reset_flop $inst] && [scan_mux_of $inst] ne "NULL"}]
}

# Scan input and shift enable of a chain member: SI and SE, or the mux's B1 and B2
proc scan_in_pin {inst} {
  if {[is_scan_flop $inst]} {
    return [$inst findITerm SI]
  }
  return [[scan_mux_of $inst] findITerm B1]
}

proc scan_enable_pin {inst} {
  if {[is_scan_flop $inst]} {
    return [$inst findITerm SE]
  }
  return [[scan_mux_of $inst] findITerm B2]
}

# Port at the root of a clock pin's net, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop that drives a pin straight or through one buffer or inverter
proc source_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 2} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Flops among insts to swap for scan, by clock port: a dict of port and instance list
# A domain has room for chains x limit flops. Where it holds more, a flop that only copies another
# candidate (D straight from its output) stays plain: it loads that flop's previous bit in every
# shift cycle, so its value is still set by the chain. Any that remain over are reported and left plain.
proc scan_candidates {insts chains limit} {
  set domains [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    if {[scan_twin $master] eq "" && ![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $root]} {
      continue
    }
    dict lappend domains $root $inst
  }

  set chosen [dict create]
  dict for {root insts} $domains {
    set room [expr {[dict get $chains $root] * $limit}]
    set over [expr {[llength $insts] - $room}]
    set insts [lsort -command compare_names $insts]
    if {$over > 0} {
      set members [dict create]
      foreach inst $insts {
        dict set members [$inst getName] 1
      }

      # A copy of a copy would follow a plain flop, so only copies of other flops qualify.
      set sources [dict create]
      foreach inst $insts {
        set source [source_flop [$inst findITerm D]]
        if {$source ne "NULL" && $source ne $inst && [dict exists $members [$source getName]]} {
          dict set sources [$inst getName] [$source getName]
        }
      }

      set kept {}
      set copies {}
      foreach inst $insts {
        set name [$inst getName]
        if {[llength $copies] < $over && [dict exists $sources $name]
            && ![dict exists $sources [dict get $sources $name]]} {
          lappend copies $inst
        } else {
          lappend kept $inst
        }
      }
      set over [expr {[llength $kept] - $room}]
      if {$over > 0} {
        puts "scan: $root has $over flops more than $room places after [llength $copies] copies; they stay plain"
        set kept [lrange $kept 0 [expr {$room - 1}]]
      }
      puts "scan: $root keeps [llength $copies] copying flops plain"
      set insts $kept
    }
    dict set chosen $root $insts
  }
  return $chosen
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
