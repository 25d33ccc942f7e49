# units: ps and fF, as the ASAP7 libraries

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock transition, as in the function mode
if {[info exists ::env(CLOCK_TRANSITION)]} {
  set_max_transition -clock_path $::env(CLOCK_TRANSITION) [get_clocks clk]
}

# mode
# Scan enable is held high so that the shift paths through the chains are timed.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file views are typical only, so their delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# port budgets, 40% of the shift period from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 4000
set input_min 0
set output_max 4000
set output_min 0

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# functional ports
set functional_inputs [get_ports {rst_n hdr_valid hdr_op[*] hdr_data[*] cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max $input_max $functional_inputs
set_input_delay {*}$outside -min $input_min $functional_inputs
set functional_outputs [get_ports {ready cmd_credit[*] ret_drop res_valid res_data[*]}]
set_output_delay {*}$outside -max $output_max $functional_outputs
set_output_delay {*}$outside -min $output_min $functional_outputs
