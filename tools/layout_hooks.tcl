# layout steps that use the place-and-route tool's own commands; the flow's
# scripts under flow/ call these procs and keep to OpenROAD's commands otherwise

# register clock tree, with the skew bounded and the slew aim eased
proc build_register_tree {root cells max_skew max_slew} {
  clock_tree_synthesis -root_buf $root -buf_list $cells -max_skew $max_skew -max_slew $max_slew
}

# repair on extracted parasitics, routing each round's changes
proc repair_routed {setup_margin hold_margin args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 3 {*}$args
}

# mend router markers in place; returns the number left
proc mend_markers {} {
  finish_route
}

# parasitics of the routed wires for the timer
proc extract_routed {args} {
  extract_parasitics -for_timing {*}$args
}

# wiring faults after the router; returns their number
proc wiring_faults {} {
  check_wiring
}

# hold repair on extracted parasitics, rerouting only what changes
proc repair_routed_hold {hold_margin extraction} {
  repair_routed_timing -hold_margin $hold_margin -extract_args $extraction
}

# a net kept to the given routing layers
proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
