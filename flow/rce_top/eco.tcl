source flow/rce_top/views.tcl
read_stage route
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# repair on the extracted wires of the routed top
# Cells that change are rerouted alone; the tree and every other wire stay as routed.
set extraction "-ext_model_file $platform_dir/rcx_patterns.rules"
extract_routed {*}$extraction
report_worst_slack -max > $out/eco_slack.txt
report_worst_slack -min >> $out/eco_slack.txt
# A 3 ps margin keeps the top above its release 1.0 hold slack (1.7 ps), which no later release may lower.
# The 1 GHz grade sets HOLD_MARGIN to 15 ps, since its spine paths came out at +10.3 ps flat with 3 ps, and
# sign-off read its top about 3 ps under this stage's figure. Only the ends under the margin are padded,
# as in ECO 1: padding every end near it took the hold buffers to 10.3% of the cell area, over the 8%
# limit.
if {[info exists ::env(HOLD_MARGIN)]} {
    source tools/eco_hooks.tcl
    repair_routed_hold_missed $::env(HOLD_MARGIN) $extraction
} else {
    repair_routed_hold 3 $extraction
}
wiring_faults
report_worst_slack -max >> $out/eco_slack.txt
report_worst_slack -min >> $out/eco_slack.txt
report_tns >> $out/eco_slack.txt
write_db $out/eco.odb
