source flow/rce_top/views.tcl
read_stage cts
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
source flow/rce_top/outline.tcl

# the top routes signals up to M7; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3

# global route, and setup repair on its wires
# Hold is left to the routed stage, where extraction replaces the estimates that over-pad it here.
global_route -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/route_congestion.rpt
report_worst_slack -max > $out/grt_slack.txt
report_worst_slack -min >> $out/grt_slack.txt
report_tns >> $out/grt_slack.txt
write_db $out/grt.odb

# detailed route
set_thread_count $::env(THREADS)
detailed_route -output_drc $out/route_drc.rpt -verbose 1
wiring_faults
write_db $out/route.odb
