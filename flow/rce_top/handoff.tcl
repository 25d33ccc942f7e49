source flow/common/libs.tcl
source flow/common/checks.tcl
set out $::env(TOP_OUT)
set corner $::env(CORNER)

# one corner in each session, or every view takes the slow clock-to-output
read_libraries [list [dict get {slow SS typical TT fast FF} $corner]]
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_CORNER_LIB)
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc_checked constraints/rce_top.views.sdc
source $platform_dir/setRC.tcl
read_spef $out/rce_top_$corner.spef

write_timing_model -library_name rce_top_$corner -cell_name rce_top $out/rce_top_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/rce_top.lef
  write_sdc $out/rce_top.sdc
}
