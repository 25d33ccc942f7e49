# ECO steps that use the place-and-route tool's own commands; flow/rce_top_eco1/eco.tcl calls these procs, and
# flow/rce_top/eco.tcl under a speed grade's HOLD_MARGIN

# hold repair of the base flow, kept to the ends that miss its margin
# Without -hold_missed_only the repair also pads ends of the unchanged design that meet the margin.
proc repair_routed_hold_missed {hold_margin extraction} {
  repair_routed_timing -hold_margin $hold_margin -extract_args $extraction -hold_args {-hold_missed_only}
}
