source flow/rce_top/views.tcl
read_stage eco
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl

# fill
# The kit's filler cells alone, as in its stock blocks, since decap cells have broken gate-cut rules.
set fill_cells {}
foreach vt $vt_list {
    foreach name {FILLERxp5 FILLER} {
        lappend fill_cells ${name}_ASAP7_75t_[vt_tag $vt]
    }
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# views
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $out/final.v
extract_routed -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# parasitics by corner
# The kit has one set of extraction rules, so every corner's file holds the same values.
foreach corner {slow typical fast} {
    write_spef $out/rce_top_$corner.spef
}
report_worst_slack -max > $out/final_slack.txt
report_worst_slack -min >> $out/final_slack.txt
report_tns >> $out/final_slack.txt
