source flow/common/libs.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_libraries {SS}
read_db $results/scan.odb
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# first placement, for the scan order
set density 0.60
global_placement -density $density
source flow/rce_slice/stitch.tcl

# timing-driven placement from the stitched netlist
global_placement -timing_driven -density $density -skip_initial_place
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

# checks
check_macros
check_supplies
check_constrained

write_db $results/placed.odb
write_def $results/placed.def
write_verilog -remove_cells [list $tap_cell] $results/placed.v
