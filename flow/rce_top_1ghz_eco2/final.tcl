source flow/rce_top/views.tcl

# the edited top with the changed nets' new wiring, read from the spliced DEF
read_top_views
read_def $out/eco_routed.def
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
check_placement
check_supplies

# routing checks on the whole top
check_antennas -report_file $out/final_antenna.rpt
drt::check_drc -output_file $out/final_drc.rpt

# views, as the base flow writes them
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $out/final.v
extract_routed -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow typical fast} {
    write_spef $out/rce_top_$corner.spef
}

# slack of the paths through the used spares
report_worst_slack -max > $out/final_slack.txt
report_worst_slack -min >> $out/final_slack.txt
report_tns >> $out/final_slack.txt
set spare_pins [get_pins -of_objects [get_cells {spare_c*}] -filter "direction == output"]
report_checks -path_delay max -through $spare_pins -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $out/final_spare_paths.txt
report_checks -path_delay min -through $spare_pins -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} >> $out/final_spare_paths.txt
