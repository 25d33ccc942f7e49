source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/rce_slice/procs.tcl
source tools/layout_hooks.tcl
set results $::env(RESULTS_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# hold in shift mode, whose port budgets start at 0 ps
# The function mode's repair does not see these paths: ports have 20 ps of
# minimum delay there, and the scan enable holds the shift paths off.
read_libraries {SS FF}
read_db $results/$::env(INPUT).odb
set ::clock_tree_built 1
read_sdc_checked constraints/rce_slice.shift.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6
set routed [expr {$::env(INPUT) ne "repaired_function"}]
if {$routed} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_routed
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_stage_timing "shift mode, $::env(INPUT)"

if {!$routed} {
  repair_timing -hold -hold_margin 12
  restore_macro_driver_threshold
  detailed_placement
  estimate_parasitics -placement
} elseif {[corner_slack ss min] < 3.0 || [corner_slack ff min] < 3.0} {
  # Sign-off's hold read 0.8 ps under this stage's at one input, so hold under
  # 3 ps is repaired too.
  repair_routed 0 5 -skip_design
  restore_macro_driver_threshold
  extract_routed
  detailed_route -check_only -output_drc $results/$::env(OUTPUT)_drc.rpt
  set markers [marker_count $results/$::env(OUTPUT)_drc.rpt]
  if {$markers} {
    error "$markers router markers are left after the shift-mode repair"
  }
}
report_stage_timing "shift mode, repaired"
check_slack "shift mode"
check_placement

write_db $results/$::env(OUTPUT).odb
