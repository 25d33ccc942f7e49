source flow/rce_top/views.tcl
read_stage placed
source flow/rce_top/outline.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

source flow/rce_top/htree.tcl

# repair against the tree
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design
# A 3 ps margin keeps the top above its release 1.0 hold slack (1.7 ps), which no later release may lower.
repair_timing -setup -hold -hold_margin 3
detailed_placement
check_placement

report_clock_skew > $out/cts_skew.txt
report_worst_slack -max > $out/cts_slack.txt
report_worst_slack -min >> $out/cts_slack.txt
report_tns >> $out/cts_slack.txt
write_db $out/cts.odb
