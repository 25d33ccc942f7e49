source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/rce_slice/procs.tcl
set results $::env(RESULTS_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_libraries {SS FF}
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement
report_stage_timing "after the tree"

# a buffer between each data port and the logic that it meets
buffer_ports_at_logic

# setup at the slow corner, hold at both, with margins for routing
# The hold margin also covers the few picoseconds by which a block's hold
# reads worse in flat timing at the top.
repair_design
repair_timing -setup -setup_margin 15
set before [cell_area]
repair_timing -hold -hold_margin 12
set hold_area [expr {[cell_area] - $before}]
puts [format "hold repair: %.1f um2 added, %.2f%% of cell area" $hold_area [expr {100.0 * $hold_area / [cell_area]}]]
detailed_placement
restore_macro_driver_threshold
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_stage_timing "after repair"
report_tree_figures $results/repaired_clock.txt

# checks
check_placement
check_macros
check_supplies
check_constrained

write_db $results/repaired_function.odb
