# Scan muxes ahead of the reset flops, after the first global placement
# Needs scan_chains, scan_mux_min_slack and pnr_dir from the level's setup.
# A reset flop joins a chain through an AO22 ahead of its D pin: A1 takes D, A2 the inverted shift enable, B1 the
# scan input and B2 the shift enable. The stitch connects B1, B2 and A2. The mux goes in only where the D pin's
# setup slack at the slow corner, on placed wires and ideal clocks, is at least scan_mux_min_slack; the rest stay
# off the chains and are listed in scan_muxes.txt.

source flow/lib/scan.tcl

set block [ord::get_db_block]
set flavour [string index [lindex $vt_flavours 0] 0]
set mux_master [[ord::get_db] findMaster AO22x1_ASAP7_75t_$flavour]

estimate_parasitics -placement

set report [open $pnr_dir/scan_muxes.txt w]
puts $report "# flop, clock, D slack at SS (ps), decision"
set added 0
set plain 0
foreach inst [lsort -command compare_names [$block getInsts]] {
  if {![is_reset_flop $inst] || [is_synchroniser_stage $inst]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    continue
  }

  set name [$inst getName]
  set data [$inst findITerm D]
  set slack [get_property [sta::db_to_sta_pin $data] slack_max]
  if {$slack < $scan_mux_min_slack} {
    puts $report [format "%s %s %.1f plain" $name $root $slack]
    incr plain
    continue
  }

  set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
  set net [$data getNet]
  $data disconnect
  [$mux findITerm A1] connect $net
  set muxed [odb::dbNet_create $block "${name}_scan_mux_out"]
  [$mux findITerm Y] connect $muxed
  $data connect $muxed
  set box [$inst getBBox]
  $mux setLocation [$box xMin] [$box yMin]
  $mux setPlacementStatus PLACED
  puts $report [format "%s %s %.1f mux" $name $root $slack]
  incr added
}
close $report

puts "scan: $added reset flops behind scan muxes, $plain left plain for slack under $scan_mux_min_slack ps"
