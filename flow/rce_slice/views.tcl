source flow/common/libs.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)

# one corner in each session, or every view takes the slow clock-to-output
set library [dict get {slow SS typical TT fast FF} $corner]
read_libraries [list $library]
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc_checked constraints/rce_slice.views.sdc
source $platform_dir/setRC.tcl
read_spef $results/rce_slice_$corner.spef

write_timing_model -library_name rce_slice_$corner -cell_name rce_slice $results/rce_slice_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $results/rce_slice.lef
}
