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
