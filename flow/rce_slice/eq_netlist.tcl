source flow/common/libs.tcl
set results $::env(RESULTS_DIR)

read_libraries {SS}
read_db $results/placed.odb

# the scan outputs are left out, as in the reference; their buffers stay unread
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_OUT)
