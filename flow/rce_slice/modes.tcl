source flow/common/libs.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)

read_libraries {SS}
read_db $results/$::env(STAGE).odb

# one mode's constraints on the saved stage
read_sdc_checked constraints/rce_slice.$::env(MODE).sdc
check_constrained
puts "mode $::env(MODE): constraints match, every endpoint constrained"
