# gatesyn tools/synth_top.tcl OUT_DIR SDC SLICE_LIB|none SOURCES..
# The spine is built with rce_slice as a black box, timed by the slice's Liberty once it exists.
lassign $argv out_dir sdc_file slice_lib
set sources [lrange $argv 3 end]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
source flow/common/libs.tcl

set_thread_count $threads

# slow corner; the first library sets ps and fF
foreach file [cell_libs SS] { read_liberty $file }
if {$slice_lib ne "none"} {
    read_liberty $slice_lib
}
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }

# cells
set_dont_use $dont_use_cells
unset_dont_use $clock_gate_cell
set_tie_cells -high $tie_high -low $tie_low -per_port

# registers keep their names and polarity for the register check and the proof
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers
# up to 16 registers behind one gate
set_clock_gating -cells $clock_gate_cell -max_bits 16

# sources and constraints
read_rtl -top rce_top -blackbox rce_slice -ignore_assertions $sources
# The divider's output is read as clk behind a gate (see the constraints): synthesis gates no register whose
# enable reads a register of another clock, and the counters and AXI registers read clk_axi and clk.
set clk_axi_as_gated_clk 1
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/synth_stages

write_netlist $out_dir/synth.v
write_hints $out_dir/synth_hints
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_timing.txt
