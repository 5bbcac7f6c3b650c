# Hooks of the router's hold repair, for the top's routing step alone: the layout scripts reach these options of
# the router only through these procedures. flow/sge_top/route.tcl sources this file.

# Hold repair that aims only at ends that miss the margin
# Without the option, the router's hold repair also pads ends that meet the margin narrowly, and keeps that much
# in hand at them.
proc repair_hold_to_margin {args} {
  repair_timing -hold -hold_missed_only {*}$args
}

# Repair on extracted wires whose hold repair aims only at ends that miss the margin
# As repair_on_extracted_wires in router_hooks.tcl; the arguments pass through.
proc repair_on_extracted_wires_to_margin {args} {
  repair_routed_timing -hold_args {-hold_missed_only} {*}$args
}
