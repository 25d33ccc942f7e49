source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/rce_slice/procs.tcl
set results $::env(RESULTS_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_libraries {SS FF}
read_db $results/fill.odb
set ::clock_tree_built 1
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl

check_port_buffers

# layout and netlist, written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [list $tap_cell FILLER*] $results/final.v
write_sdc $results/rce_slice.sdc

# parasitics
# The kit has one set of extraction rules, so every corner's file holds the same values.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
foreach corner {slow typical fast} {
  write_spef $results/rce_slice_$corner.spef
}
write_spef $results/final.spef
read_spef $results/rce_slice_slow.spef

# reports
report_stage_timing "final"
report_tree_figures $results/final_clock.txt
report_checks -path_delay max -scene ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $results/final_setup.rpt
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 > $results/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.rpt

# area, utilization, thresholds and hold buffers
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counts {cells 0 hold 0 clock 0 L 0 R 0 SL 0}
set areas {cells 0.0 hold 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} { dict incr counts $flavour }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
      dict set areas hold [expr {[dict get $areas hold] + $area}]
    }
  }
}
set cells [dict get $counts cells]
set summary [open $results/final_summary.txt w]
foreach {key value} [list \
  stage final \
  setup_wns_ss_ps [corner_slack ss max] \
  setup_wns_ff_ps [corner_slack ff max] \
  hold_wns_ss_ps [corner_slack ss min] \
  hold_wns_ff_ps [corner_slack ff min] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
  cells $cells \
  cell_area_um2 [format %.1f [dict get $areas cells]] \
  tap_area_um2 [format %.1f [dict get $areas taps]] \
  macro_area_um2 [format %.1f [dict get $areas macros]] \
  utilization_pct [format %.1f [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]] \
  hold_buffers [dict get $counts hold] \
  hold_buffer_area_pct [format %.2f [expr {100.0 * [dict get $areas hold] / [dict get $areas cells]}]] \
  lvt_pct [format %.1f [expr {100.0 * [dict get $counts L] / $cells}]] \
  rvt_pct [format %.1f [expr {100.0 * [dict get $counts R] / $cells}]] \
  slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]] {
  puts $summary "$key $value"
  puts "$key $value"
}
close $summary
