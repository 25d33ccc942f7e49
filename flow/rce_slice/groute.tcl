source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/rce_slice/procs.tcl
set results $::env(RESULTS_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_libraries {SS FF}
read_db $results/repaired.odb
set ::clock_tree_built 1
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# global route
global_route -congestion_report_file $results/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing "global route"

# repair on routed estimates, then route the changes
# buffers at ports are kept, and put back where an earlier step took one out
repair_design
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin 8
restore_macro_driver_threshold
buffer_ports_at_logic
detailed_placement
global_route -congestion_report_file $results/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing "global route, repaired"
report_tree_figures $results/groute_clock.txt

# checks
check_placement
check_supplies
check_constrained

write_db $results/groute.odb
write_guides $results/groute.guide
