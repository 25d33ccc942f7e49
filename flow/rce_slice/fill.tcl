source flow/common/libs.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)

read_libraries {SS}
read_db $results/eco.odb

# fillers in every gap of the rows; no decap, whose metal can break spacing to routed wires
filler_placement [concat {*}[lmap vt $vt_list { list FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt] }]]
global_connect
check_placement
check_supplies

write_db $results/fill.odb
