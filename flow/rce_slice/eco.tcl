source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/rce_slice/procs.tcl
source tools/layout_hooks.tcl
set results $::env(RESULTS_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_libraries {SS FF}
read_db $results/routed.odb
set ::clock_tree_built 1
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_routed
report_stage_timing "routed"

# the last misses on extracted wires
# Setup and hold at both corners, and router markers, are mended in place. A
# routed slice that meets all of them passes through unchanged.
# Hold under 3 ps counts as a miss, since sign-off's extraction reads up to a
# picosecond less.
set misses 0
foreach corner {ss ff} {
  if {[corner_slack $corner max] < 0} { incr misses }
  if {[corner_slack $corner min] < 3.0} { incr misses }
}
if {$misses} {
  repair_routed 5 5 -repair_args -skip_buffer_removal
  restore_macro_driver_threshold
}
detailed_route -check_only -output_drc $results/eco_drc.rpt
set markers [marker_count $results/eco_drc.rpt]
if {$markers} {
  set markers [mend_markers]
}

# nets at markers that the mending left are routed again from scratch
# Their neighbours stay; a second marker count decides.
proc marker_nets {file} {
  set report [open $file]
  set nets {}
  foreach {all names} [regexp -all -inline -line {srcs: (.*)$} [read $report]] {
    foreach word $names {
      if {[regexp {^net:(.+)$} $word -> name] && $name ni {VDD VSS}} { dict set nets $name 1 }
    }
  }
  close $report
  dict keys $nets
}
for {set round 1} {$markers && $round <= 3} {incr round} {
  detailed_route -check_only -output_drc $results/eco_drc.rpt
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name [marker_nets $results/eco_drc.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: routing $name again"
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
  set markers [marker_count $results/eco_drc.rpt]
}
puts "eco: $misses corners and sides missed, $markers router markers left"
extract_routed
report_stage_timing "after the ECO"
check_slack "function mode after the ECO"
check_port_buffers
if {$markers} {
  error "$markers router markers are left"
}

write_db $results/eco_function.odb
