# sge_top global and detailed routing, with timing repair on the global routes and on extracted wires
# Signals route on M2 to M7, around the slices, whose abstracts block M1 to M7. M8 and M9 carry the straps.

source flow/lib/stages.tcl
source flow/sge_top/setup.tcl
source tools/router_hold.tcl

read_level_corners $level [list $routed_slice]
read_db $pnr_dir/clock.odb
set ::clock_tree_built 1
read_flow_sdc $func_sdc $pnr_dir
set_layout_rules
set_strap_rc
set_clock_wires
estimates_follow_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

# A keep-out 0.3 um tall above each slice's north edge on the layers below its M5 pins there
# Without it the router reached those pins by vias whose M3 and M4 shapes lay up to 0.06 um inside the slice:
# 246 shorts with the slice's abstract. M6 stays open: with it blocked too, the pins were reached by M6 and M7
# shapes inside the slice, 350 shorts. The pins on the slices' sides are on M4 and are reached along it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keep_out [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sge_slice"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMax] [$box xMax] \
      [expr {[$box yMax] + $keep_out}]
  }
}

# Hold margin at the registers that take the slices' results
# Sign-off's extraction reads the top's tree some 10 ps slower at FF than the router's at the registers of u_out's
# input stages (u_out.u_west_in.skid_data[192]: 363.8 against 353.3 ps), while a slice's clock pin, a few cells from
# the root, moves by 2 ps. Paths from a slice into these registers lose the whole difference: sign-off read +0.1 ps
# of hold where the router had read +9.7 ps, and 90 such ends under 8 ps. Their clock pins get that much more hold
# uncertainty for the repair on extracted wires alone: given to the repair on global routes as well, it took 2,958
# hold cells there instead of 2,030, since the estimates read these ends otherwise than the extraction does.
# The SDC's hold uncertainty (constraints/sge_margins.sdc) and the margin on top of it (ps)
set sdc_hold_uncertainty 8
set slice_result_margin 10
proc hold_margin_from_slices {on} {
  global sdc_hold_uncertainty slice_result_margin
  set pins [get_pins {u_out.u_west_in.*/CLK u_out.u_east_in.*/CLK}]
  if {[llength $pins] == 0} {
    error "route: no register clock pin in u_out's input stages"
  }
  if {$on} {
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $slice_result_margin}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# The level's route as in the library, with twice the router's default rounds against overflow, and a gate that
# lets at most four gcells one track over pass: the north strip above u_slice3 ended 50 and 100 rounds alike
# with one gcell one track over (usage 23 of 22).
proc route_top {} {
  global pnr_dir signal_layers hold_margin global_hold_margin route_gate_setup route_time_limit platform_dir
  global routed_setup_margin

  global_route -allow_congestion -congestion_iterations 100
  budgets_on_parasitics -global_routing
  report_stage $pnr_dir global_first

  # A level may give hold repair a larger share of buffers than the default 20% of its instances.
  set hold_args [list -hold_margin $global_hold_margin]
  if {[info exists ::hold_buffer_percent]} {
    lappend hold_args -max_buffer_percent $::hold_buffer_percent
  }
  # Delay cells for hold
  # Each input port's hold check sees the 5% derates on some 600 ps of tree, about 60 ps, which small buffers
  # mended at 9,620 cells and crowded the north strip. Setup repair keeps to the ordinary buffers, because a delay
  # cell on a setup path costs what it saves.
  # Hold repair takes the largest delay cell alone: HB4xp67 gives some 35 ps at FF for 0.102 um2, against 12 ps
  # for 0.058 um2 (HB1xp67) and 15 ps for 0.073 um2 (BUFx2), and the some 1,750 read-data inputs that fall short
  # miss by 10 to 40 ps each. With every delay cell and buffer free the repair strung two or three small cells on
  # each; with HB4xp67 alone one cell mends most ends. The ordinary buffers are barred for the hold repair alone.
  # No buffer is on the level's dont-use list, so freeing them again restores the list. The repair aims only at
  # ends under the margin: left to itself the router also pads ends that meet it narrowly.
  set delay_cells [get_lib_cells */HB4xp67_ASAP7_75t_*]
  set buffers [get_lib_cells */BUF*_ASAP7_75t_*]
  repair_timing -setup
  unset_dont_use $delay_cells
  set_dont_use $buffers
  repair_hold_to_margin {*}$hold_args
  unset_dont_use $buffers
  set_dont_use $delay_cells
  repair_timing -setup
  detailed_placement
  check_placement -verbose

  # The router writes the report only where gcells overflow.
  file delete -force $pnr_dir/congestion.rpt
  global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $pnr_dir/congestion.rpt
  budgets_on_parasitics -global_routing
  lassign [report_stage $pnr_dir global] setup total hold cells
  set overflow [congestion_count $pnr_dir/congestion.rpt]
  puts "global: $overflow overflowed gcells in the congestion report"
  save_stage $pnr_dir global

  # A few gcells one track over are left to the detailed router, which has the neighbouring gcells' tracks.
  set file [open $pnr_dir/congestion.rpt a+]
  seek $file 0
  set deepest 0
  foreach {- tracks} [regexp -all -inline -line {congestion:(\d+)} [read $file]] {
    set deepest [expr {max($deepest, $tracks)}]
  }
  close $file
  if {$overflow > 4 || $deepest > 1 || $setup < $route_gate_setup} {
    error "global route: $overflow overflowed gcells, setup $setup ps; detailed routing does not start"
  }

  set route_args [list -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit \
    -output_drc $pnr_dir/route_drc.rpt]
  detailed_route {*}$route_args
  save_stage $pnr_dir detailed

  # The memories' 50 ps hold time binds once the wires are extracted.
  # Hold repair here aims only at ends under the margin. With padding of the ends that met it narrowly, this
  # repair put 1,514 buffers into a routed top whose worst hold on the extracted wires was +9.6 ps, up to six on
  # one path from a slice into u_out that sign-off then read at +74.8 ps; without the padding the same database
  # took 4.
  set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
  budgets_on_parasitics -extracted {*}$extract_args
  report_stage $pnr_dir detailed
  hold_margin_from_slices 1
  repair_on_extracted_wires_to_margin -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
  hold_margin_from_slices 0
  budgets_on_parasitics -extracted {*}$extract_args
  report_stage $pnr_dir routed
  save_stage $pnr_dir routed
}

route_top
