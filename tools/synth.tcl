# gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES..
lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
source flow/common/libs.tcl

set_thread_count $threads

# slow corner; the first library sets ps and fF, the macros come last
foreach file [cell_libs SS] { read_liberty $file }
foreach file $macro_libs { read_liberty $file }
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }

# cells
set_dont_use $dont_use_cells
unset_dont_use $clock_gate_cell
set_tie_cells -high $tie_high -low $tie_low -per_port

# registers
# Keep every register of the text under its own name and polarity, so that the
# sign-off register check and the equivalence proof pair them one to one.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# clock gates on load enables, with the test enable tied low until scan is stitched
# Left to itself, synthesis splits every enable into gates of six registers, and the free-running tree
# then drives 719 gates. Up to 64 registers share a gate, which the tree builder gives a two-level tree.
set_clock_gating -cells $clock_gate_cell -max_bits 64

# one flat optimization, with the cells grouped into their modules for the counts
set_keep_hierarchy -all -across

# sources and constraints
read_rtl -top $top -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/synth_stages

# results
write_netlist -flat -paths $out_dir/synth.v
write_hints $out_dir/synth_hints
write_register_record -flat $out_dir/synth_registers.tsv
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
