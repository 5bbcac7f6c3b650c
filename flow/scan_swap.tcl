# Scan swap: plain flops become mux-D scan flops, keeping their names, nets and places
# Needs scan_chains (clock port and chain count) and scan_chain_limit from the level's setup.

source flow/lib/scan.tcl

set block [ord::get_db_block]
set swapped 0

dict for {root insts} [scan_candidates [$block getInsts] $scan_chains $scan_chain_limit] {
  foreach inst $insts {
    if {[is_scan_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set twin [scan_twin [$inst getMaster]]

    # The twin has SE and SI besides the plain flop's pins, so it takes the flop's place as a new instance.
    set scan [odb::dbInst_create $block $twin "$name.scan_twin"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    if {[$inst isPlaced]} {
      $scan setOrient [$inst getOrient]
      $scan setLocation {*}[$inst getLocation]
      $scan setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  puts "scan: $root has [llength $insts] scan flops"
}

puts "scan: $swapped flops swapped"
