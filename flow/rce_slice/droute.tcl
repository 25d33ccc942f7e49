source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/rce_slice/procs.tcl
source tools/layout_hooks.tcl
set results $::env(RESULTS_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_libraries {SS FF}
read_db $results/groute.odb
set ::clock_tree_built 1
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# keep-outs inside the peer macros' pin edges
# The macros leave their first 100 nm free of obstruction, but their supply
# bars start 48 nm inside the edge. A via dropped there shorts to a bar, so V4
# and M5 are blocked from the pins' inner side to the obstruction.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - 120}]
    set x1 [expr {[$box xMax] - 24}]
  } else {
    set x0 [expr {[$box xMin] + 24}]
    set x1 [expr {[$box xMin] + 120}]
  }
  foreach layer {V4 M5} {
    lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]]
  }
}

# detailed route
detailed_route -output_drc $results/droute_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -droute_end_iter 64 -verbose 1

# the keep-outs served the router only; the grid's own vias there stay
foreach keep_out $keep_outs { odb::dbObstruction_destroy $keep_out }
set faults [wiring_faults]
puts "detailed route: $faults wiring faults"

# timing on extracted wires
extract_routed
report_stage_timing "detailed route"
report_tree_figures $results/droute_clock.txt

write_db $results/routed.odb
write_def $results/routed.def
