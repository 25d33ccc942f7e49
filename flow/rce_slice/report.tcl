source flow/common/libs.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)
set stage $::env(STAGE)

read_libraries {SS}
read_db $results/$stage.odb
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# paths at the slow corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $results/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_limits.rpt

# area, utilization and threshold mix
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set summary [open $results/${stage}_summary.txt w]
foreach {key value} [list \
  stage $stage \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  tap_area_um2 [format %.1f $tap_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_um [format "%.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]] \
  utilization_pct [format %.1f $utilization] \
  lvt_pct [format %.1f [expr {100.0 * [dict get $flavours L] / max($cells, 1)}]] \
  rvt_pct [format %.1f [expr {100.0 * [dict get $flavours R] / max($cells, 1)}]] \
  slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]] {
  puts $summary "$key $value"
  puts "$key $value"
}
close $summary
